name,figure,value
trencher_vr,bench_cycles,16837
trencher_vr,bench_live_samples_per_cycle,1.99199
trencher_vr,bench_samples_per_cycle,1.99974
trencher_vr,bench_sustained_samples_per_cycle,2
trencher_vr,cell_area_um2,496730
trencher_vr,core_area_um2,5.94108e+06
trencher_vr,die_area_um2,6.04535e+06
trencher_vr,excepted_endpoints,9594
trencher_vr,exceptions,16
trencher_vr,hold_slack_ns,0.106744
trencher_vr,max_delays_ns,52.8
trencher_vr,period_ns,12.8
trencher_vr,power_mw,123.487
trencher_vr,setup_slack_ns,0.907488
trencher_vr,synth_cells,36233
trencher_vr,timed_endpoints,44642
trencher_vr,wire_length_um,2.71738e+06
trencher_vr_90,bench_cycles,16968
trencher_vr_90,bench_live_samples_per_cycle,1.99199
trencher_vr_90,bench_samples_per_cycle,1.99974
trencher_vr_90,bench_sustained_samples_per_cycle,2
trencher_vr_90,cell_area_um2,505982
trencher_vr_90,core_area_um2,5.94108e+06
trencher_vr_90,die_area_um2,6.04535e+06
trencher_vr_90,excepted_endpoints,9594
trencher_vr_90,exceptions,16
trencher_vr_90,hold_slack_ns,0.106021
trencher_vr_90,max_delays_ns,63.9
trencher_vr_90,period_ns,11.1
trencher_vr_90,power_mw,135.992
trencher_vr_90,setup_slack_ns,0.705899
trencher_vr_90,synth_cells,37155
trencher_vr_90,timed_endpoints,44642
trencher_vr_90,wire_length_um,2.77195e+06
trencher_vr_a1,bench_cycles,16837
trencher_vr_a1,bench_live_samples_per_cycle,1.99199
trencher_vr_a1,bench_samples_per_cycle,1.99974
trencher_vr_a1,bench_sustained_samples_per_cycle,2
trencher_vr_a1,cell_area_um2,504344
trencher_vr_a1,core_area_um2,4.38252e+06
trencher_vr_a1,die_area_um2,4.47088e+06
trencher_vr_a1,excepted_endpoints,9604
trencher_vr_a1,exceptions,16
trencher_vr_a1,hold_slack_ns,0.078616
trencher_vr_a1,max_delays_ns,52.8
trencher_vr_a1,period_ns,12.8
trencher_vr_a1,power_mw,123.599
trencher_vr_a1,setup_slack_ns,0.939624
trencher_vr_a1,synth_cells,36860
trencher_vr_a1,timed_endpoints,44664
trencher_vr_a1,wire_length_um,2.56017e+06
trencher_vr_eco,bench_cycles,16837
trencher_vr_eco,bench_live_samples_per_cycle,1.99199
trencher_vr_eco,bench_samples_per_cycle,1.99974
trencher_vr_eco,bench_sustained_samples_per_cycle,2
trencher_vr_eco,cell_area_um2,498106
trencher_vr_eco,core_area_um2,5.94108e+06
trencher_vr_eco,die_area_um2,6.04535e+06
trencher_vr_eco,eco_changed_cells_share,0.00664929
trencher_vr_eco,excepted_endpoints,9594
trencher_vr_eco,exceptions,16
trencher_vr_eco,hold_slack_ns,0.10611
trencher_vr_eco,max_delays_ns,52.8
trencher_vr_eco,period_ns,12.8
trencher_vr_eco,power_mw,123.568
trencher_vr_eco,setup_slack_ns,0.46465
trencher_vr_eco,synth_cells,36233
trencher_vr_eco,timed_endpoints,44642
trencher_vr_eco,wire_length_um,2.86494e+06
trencher_vr_eco_f1,bench_cycles,16837
trencher_vr_eco_f1,bench_live_samples_per_cycle,1.99199
trencher_vr_eco_f1,bench_samples_per_cycle,1.99974
trencher_vr_eco_f1,bench_sustained_samples_per_cycle,2
trencher_vr_eco_f1,cell_area_um2,504724
trencher_vr_eco_f1,core_area_um2,5.94108e+06
trencher_vr_eco_f1,die_area_um2,6.04535e+06
trencher_vr_eco_f1,eco_changed_cells_share,0.0217842
trencher_vr_eco_f1,excepted_endpoints,9602
trencher_vr_eco_f1,exceptions,16
trencher_vr_eco_f1,hold_slack_ns,0.106148
trencher_vr_eco_f1,max_delays_ns,52.8
trencher_vr_eco_f1,period_ns,12.8
trencher_vr_eco_f1,power_mw,123.589
trencher_vr_eco_f1,setup_slack_ns,0.461874
trencher_vr_eco_f1,synth_cells,37029
trencher_vr_eco_f1,timed_endpoints,44658
trencher_vr_eco_f1,wire_length_um,2.87874e+06
trencher_vr_eco_m1,bench_cycles,16837
trencher_vr_eco_m1,bench_live_samples_per_cycle,1.99199
trencher_vr_eco_m1,bench_samples_per_cycle,1.99974
trencher_vr_eco_m1,bench_sustained_samples_per_cycle,2
trencher_vr_eco_m1,cell_area_um2,504724
trencher_vr_eco_m1,core_area_um2,5.94108e+06
trencher_vr_eco_m1,die_area_um2,6.04535e+06
trencher_vr_eco_m1,excepted_endpoints,9604
trencher_vr_eco_m1,exceptions,16
trencher_vr_eco_m1,hold_slack_ns,0.106148
trencher_vr_eco_m1,max_delays_ns,52.8
trencher_vr_eco_m1,period_ns,12.8
trencher_vr_eco_m1,power_mw,123.595
trencher_vr_eco_m1,setup_slack_ns,0.461677
trencher_vr_eco_m1,synth_cells,36860
trencher_vr_eco_m1,timed_endpoints,44664
trencher_vr_eco_m1,wire_length_um,2.88088e+06
trencher_vr_f1,bench_cycles,16837
trencher_vr_f1,bench_live_samples_per_cycle,1.99199
trencher_vr_f1,bench_samples_per_cycle,1.99974
trencher_vr_f1,bench_sustained_samples_per_cycle,2
trencher_vr_f1,cell_area_um2,503462
trencher_vr_f1,core_area_um2,5.94108e+06
trencher_vr_f1,die_area_um2,6.04535e+06
trencher_vr_f1,eco_changed_cells_share,0.022244
trencher_vr_f1,excepted_endpoints,9602
trencher_vr_f1,exceptions,16
trencher_vr_f1,hold_slack_ns,0.106744
trencher_vr_f1,max_delays_ns,52.8
trencher_vr_f1,period_ns,12.8
trencher_vr_f1,power_mw,123.508
trencher_vr_f1,setup_slack_ns,0.906712
trencher_vr_f1,synth_cells,37029
trencher_vr_f1,timed_endpoints,44658
trencher_vr_f1,wire_length_um,2.73138e+06
trencher_vr_m1,bench_cycles,16837
trencher_vr_m1,bench_live_samples_per_cycle,1.99199
trencher_vr_m1,bench_samples_per_cycle,1.99974
trencher_vr_m1,bench_sustained_samples_per_cycle,2
trencher_vr_m1,cell_area_um2,503462
trencher_vr_m1,core_area_um2,5.94108e+06
trencher_vr_m1,die_area_um2,6.04535e+06
trencher_vr_m1,excepted_endpoints,9604
trencher_vr_m1,exceptions,16
trencher_vr_m1,hold_slack_ns,0.106744
trencher_vr_m1,max_delays_ns,52.8
trencher_vr_m1,period_ns,12.8
trencher_vr_m1,power_mw,123.513
trencher_vr_m1,setup_slack_ns,0.905674
trencher_vr_m1,synth_cells,36860
trencher_vr_m1,timed_endpoints,44664
trencher_vr_m1,wire_length_um,2.73351e+06
trencher_vr_p1,bench_cycles,16837
trencher_vr_p1,bench_live_samples_per_cycle,1.99199
trencher_vr_p1,bench_samples_per_cycle,1.99974
trencher_vr_p1,bench_sustained_samples_per_cycle,2
trencher_vr_p1,cell_area_um2,492622
trencher_vr_p1,core_area_um2,4.38252e+06
trencher_vr_p1,die_area_um2,4.47088e+06
trencher_vr_p1,excepted_endpoints,9770
trencher_vr_p1,exceptions,16
trencher_vr_p1,hold_slack_ns,0.063421
trencher_vr_p1,max_delays_ns,52.8
trencher_vr_p1,period_ns,12.8
trencher_vr_p1,power_mw,85.5244
trencher_vr_p1,setup_slack_ns,1.1492
trencher_vr_p1,synth_cells,34011
trencher_vr_p1,timed_endpoints,44824
trencher_vr_p1,wire_length_um,2.58499e+06
