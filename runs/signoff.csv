name,figure,value
svm_slice,bench_bist_cycles,2585
svm_slice,bench_bist_elements,6
svm_slice,bench_min_reads_per_8_cycles,7
svm_slice,bench_read_latency_cycles,6
svm_slice,bench_steady_from_ns,492
svm_slice,bench_steady_to_ns,3361
svm_slice,cell_area_um2,10672.9
svm_slice,core_area_um2,42307.1
svm_slice,die_area_um2,44081.7
svm_slice,excepted_endpoints,16
svm_slice,exceptions,10
svm_slice,hold_slack_ns,0.003928
svm_slice,max_delays_ns,2.823
svm_slice,period_ns,0.941
svm_slice,power_mw,93.8435
svm_slice,setup_slack_ns,0.018601
svm_slice,synth_cells,60761
svm_slice,timed_endpoints,58900
svm_slice,wire_length_um,814690
