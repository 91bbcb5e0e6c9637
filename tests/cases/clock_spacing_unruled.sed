# The clock trunk drawn without its rule, as a clock tree built by hand is: no rule, no taper pieces
/^    - clk_trunk /,/;$/{
s/^\(    - clk_trunk .*+ USE CLOCK\) + NONDEFAULTRULE CTS_NDR_0$/\1/
s/ TAPER / /
}
