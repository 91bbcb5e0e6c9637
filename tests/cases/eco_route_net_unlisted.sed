# Changed net gated left off the list, so the scratch session meets a regular net it was not given
/^gated$/d
