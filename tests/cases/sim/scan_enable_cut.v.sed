# One flop of a chain takes its functional input while the others shift.
/u_gateway_port\.idle_q\$_SDFF/,/;/ s/\.SE([^)]*)/.SE(1'b0)/
