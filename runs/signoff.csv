name,figure,value
ilf,bench_ctu_interval_cycles,2022
ilf,bench_decision_cycles,1018
ilf,cell_area_um2,17613.4
ilf,core_area_um2,43593.6
ilf,die_area_um2,45431.2
ilf,excepted_endpoints,154
ilf,exceptions,10
ilf,hold_slack_ns,-0.015781
ilf,max_delays_ns,0.83333
ilf,period_ns,0.83333
ilf,power_mw,125.88
ilf,setup_slack_ns,0.006425
ilf,synth_cells,104950
ilf,timed_endpoints,98159
ilf,wire_length_um,891007
