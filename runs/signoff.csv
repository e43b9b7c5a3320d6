name,figure,value
wbf,bench_operands_per_kcycle,8000
wbf,bench_read_to_operand_cycles,4
wbf,bench_result_to_operand_cycles,4
wbf,bench_results_per_kcycle,4000
wbf,cell_area_um2,570.836
wbf,core_area_um2,118539
wbf,die_area_um2,120058
wbf,excepted_endpoints,40
wbf,exceptions,8
wbf,hold_slack_ns,0.01599
wbf,max_delays_ns,1.06667
wbf,period_ns,1.06667
wbf,power_mw,323.453
wbf,setup_slack_ns,0.004707
wbf,synth_cells,49
wbf,timed_endpoints,9974
wbf,wire_length_um,272542
wbf-b,bench_operands_per_kcycle,8000
wbf-b,bench_read_to_operand_cycles,4
wbf-b,bench_result_to_operand_cycles,4
wbf-b,bench_results_per_kcycle,4000
wbf-b,cell_area_um2,638.035
wbf-b,core_area_um2,118539
wbf-b,die_area_um2,120058
wbf-b,excepted_endpoints,40
wbf-b,exceptions,8
wbf-b,hold_slack_ns,0.016935
wbf-b,max_delays_ns,1.06667
wbf-b,period_ns,1.06667
wbf-b,power_mw,324.149
wbf-b,setup_slack_ns,0.006866
wbf-b,synth_cells,49
wbf-b,timed_endpoints,9974
wbf-b,wire_length_um,252052
wbf_ctrl,bench_operands_per_kcycle,8000
wbf_ctrl,bench_read_to_operand_cycles,4
wbf_ctrl,bench_result_to_operand_cycles,4
wbf_ctrl,bench_results_per_kcycle,4000
wbf_ctrl,cell_area_um2,2944.81
wbf_ctrl,core_area_um2,5314.41
wbf_ctrl,die_area_um2,5712.74
wbf_ctrl,excepted_endpoints,0
wbf_ctrl,exceptions,1
wbf_ctrl,hold_slack_ns,0.008629
wbf_ctrl,period_ns,1.06667
wbf_ctrl,power_mw,9.61333
wbf_ctrl,setup_slack_ns,0.021582
wbf_ctrl,synth_cells,18641
wbf_ctrl,timed_endpoints,16118
wbf_ctrl,wire_length_um,177408
wbf_slice,bench_operands_per_kcycle,8000
wbf_slice,bench_read_to_operand_cycles,4
wbf_slice,bench_result_to_operand_cycles,4
wbf_slice,bench_results_per_kcycle,4000
wbf_slice,cell_area_um2,3272.34
wbf_slice,core_area_um2,11455.5
wbf_slice,die_area_um2,11944.8
wbf_slice,excepted_endpoints,0
wbf_slice,exceptions,1
wbf_slice,hold_slack_ns,0.006311
wbf_slice,period_ns,1.06667
wbf_slice,power_mw,76.8714
wbf_slice,setup_slack_ns,0.016393
wbf_slice,synth_cells,18630
wbf_slice,timed_endpoints,19388
wbf_slice,wire_length_um,268704
