name,figure,value
chios_smon,bench_bins_per_valid_cycle,1
chios_smon,bench_capture_end_ns,45674.4
chios_smon,bench_capture_start_ns,36804.4
chios_smon,bench_cycles,64733
chios_smon,bench_idle_end_ns,57482.8
chios_smon,bench_idle_start_ns,54482.8
chios_smon,bench_trigger_freeze_cycles,4
chios_smon,cell_area_um2,2419.97
chios_smon,core_area_um2,11143.8
chios_smon,die_area_um2,192113
chios_smon,excepted_endpoints,356
chios_smon,exceptions,26
chios_smon,hold_slack_ns,0.006878
chios_smon,max_delays_ns,10.8889
chios_smon,period_ns,0.8889
chios_smon,power_mw,622.695
chios_smon,setup_slack_ns,0.055377
chios_smon,synth_cells,8158
chios_smon,timed_endpoints,15094
chios_smon,wire_length_um,323396
chios_smon_eco,bench_bins_per_valid_cycle,1
chios_smon_eco,bench_capture_end_ns,45674.4
chios_smon_eco,bench_capture_start_ns,36804.4
chios_smon_eco,bench_cycles,64733
chios_smon_eco,bench_idle_end_ns,57482.8
chios_smon_eco,bench_idle_start_ns,54482.8
chios_smon_eco,bench_trigger_freeze_cycles,4
chios_smon_eco,cell_area_um2,2289.1
chios_smon_eco,core_area_um2,11048.6
chios_smon_eco,die_area_um2,188193
chios_smon_eco,excepted_endpoints,356
chios_smon_eco,exceptions,26
chios_smon_eco,hold_slack_ns,0.006182
chios_smon_eco,max_delays_ns,10.8889
chios_smon_eco,period_ns,0.8889
chios_smon_eco,power_mw,614.618
chios_smon_eco,setup_slack_ns,0.073157
chios_smon_eco,synth_cells,7473
chios_smon_eco,timed_endpoints,14722
chios_smon_eco,wire_length_um,310158
smon_antenna,bench_bins_per_valid_cycle,1
smon_antenna,bench_capture_end_ns,45674.4
smon_antenna,bench_capture_start_ns,36804.4
smon_antenna,bench_cycles,64733
smon_antenna,bench_idle_end_ns,57482.8
smon_antenna,bench_idle_start_ns,54482.8
smon_antenna,bench_trigger_freeze_cycles,4
smon_antenna,cell_area_um2,6106.05
smon_antenna,core_area_um2,20261.8
smon_antenna,die_area_um2,20881.4
smon_antenna,excepted_endpoints,0
smon_antenna,exceptions,2
smon_antenna,hold_slack_ns,0.009002
smon_antenna,period_ns,0.8889
smon_antenna,power_mw,77.2504
smon_antenna,setup_slack_ns,0.021361
smon_antenna,synth_cells,33596
smon_antenna,timed_endpoints,31332
smon_antenna,wire_length_um,195106
smon_antenna_eco,bench_bins_per_valid_cycle,1
smon_antenna_eco,bench_capture_end_ns,45674.4
smon_antenna_eco,bench_capture_start_ns,36804.4
smon_antenna_eco,bench_cycles,64733
smon_antenna_eco,bench_idle_end_ns,57482.8
smon_antenna_eco,bench_idle_start_ns,54482.8
smon_antenna_eco,bench_trigger_freeze_cycles,4
smon_antenna_eco,cell_area_um2,5771.97
smon_antenna_eco,core_area_um2,19810.8
smon_antenna_eco,die_area_um2,20423.5
smon_antenna_eco,excepted_endpoints,0
smon_antenna_eco,exceptions,2
smon_antenna_eco,hold_slack_ns,0.008754
smon_antenna_eco,period_ns,0.8889
smon_antenna_eco,power_mw,76.2887
smon_antenna_eco,setup_slack_ns,0.036201
smon_antenna_eco,synth_cells,32309
smon_antenna_eco,timed_endpoints,29554
smon_antenna_eco,wire_length_um,187569
