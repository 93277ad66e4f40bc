name,figure,value
xab_slice,bench_adder_lanes,8
xab_slice,bench_conflict_free_block_cycles,512
xab_slice,bench_sustained_block_cycles,516
xab_slice,cell_area_um2,3411.92
xab_slice,core_area_um2,5968.24
xab_slice,die_area_um2,12102.5
xab_slice,excepted_endpoints,0
xab_slice,exceptions,5
xab_slice,hold_slack_ns,0.018338
xab_slice,period_ns,1.176
xab_slice,power_mw,39.4611
xab_slice,setup_slack_ns,0.027875
xab_slice,synth_cells,15560
xab_slice,timed_endpoints,21374
xab_slice,wire_length_um,198842
xab_slice-1ghz,bench_adder_lanes,8
xab_slice-1ghz,bench_conflict_free_block_cycles,512
xab_slice-1ghz,bench_sustained_block_cycles,512
xab_slice-1ghz,cell_area_um2,3320.58
xab_slice-1ghz,core_area_um2,5968.24
xab_slice-1ghz,die_area_um2,12102.5
xab_slice-1ghz,excepted_endpoints,0
xab_slice-1ghz,exceptions,5
xab_slice-1ghz,hold_slack_ns,0.014407
xab_slice-1ghz,period_ns,1
xab_slice-1ghz,power_mw,44.0305
xab_slice-1ghz,setup_slack_ns,0.061404
xab_slice-1ghz,synth_cells,15794
xab_slice-1ghz,timed_endpoints,21374
xab_slice-1ghz,wire_length_um,199615
xab_slice-1ghz-b0,bench_adder_lanes,8
xab_slice-1ghz-b0,bench_conflict_free_block_cycles,512
xab_slice-1ghz-b0,bench_sustained_block_cycles,512
xab_slice-1ghz-b0,cell_area_um2,3320.58
xab_slice-1ghz-b0,core_area_um2,5968.24
xab_slice-1ghz-b0,die_area_um2,12102.5
xab_slice-1ghz-b0,excepted_endpoints,0
xab_slice-1ghz-b0,exceptions,5
xab_slice-1ghz-b0,hold_slack_ns,0.014407
xab_slice-1ghz-b0,period_ns,1
xab_slice-1ghz-b0,power_mw,44.0339
xab_slice-1ghz-b0,setup_slack_ns,0.061409
xab_slice-1ghz-b0,synth_cells,15866
xab_slice-1ghz-b0,timed_endpoints,21390
xab_slice-1ghz-b0,wire_length_um,199841
xab_slice-b0,bench_adder_lanes,8
xab_slice-b0,bench_conflict_free_block_cycles,512
xab_slice-b0,bench_sustained_block_cycles,517
xab_slice-b0,cell_area_um2,3411.92
xab_slice-b0,core_area_um2,5968.24
xab_slice-b0,die_area_um2,12102.5
xab_slice-b0,excepted_endpoints,0
xab_slice-b0,exceptions,5
xab_slice-b0,hold_slack_ns,0.018338
xab_slice-b0,period_ns,1.176
xab_slice-b0,power_mw,39.4733
xab_slice-b0,setup_slack_ns,0.027875
xab_slice-b0,synth_cells,15640
xab_slice-b0,timed_endpoints,21390
xab_slice-b0,wire_length_um,199044
xab_slice-c0,bench_adder_lanes,8
xab_slice-c0,bench_conflict_free_block_cycles,512
xab_slice-c0,bench_sustained_block_cycles,517
xab_slice-c0,cell_area_um2,3326.22
xab_slice-c0,core_area_um2,5968.24
xab_slice-c0,die_area_um2,12102.5
xab_slice-c0,excepted_endpoints,0
xab_slice-c0,exceptions,5
xab_slice-c0,hold_slack_ns,0.011322
xab_slice-c0,period_ns,1.176
xab_slice-c0,power_mw,30.2637
xab_slice-c0,setup_slack_ns,0.031558
xab_slice-c0,synth_cells,15778
xab_slice-c0,timed_endpoints,21406
xab_slice-c0,wire_length_um,202194
xab_tile,bench_adder_lanes,8
xab_tile,bench_conflict_free_block_cycles,512
xab_tile,bench_sustained_block_cycles,516
xab_tile,cell_area_um2,5755
xab_tile,conflict_free_cycles_at_8_lanes,512
xab_tile,core_area_um2,77220
xab_tile,die_area_um2,78599
xab_tile,excepted_endpoints,532
xab_tile,exceptions,18
xab_tile,hold_slack_ns,0.017834
xab_tile,max_delays_ns,13.176
xab_tile,period_ns,1.176
xab_tile,power_mw,210.432
xab_tile,setup_slack_ns,0.05059
xab_tile,sustained_cycles_at_8_lanes,516
xab_tile,synth_cells,16149
xab_tile,timed_endpoints,39544
xab_tile,wire_length_um,314817
xab_tile-1ghz,bench_adder_lanes,8
xab_tile-1ghz,bench_conflict_free_block_cycles,512
xab_tile-1ghz,bench_sustained_block_cycles,512
xab_tile-1ghz,cell_area_um2,5306.41
xab_tile-1ghz,conflict_free_cycles_at_8_lanes,512
xab_tile-1ghz,core_area_um2,72321.6
xab_tile-1ghz,die_area_um2,73656.9
xab_tile-1ghz,excepted_endpoints,533
xab_tile-1ghz,exceptions,19
xab_tile-1ghz,hold_slack_ns,0.012535
xab_tile-1ghz,max_delays_ns,14.9
xab_tile-1ghz,period_ns,1
xab_tile-1ghz,power_mw,233.72
xab_tile-1ghz,setup_slack_ns,0.0632
xab_tile-1ghz,sustained_cycles_at_8_lanes,512
xab_tile-1ghz,synth_cells,16064
xab_tile-1ghz,timed_endpoints,39544
xab_tile-1ghz,wire_length_um,329750
xab_tile-1ghz-b0,bench_adder_lanes,8
xab_tile-1ghz-b0,bench_conflict_free_block_cycles,512
xab_tile-1ghz-b0,bench_sustained_block_cycles,512
xab_tile-1ghz-b0,cell_area_um2,5306.41
xab_tile-1ghz-b0,conflict_free_cycles_at_8_lanes,512
xab_tile-1ghz-b0,core_area_um2,72321.6
xab_tile-1ghz-b0,die_area_um2,73656.9
xab_tile-1ghz-b0,excepted_endpoints,541
xab_tile-1ghz-b0,exceptions,19
xab_tile-1ghz-b0,hold_slack_ns,0.012508
xab_tile-1ghz-b0,max_delays_ns,14.9
xab_tile-1ghz-b0,period_ns,1
xab_tile-1ghz-b0,power_mw,233.734
xab_tile-1ghz-b0,setup_slack_ns,0.063604
xab_tile-1ghz-b0,sustained_cycles_at_8_lanes,512
xab_tile-1ghz-b0,synth_cells,16097
xab_tile-1ghz-b0,timed_endpoints,39576
xab_tile-1ghz-b0,wire_length_um,330726
xab_tile-b0,bench_adder_lanes,8
xab_tile-b0,bench_conflict_free_block_cycles,512
xab_tile-b0,bench_sustained_block_cycles,517
xab_tile-b0,cell_area_um2,5755
xab_tile-b0,conflict_free_cycles_at_8_lanes,512
xab_tile-b0,core_area_um2,77220
xab_tile-b0,die_area_um2,78599
xab_tile-b0,excepted_endpoints,540
xab_tile-b0,exceptions,18
xab_tile-b0,hold_slack_ns,0.017349
xab_tile-b0,max_delays_ns,13.176
xab_tile-b0,period_ns,1.176
xab_tile-b0,power_mw,210.483
xab_tile-b0,setup_slack_ns,0.047534
xab_tile-b0,sustained_cycles_at_8_lanes,517
xab_tile-b0,synth_cells,16086
xab_tile-b0,timed_endpoints,39576
xab_tile-b0,wire_length_um,315535
xab_tile-c0,bench_adder_lanes,8
xab_tile-c0,bench_conflict_free_block_cycles,512
xab_tile-c0,bench_sustained_block_cycles,517
xab_tile-c0,cell_area_um2,5309.72
xab_tile-c0,conflict_free_cycles_at_8_lanes,512
xab_tile-c0,core_area_um2,72321.6
xab_tile-c0,die_area_um2,73656.9
xab_tile-c0,excepted_endpoints,540
xab_tile-c0,exceptions,18
xab_tile-c0,hold_slack_ns,0.012829
xab_tile-c0,max_delays_ns,13.176
xab_tile-c0,period_ns,1.176
xab_tile-c0,power_mw,161.464
xab_tile-c0,setup_slack_ns,0.070696
xab_tile-c0,sustained_cycles_at_8_lanes,517
xab_tile-c0,synth_cells,16209
xab_tile-c0,timed_endpoints,39592
xab_tile-c0,wire_length_um,328715
xab_tile-compact,bench_adder_lanes,8
xab_tile-compact,bench_conflict_free_block_cycles,512
xab_tile-compact,bench_sustained_block_cycles,516
xab_tile-compact,cell_area_um2,5530.72
xab_tile-compact,conflict_free_cycles_at_8_lanes,512
xab_tile-compact,core_area_um2,72321.6
xab_tile-compact,die_area_um2,73656.9
xab_tile-compact,excepted_endpoints,532
xab_tile-compact,exceptions,18
xab_tile-compact,hold_slack_ns,0.017013
xab_tile-compact,max_delays_ns,13.176
xab_tile-compact,period_ns,1.176
xab_tile-compact,power_mw,210.371
xab_tile-compact,setup_slack_ns,0.060371
xab_tile-compact,sustained_cycles_at_8_lanes,516
xab_tile-compact,synth_cells,16149
xab_tile-compact,timed_endpoints,39544
xab_tile-compact,wire_length_um,344465
xab_tile-compact-b0,bench_adder_lanes,8
xab_tile-compact-b0,bench_conflict_free_block_cycles,512
xab_tile-compact-b0,bench_sustained_block_cycles,517
xab_tile-compact-b0,cell_area_um2,5530.72
xab_tile-compact-b0,conflict_free_cycles_at_8_lanes,512
xab_tile-compact-b0,core_area_um2,72321.6
xab_tile-compact-b0,die_area_um2,73656.9
xab_tile-compact-b0,excepted_endpoints,540
xab_tile-compact-b0,exceptions,18
xab_tile-compact-b0,hold_slack_ns,0.017013
xab_tile-compact-b0,max_delays_ns,13.176
xab_tile-compact-b0,period_ns,1.176
xab_tile-compact-b0,power_mw,210.425
xab_tile-compact-b0,setup_slack_ns,0.038376
xab_tile-compact-b0,sustained_cycles_at_8_lanes,517
xab_tile-compact-b0,synth_cells,16086
xab_tile-compact-b0,timed_endpoints,39576
xab_tile-compact-b0,wire_length_um,345748
