# The idle flag's register loses its data input and never takes the reset.
/u_gateway_port\.idle_q\$_SDFF/,/;/ s/\.D([^)]*)/.D(1'bx)/
