name,figure,value
trencher_vr,bench_cycles,16837
trencher_vr,bench_live_samples_per_cycle,1.99199
trencher_vr,bench_samples_per_cycle,1.99974
trencher_vr,bench_sustained_samples_per_cycle,2
trencher_vr,cell_area_um2,495906
trencher_vr,core_area_um2,5.94108e+06
trencher_vr,die_area_um2,6.04535e+06
trencher_vr,excepted_endpoints,9610
trencher_vr,exceptions,16
trencher_vr,hold_slack_ns,0.079226
trencher_vr,max_delays_ns,52.8
trencher_vr,period_ns,12.8
trencher_vr,power_mw,123.598
trencher_vr,setup_slack_ns,0.712662
trencher_vr,synth_cells,36385
trencher_vr,timed_endpoints,44845
trencher_vr,wire_length_um,2.75289e+06
trencher_vr_90,bench_cycles,16968
trencher_vr_90,bench_live_samples_per_cycle,1.99199
trencher_vr_90,bench_samples_per_cycle,1.99974
trencher_vr_90,bench_sustained_samples_per_cycle,2
trencher_vr_90,cell_area_um2,506602
trencher_vr_90,core_area_um2,5.94108e+06
trencher_vr_90,die_area_um2,6.04535e+06
trencher_vr_90,excepted_endpoints,9608
trencher_vr_90,exceptions,16
trencher_vr_90,hold_slack_ns,0.116801
trencher_vr_90,max_delays_ns,63.9
trencher_vr_90,period_ns,11.1
trencher_vr_90,power_mw,135.243
trencher_vr_90,setup_slack_ns,0.839963
trencher_vr_90,synth_cells,37469
trencher_vr_90,timed_endpoints,44844
trencher_vr_90,wire_length_um,2.78644e+06
trencher_vr_a1,bench_cycles,16837
trencher_vr_a1,bench_live_samples_per_cycle,1.99199
trencher_vr_a1,bench_samples_per_cycle,1.99974
trencher_vr_a1,bench_sustained_samples_per_cycle,2
trencher_vr_a1,cell_area_um2,504042
trencher_vr_a1,core_area_um2,4.38252e+06
trencher_vr_a1,die_area_um2,4.47088e+06
trencher_vr_a1,excepted_endpoints,9618
trencher_vr_a1,exceptions,16
trencher_vr_a1,hold_slack_ns,0.059792
trencher_vr_a1,max_delays_ns,52.8
trencher_vr_a1,period_ns,12.8
trencher_vr_a1,power_mw,123.401
trencher_vr_a1,setup_slack_ns,0.956546
trencher_vr_a1,synth_cells,36873
trencher_vr_a1,timed_endpoints,44866
trencher_vr_a1,wire_length_um,2.57478e+06
trencher_vr_eco,bench_cycles,16837
trencher_vr_eco,bench_live_samples_per_cycle,1.99199
trencher_vr_eco,bench_samples_per_cycle,1.99974
trencher_vr_eco,bench_sustained_samples_per_cycle,2
trencher_vr_eco,cell_area_um2,497252
trencher_vr_eco,core_area_um2,5.94108e+06
trencher_vr_eco,die_area_um2,6.04535e+06
trencher_vr_eco,eco_changed_cells_share,0.00636987
trencher_vr_eco,excepted_endpoints,9610
trencher_vr_eco,exceptions,16
trencher_vr_eco,hold_slack_ns,0.079226
trencher_vr_eco,max_delays_ns,52.8
trencher_vr_eco,period_ns,12.8
trencher_vr_eco,power_mw,123.683
trencher_vr_eco,setup_slack_ns,0.438545
trencher_vr_eco,synth_cells,36385
trencher_vr_eco,timed_endpoints,44845
trencher_vr_eco,wire_length_um,2.9014e+06
trencher_vr_eco_f1,bench_cycles,16837
trencher_vr_eco_f1,bench_live_samples_per_cycle,1.99199
trencher_vr_eco_f1,bench_samples_per_cycle,1.99974
trencher_vr_eco_f1,bench_sustained_samples_per_cycle,2
trencher_vr_eco_f1,cell_area_um2,503856
trencher_vr_eco_f1,core_area_um2,5.94108e+06
trencher_vr_eco_f1,die_area_um2,6.04535e+06
trencher_vr_eco_f1,eco_changed_cells_share,0.0211846
trencher_vr_eco_f1,excepted_endpoints,9618
trencher_vr_eco_f1,exceptions,16
trencher_vr_eco_f1,hold_slack_ns,0.07977
trencher_vr_eco_f1,max_delays_ns,52.8
trencher_vr_eco_f1,period_ns,12.8
trencher_vr_eco_f1,power_mw,123.703
trencher_vr_eco_f1,setup_slack_ns,0.442339
trencher_vr_eco_f1,synth_cells,36739
trencher_vr_eco_f1,timed_endpoints,44861
trencher_vr_eco_f1,wire_length_um,2.91294e+06
trencher_vr_eco_m1,bench_cycles,16837
trencher_vr_eco_m1,bench_live_samples_per_cycle,1.99199
trencher_vr_eco_m1,bench_samples_per_cycle,1.99974
trencher_vr_eco_m1,bench_sustained_samples_per_cycle,2
trencher_vr_eco_m1,cell_area_um2,503856
trencher_vr_eco_m1,core_area_um2,5.94108e+06
trencher_vr_eco_m1,die_area_um2,6.04535e+06
trencher_vr_eco_m1,excepted_endpoints,9620
trencher_vr_eco_m1,exceptions,16
trencher_vr_eco_m1,hold_slack_ns,0.07977
trencher_vr_eco_m1,max_delays_ns,52.8
trencher_vr_eco_m1,period_ns,12.8
trencher_vr_eco_m1,power_mw,123.707
trencher_vr_eco_m1,setup_slack_ns,0.442277
trencher_vr_eco_m1,synth_cells,36873
trencher_vr_eco_m1,timed_endpoints,44867
trencher_vr_eco_m1,wire_length_um,2.91432e+06
trencher_vr_f1,bench_cycles,16837
trencher_vr_f1,bench_live_samples_per_cycle,1.99199
trencher_vr_f1,bench_samples_per_cycle,1.99974
trencher_vr_f1,bench_sustained_samples_per_cycle,2
trencher_vr_f1,cell_area_um2,502507
trencher_vr_f1,core_area_um2,5.94108e+06
trencher_vr_f1,die_area_um2,6.04535e+06
trencher_vr_f1,eco_changed_cells_share,0.0212562
trencher_vr_f1,excepted_endpoints,9618
trencher_vr_f1,exceptions,16
trencher_vr_f1,hold_slack_ns,0.07977
trencher_vr_f1,max_delays_ns,52.8
trencher_vr_f1,period_ns,12.8
trencher_vr_f1,power_mw,123.618
trencher_vr_f1,setup_slack_ns,0.709632
trencher_vr_f1,synth_cells,36739
trencher_vr_f1,timed_endpoints,44861
trencher_vr_f1,wire_length_um,2.76446e+06
trencher_vr_m1,bench_cycles,16837
trencher_vr_m1,bench_live_samples_per_cycle,1.99199
trencher_vr_m1,bench_samples_per_cycle,1.99974
trencher_vr_m1,bench_sustained_samples_per_cycle,2
trencher_vr_m1,cell_area_um2,502507
trencher_vr_m1,core_area_um2,5.94108e+06
trencher_vr_m1,die_area_um2,6.04535e+06
trencher_vr_m1,excepted_endpoints,9620
trencher_vr_m1,exceptions,16
trencher_vr_m1,hold_slack_ns,0.07977
trencher_vr_m1,max_delays_ns,52.8
trencher_vr_m1,period_ns,12.8
trencher_vr_m1,power_mw,123.622
trencher_vr_m1,setup_slack_ns,0.709342
trencher_vr_m1,synth_cells,36873
trencher_vr_m1,timed_endpoints,44867
trencher_vr_m1,wire_length_um,2.76581e+06
trencher_vr_p1,bench_cycles,16837
trencher_vr_p1,bench_live_samples_per_cycle,1.99199
trencher_vr_p1,bench_samples_per_cycle,1.99974
trencher_vr_p1,bench_sustained_samples_per_cycle,2
trencher_vr_p1,cell_area_um2,500889
trencher_vr_p1,core_area_um2,4.38252e+06
trencher_vr_p1,die_area_um2,4.47088e+06
trencher_vr_p1,excepted_endpoints,9776
trencher_vr_p1,exceptions,16
trencher_vr_p1,hold_slack_ns,0.035697
trencher_vr_p1,max_delays_ns,52.8
trencher_vr_p1,period_ns,12.8
trencher_vr_p1,power_mw,86.1452
trencher_vr_p1,setup_slack_ns,0.961416
trencher_vr_p1,synth_cells,34103
trencher_vr_p1,timed_endpoints,45022
trencher_vr_p1,wire_length_um,2.6216e+06
