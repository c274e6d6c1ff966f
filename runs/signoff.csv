name,figure,value
mrc_asap7,bench_cycles_per_ksym,8000
mrc_asap7,cell_area_um2,6687.92
mrc_asap7,core_area_um2,12084.1
mrc_asap7,die_area_um2,12565.7
mrc_asap7,excepted_endpoints,0
mrc_asap7,exceptions,1
mrc_asap7,hold_slack_ns,0.002156
mrc_asap7,period_ns,1.111
mrc_asap7,power_mw,9.99255
mrc_asap7,setup_slack_ns,0.005927
mrc_asap7,synth_cells,49927
mrc_asap7,timed_endpoints,22830
mrc_asap7,wire_length_um,219244
mrc_ihp,bench_cycles_per_ksym,6000
mrc_ihp,cell_area_um2,867191
mrc_ihp,core_area_um2,1.46491e+06
mrc_ihp,die_area_um2,1.50243e+06
mrc_ihp,excepted_endpoints,0
mrc_ihp,exceptions,1
mrc_ihp,hold_slack_ns,0.03296
mrc_ihp,period_ns,5.464
mrc_ihp,power_mw,70.1159
mrc_ihp,setup_slack_ns,-0.197027
mrc_ihp,synth_cells,50875
mrc_ihp,timed_endpoints,22030
mrc_ihp,wire_length_um,2.42671e+06
