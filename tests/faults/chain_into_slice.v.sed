# deliberate test bug: a scan flop of the top takes its scan input from
# the unclamped scan output of slice 0, so its chain runs into the slice
/u_sequencer\.state_q\[0\]\$_/,/;/ s/\.SI([^)]*)/.SI(\\g_lane[0].u_clamp_north.data_in[0] )/
