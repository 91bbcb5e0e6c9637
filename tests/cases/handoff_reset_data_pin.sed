# Bad case for the model check: rst_n wired to the data pin of its synchroniser's first stage in the
# hand-off netlist, so that it reaches more than the synchroniser's clear pins
/u_core_reset_sync\.meta\$_DFF_PN0_ /,/;/s/\.D([^)]*)/.D(rst_n)/
