# A via of held net data_n dropped from the spliced DEF
/^    - data_n /,/;$/{
  /NEW M2 ( 2709 1539 ) VIA23$/d
}
