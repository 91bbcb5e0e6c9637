# Changed net gated left without its wiring in the routed scratch DEF
/^    - gated /,/;$/{
  /^    - gated /s/$/ ;/
  /^    - gated /!d
}
