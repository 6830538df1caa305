# The south isolation register of slice 2 never takes the command, so
# that slice's core responses pass while it is held in reset or off.
/g_lane\[2\]\.u_control_south\.isolate_q\$_/,/;/ s/\.D([^)]*)/.D(1'b0)/
