name,figure,value
bank_slice,bench_core_read_latency_cycles,3
bank_slice,bench_duplex_read_beats_per_cycle,1
bank_slice,bench_duplex_write_beats_per_cycle,1
bank_slice,bench_loaded_write_beats_per_16_cycles,16
bank_slice,bench_remote_read_latency_cycles,6
bank_slice,bench_response_beats_per_cycle,1
bank_slice,bench_single_bank_response_beats_per_cycle,1
bank_slice,bench_sram_accesses_per_cycle,26.664
bank_slice,cell_area_um2,2113.33
bank_slice,core_area_um2,7483.04
bank_slice,die_area_um2,7713.79
bank_slice,excepted_endpoints,16
bank_slice,exceptions,9
bank_slice,hold_slack_ns,0.005284
bank_slice,period_ns,1
bank_slice,power_mw,28.2729
bank_slice,setup_slack_ns,0.043268
bank_slice,synth_cells,8768
bank_slice,timed_endpoints,22766
bank_slice,wire_length_um,177754
gateway,bench_core_read_latency_cycles,3
gateway,bench_duplex_read_beats_per_cycle,1
gateway,bench_duplex_write_beats_per_cycle,1
gateway,bench_loaded_write_beats_per_16_cycles,16
gateway,bench_remote_read_latency_cycles,6
gateway,bench_response_beats_per_cycle,1
gateway,bench_single_bank_response_beats_per_cycle,1
gateway,bench_sram_accesses_per_cycle,26.664
gateway,cell_area_um2,6086.25
gateway,core_area_um2,88548.7
gateway,die_area_um2,89261.7
gateway,excepted_endpoints,1180
gateway,exceptions,21
gateway,hold_slack_ns,0.005578
gateway,max_delays_ns,1
gateway,period_ns,1
gateway,power_mw,249.223
gateway,setup_slack_ns,0.053895
gateway,synth_cells,30402
gateway,timed_endpoints,63028
gateway,wire_length_um,373957
