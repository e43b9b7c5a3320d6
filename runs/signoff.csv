name,figure,value
wbf_slice,bench_operands_per_kcycle,8000
wbf_slice,bench_read_to_operand_cycles,4
wbf_slice,bench_result_to_operand_cycles,4
wbf_slice,bench_results_per_kcycle,4000
wbf_slice,cell_area_um2,3325.8
wbf_slice,core_area_um2,11140.6
wbf_slice,die_area_um2,11625.2
wbf_slice,excepted_endpoints,0
wbf_slice,exceptions,2
wbf_slice,hold_slack_ns,0.003073
wbf_slice,period_ns,1.06667
wbf_slice,power_mw,76.8949
wbf_slice,setup_slack_ns,0.009518
wbf_slice,synth_cells,17284
wbf_slice,timed_endpoints,15796
wbf_slice,wire_length_um,290883
