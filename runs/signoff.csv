name,figure,value
ilion_sed,bench_columns_per_kcycle,1000
ilion_sed,cell_area_um2,2.12972e+06
ilion_sed,core_area_um2,6.52209e+06
ilion_sed,die_area_um2,6.6331e+06
ilion_sed,excepted_endpoints,25598
ilion_sed,exceptions,6
ilion_sed,hold_slack_ns,0.016677
ilion_sed,max_delays_ns,21
ilion_sed,period_ns,8.333
ilion_sed,power_mw,99.279
ilion_sed,setup_slack_ns,-1.04832
ilion_sed,synth_cells,199629
ilion_sed,timed_endpoints,79336
ilion_sed,wire_length_um,9.51696e+06
