name,figure,value
mrc_asap7,bench_cycles_per_ksym,8000
mrc_asap7,cell_area_um2,6648.03
mrc_asap7,core_area_um2,10787.9
mrc_asap7,die_area_um2,11262.8
mrc_asap7,excepted_endpoints,0
mrc_asap7,exceptions,1
mrc_asap7,hold_slack_ns,0.005119
mrc_asap7,period_ns,1.111
mrc_asap7,power_mw,10.0149
mrc_asap7,setup_slack_ns,0.01408
mrc_asap7,synth_cells,49570
mrc_asap7,timed_endpoints,22725
mrc_asap7,wire_length_um,216580
mrc_asap7_leakage,bench_cycles_per_ksym,8000
mrc_asap7_leakage,cell_area_um2,6635.49
mrc_asap7_leakage,core_area_um2,10787.9
mrc_asap7_leakage,die_area_um2,11262.8
mrc_asap7_leakage,excepted_endpoints,0
mrc_asap7_leakage,exceptions,1
mrc_asap7_leakage,hold_slack_ns,0.005119
mrc_asap7_leakage,period_ns,1.111
mrc_asap7_leakage,power_mw,10.0136
mrc_asap7_leakage,setup_slack_ns,0.01408
mrc_asap7_leakage,synth_cells,49570
mrc_asap7_leakage,timed_endpoints,22725
mrc_asap7_leakage,wire_length_um,216580
mrc_ihp,bench_cycles_per_ksym,6000
mrc_ihp,cell_area_um2,844465
mrc_ihp,core_area_um2,1.36716e+06
mrc_ihp,die_area_um2,1.40348e+06
mrc_ihp,excepted_endpoints,0
mrc_ihp,exceptions,1
mrc_ihp,hold_slack_ns,0.06161
mrc_ihp,period_ns,5.464
mrc_ihp,power_mw,54.934
mrc_ihp,setup_slack_ns,0.158197
mrc_ihp,synth_cells,50592
mrc_ihp,timed_endpoints,21925
mrc_ihp,wire_length_um,2.4231e+06
