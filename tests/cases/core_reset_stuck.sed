# The register behind the core reset synchroniser loads 0, so no core register is reset and issue and operand state start unknown
/^ SDFHx[0-9]*_ASAP7_75t_[A-Z]* \\core_reset\$_DFF_P_ /,/;/s/\.D([^)]*)/.D(1'b0)/
