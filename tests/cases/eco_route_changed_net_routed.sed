# Changed net gated already carries a wire in the held DEF
s/^\(    - gated .*\) ;$/\1\n      + ROUTED M2 ( 2295 1935 ) ( 2313 * ) ;/
