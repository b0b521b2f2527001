name,figure,value
trf,bench_ctu_cycles,26628
trf,bench_power_from_ns,61723
trf,bench_power_to_ns,62230
trf,cell_area_um2,8532.87
trf,core_area_um2,57482.4
trf,die_area_um2,59615.3
trf,excepted_endpoints,486
trf,exceptions,16
trf,hold_slack_ns,0.011021
trf,max_delays_ns,14.111
trf,period_ns,1.111
trf,power_mw,106.212
trf,setup_slack_ns,0.115273
trf,synth_cells,48381
trf,timed_endpoints,78070
trf,wire_length_um,709550
trf-dual,bench_ctu_cycles,13841
trf-dual,bench_power_from_ns,33363
trf-dual,bench_power_to_ns,33788
trf-dual,cell_area_um2,10794.4
trf-dual,core_area_um2,62337.7
trf-dual,die_area_um2,64558.1
trf-dual,excepted_endpoints,484
trf-dual,exceptions,16
trf-dual,hold_slack_ns,0.012656
trf-dual,max_delays_ns,14.111
trf-dual,period_ns,1.111
trf-dual,power_mw,117.887
trf-dual,setup_slack_ns,0.09297
trf-dual,synth_cells,59907
trf-dual,timed_endpoints,96571
trf-dual,wire_length_um,818491
trf-one,bench_ctu_cycles,26641
trf-one,bench_power_from_ns,61723
trf-one,bench_power_to_ns,62230
trf-one,cell_area_um2,8456.15
trf-one,core_area_um2,57482.4
trf-one,die_area_um2,59615.3
trf-one,excepted_endpoints,486
trf-one,exceptions,16
trf-one,hold_slack_ns,0.009256
trf-one,max_delays_ns,14.111
trf-one,period_ns,1.111
trf-one,power_mw,105.906
trf-one,setup_slack_ns,0.075157
trf-one,synth_cells,47276
trf-one,timed_endpoints,78386
trf-one,wire_length_um,692639
trf-split,bench_ctu_cycles,26628
trf-split,bench_power_from_ns,61723
trf-split,bench_power_to_ns,62230
trf-split,cell_area_um2,8573.48
trf-split,core_area_um2,57482.4
trf-split,die_area_um2,59615.3
trf-split,excepted_endpoints,486
trf-split,exceptions,16
trf-split,hold_slack_ns,0.011039
trf-split,max_delays_ns,14.111
trf-split,period_ns,1.111
trf-split,power_mw,106.293
trf-split,setup_slack_ns,0.042444
trf-split,synth_cells,47249
trf-split,timed_endpoints,78358
trf-split,wire_length_um,715600
