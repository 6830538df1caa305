# One flop of a chain loses its scan input.
/u_gateway_port\.idle_q\$_SDFF/,/;/ s/\.SI([^)]*)/.SI(1'b0)/
