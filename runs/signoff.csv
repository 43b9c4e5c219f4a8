name,figure,value
chios_smon,bench_bins_per_valid_cycle,1
chios_smon,bench_capture_end_ns,45674.4
chios_smon,bench_capture_start_ns,36804.4
chios_smon,bench_cycles,64733
chios_smon,bench_idle_end_ns,57482.8
chios_smon,bench_idle_start_ns,54482.8
chios_smon,bench_trigger_freeze_cycles,4
chios_smon,cell_area_um2,2261.47
chios_smon,core_area_um2,11175.5
chios_smon,die_area_um2,192656
chios_smon,excepted_endpoints,356
chios_smon,exceptions,26
chios_smon,hold_slack_ns,0.009392
chios_smon,max_delays_ns,10.8889
chios_smon,period_ns,0.8889
chios_smon,power_mw,625.693
chios_smon,setup_slack_ns,0.046518
chios_smon,synth_cells,7473
chios_smon,timed_endpoints,14722
chios_smon,wire_length_um,308225
smon_antenna,bench_bins_per_valid_cycle,1
smon_antenna,bench_capture_end_ns,45674.4
smon_antenna,bench_capture_start_ns,36804.4
smon_antenna,bench_cycles,64733
smon_antenna,bench_idle_end_ns,57482.8
smon_antenna,bench_idle_start_ns,54482.8
smon_antenna,bench_trigger_freeze_cycles,4
smon_antenna,cell_area_um2,6004.7
smon_antenna,core_area_um2,20323.4
smon_antenna,die_area_um2,20943.9
smon_antenna,excepted_endpoints,0
smon_antenna,exceptions,2
smon_antenna,hold_slack_ns,0.008757
smon_antenna,period_ns,0.8889
smon_antenna,power_mw,77.6558
smon_antenna,setup_slack_ns,0.030994
smon_antenna,synth_cells,35320
smon_antenna,timed_endpoints,29512
smon_antenna,wire_length_um,191114
