name,figure,value
bwt_frame,bench_adversarial_cycles_alternating,1250
bwt_frame,bench_adversarial_cycles_byte_cycle,1244
bwt_frame,bench_adversarial_cycles_counters,1250
bwt_frame,bench_adversarial_cycles_equal,1244
bwt_frame,bench_adversarial_cycles_ramp,1250
bwt_frame,bench_adversarial_cycles_record16,1250
bwt_frame,bench_adversarial_max_cycles,1250
bwt_frame,bench_block_cycles,1258
bwt_frame,bench_block_cycles_max,1363
bwt_frame,bench_paced_block_cycles,1280
bwt_frame,cell_area_um2,4901.26
bwt_frame,core_area_um2,17086.1
bwt_frame,die_area_um2,17271.4
bwt_frame,excepted_endpoints,0
bwt_frame,exceptions,3
bwt_frame,hold_slack_ns,0.008089
bwt_frame,period_ns,0.8888
bwt_frame,power_mw,83.0964
bwt_frame,setup_slack_ns,0.004733
bwt_frame,synth_cells,32867
bwt_frame,timed_endpoints,27866
bwt_frame,wire_length_um,245715
bwt_pass,bench_adversarial_cycles_alternating,1250
bwt_pass,bench_adversarial_cycles_byte_cycle,1244
bwt_pass,bench_adversarial_cycles_counters,1250
bwt_pass,bench_adversarial_cycles_equal,1244
bwt_pass,bench_adversarial_cycles_ramp,1250
bwt_pass,bench_adversarial_cycles_record16,1250
bwt_pass,bench_adversarial_max_cycles,1250
bwt_pass,bench_block_cycles,1258
bwt_pass,bench_block_cycles_max,1363
bwt_pass,bench_paced_block_cycles,1280
bwt_pass,cell_area_um2,4573.37
bwt_pass,core_area_um2,17258.8
bwt_pass,die_area_um2,17449.3
bwt_pass,excepted_endpoints,0
bwt_pass,exceptions,3
bwt_pass,hold_slack_ns,0.006481
bwt_pass,period_ns,0.8888
bwt_pass,power_mw,87.6383
bwt_pass,setup_slack_ns,0.004593
bwt_pass,synth_cells,30279
bwt_pass,timed_endpoints,26384
bwt_pass,wire_length_um,244768
bwt_top,bench_adversarial_cycles_alternating,1250
bwt_top,bench_adversarial_cycles_byte_cycle,1244
bwt_top,bench_adversarial_cycles_counters,1250
bwt_top,bench_adversarial_cycles_equal,1244
bwt_top,bench_adversarial_cycles_ramp,1250
bwt_top,bench_adversarial_cycles_record16,1250
bwt_top,bench_adversarial_max_cycles,1250
bwt_top,bench_block_cycles,1258
bwt_top,bench_block_cycles_max,1363
bwt_top,bench_paced_block_cycles,1280
bwt_top,cell_area_um2,2965.16
bwt_top,core_area_um2,172833
bwt_top,die_area_um2,173531
bwt_top,excepted_endpoints,5377
bwt_top,exceptions,15
bwt_top,hold_slack_ns,0.001919
bwt_top,max_delays_ns,0.8888
bwt_top,period_ns,0.8888
bwt_top,power_mw,441.74
bwt_top,setup_slack_ns,0
bwt_top,synth_cells,10745
bwt_top,timed_endpoints,27613
bwt_top,wire_length_um,289578
