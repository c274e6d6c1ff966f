name,figure,value
mrc_asap7,bench_cycles_per_ksym,8000
mrc_asap7,cell_area_um2,6657.34
mrc_asap7,core_area_um2,12019.2
mrc_asap7,die_area_um2,12499.5
mrc_asap7,excepted_endpoints,0
mrc_asap7,exceptions,1
mrc_asap7,hold_slack_ns,0.004897
mrc_asap7,period_ns,1.111
mrc_asap7,power_mw,10.0175
mrc_asap7,setup_slack_ns,0.011737
mrc_asap7,synth_cells,49631
mrc_asap7,timed_endpoints,22775
mrc_asap7,wire_length_um,219898
mrc_ihp,bench_cycles_per_ksym,6000
mrc_ihp,cell_area_um2,872763
mrc_ihp,core_area_um2,1.45461e+06
mrc_ihp,die_area_um2,1.492e+06
mrc_ihp,excepted_endpoints,0
mrc_ihp,exceptions,1
mrc_ihp,hold_slack_ns,0.032383
mrc_ihp,period_ns,5.464
mrc_ihp,power_mw,69.9995
mrc_ihp,setup_slack_ns,-0.304903
mrc_ihp,synth_cells,50719
mrc_ihp,timed_endpoints,21975
mrc_ihp,wire_length_um,2.44139e+06
