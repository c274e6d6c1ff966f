name,figure,value
mrc_asap7,bench_cycles_per_ksym,8000
mrc_asap7,cell_area_um2,6638.51
mrc_asap7,core_area_um2,10787.9
mrc_asap7,die_area_um2,11262.8
mrc_asap7,excepted_endpoints,0
mrc_asap7,exceptions,1
mrc_asap7,hold_slack_ns,0.004212
mrc_asap7,period_ns,1.111
mrc_asap7,power_mw,5.99924
mrc_asap7,setup_slack_ns,0.011423
mrc_asap7,synth_cells,48666
mrc_asap7,timed_endpoints,22934
mrc_asap7,wire_length_um,218388
mrc_asap7_leakage,bench_cycles_per_ksym,8000
mrc_asap7_leakage,cell_area_um2,6626.55
mrc_asap7_leakage,core_area_um2,10787.9
mrc_asap7_leakage,die_area_um2,11262.8
mrc_asap7_leakage,excepted_endpoints,0
mrc_asap7_leakage,exceptions,1
mrc_asap7_leakage,hold_slack_ns,0.004212
mrc_asap7_leakage,period_ns,1.111
mrc_asap7_leakage,power_mw,5.99709
mrc_asap7_leakage,setup_slack_ns,0.011423
mrc_asap7_leakage,synth_cells,48666
mrc_asap7_leakage,timed_endpoints,22934
mrc_asap7_leakage,wire_length_um,218388
mrc_ihp,bench_cycles_per_ksym,6000
mrc_ihp,cell_area_um2,845960
mrc_ihp,core_area_um2,1.36716e+06
mrc_ihp,die_area_um2,1.40348e+06
mrc_ihp,excepted_endpoints,0
mrc_ihp,exceptions,1
mrc_ihp,hold_slack_ns,0.022657
mrc_ihp,period_ns,5.464
mrc_ihp,power_mw,35.821
mrc_ihp,setup_slack_ns,0.048463
mrc_ihp,synth_cells,50254
mrc_ihp,timed_endpoints,22126
mrc_ihp,wire_length_um,2.45536e+06
