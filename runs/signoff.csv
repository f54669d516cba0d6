name,figure,value
ilf,bench_ctu_interval_cycles,2022
ilf,bench_decision_cycles,1018
ilf,cell_area_um2,17274.9
ilf,core_area_um2,43444.9
ilf,die_area_um2,45278.9
ilf,excepted_endpoints,236
ilf,exceptions,13
ilf,hold_slack_ns,-0.032071
ilf,max_delays_ns,0.83333
ilf,period_ns,0.83333
ilf,power_mw,123.218
ilf,setup_slack_ns,-1.68925
ilf,synth_cells,100905
ilf,timed_endpoints,96131
ilf,wire_length_um,828280
