name,figure,value
cr_slice,bench_cycles,61068
cr_slice,bench_latency_cycles,62
cr_slice,bench_loop_update_cycles,16
cr_slice,bench_steady_from_ns,36970
cr_slice,bench_steady_to_ns,39734
cr_slice,bench_symbols_per_cycle,32
cr_slice,cell_area_um2,6241.79
cr_slice,core_area_um2,15158.5
cr_slice,die_area_um2,15695.1
cr_slice,excepted_endpoints,0
cr_slice,exceptions,2
cr_slice,hold_slack_ns,0.005343
cr_slice,period_ns,0.941
cr_slice,power_mw,63.8955
cr_slice,setup_slack_ns,0.013133
cr_slice,synth_cells,46510
cr_slice,timed_endpoints,20470
cr_slice,wire_length_um,195668
sarabande_cr,bench_cycles,61068
sarabande_cr,bench_latency_cycles,62
sarabande_cr,bench_loop_update_cycles,16
sarabande_cr,bench_steady_from_ns,36970
sarabande_cr,bench_steady_to_ns,39734
sarabande_cr,bench_symbols_per_cycle,32
sarabande_cr,cell_area_um2,3391.25
sarabande_cr,core_area_um2,166287
sarabande_cr,die_area_um2,168160
sarabande_cr,excepted_endpoints,434
sarabande_cr,exceptions,12
sarabande_cr,hold_slack_ns,0.003145
sarabande_cr,max_delays_ns,18.941
sarabande_cr,period_ns,0.941
sarabande_cr,power_mw,530.622
sarabande_cr,setup_slack_ns,0.059689
sarabande_cr,synth_cells,15718
sarabande_cr,timed_endpoints,20974
sarabande_cr,wire_length_um,480724
