run,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
trial_synthesis,smon_antenna,synthesis,-5 (estimate),,,,,10586,trial_synthesis.rst
trial_synthesis,chios_smon,synthesis,0 (estimate),,,,,1365,trial_synthesis.rst
partition_placement,smon_antenna,global placement,16.2,0,not timed (ideal clocks),0,not routed,11444,partition_placement.rst
top_placement,chios_smon,global placement,77.7,0,not timed (ideal clocks),255,not routed,169373 (die 192660),top_placement.rst
partition_route,smon_antenna,routed and signed off but for drc/lvs/structure/record,0.24,0,0.26 (FF),0,0 router; drc deck see record,11801 (cells and macros),partition_route.rst
partition_signoff,smon_antenna,signed off (SIGNOFF PASS),1.3,0,1.0 (FF),0,0,11801 (cells and macros),partition_route.rst
top_route,chios_smon,routed,85.3 (flow) / 104 (sign-off),0,5.1 (FF sign-off),0,0,192656 (die),top_route.rst
flat_timing,both,flat timing of eight contexts,22.5,0,9.1 (FF),,,,flat_timing.rst
top_signoff,chios_smon,full sign-off (28 passed; ir failed at 40 um bumps; ir 1.84% at 21.6 x 20 um bumps),119.6,0,6.2 (FF),0,0,192656 (die),top_route.rst
power_window,smon_antenna,power and drop over the capture window on the first-pass database (ir failed: 1.56% against 1%),1.3,0,1.0 (FF),0,0,11801 (cells and macros),closure.rst
new_grids,chios_smon,full sign-off on the new partition (drc failed: 17154 M4.W.3 pads; ir open at 40 um bumps),64.8,0,6.3 (FF),0,17154 (M4.W.3),192656 (die),closure.rst
release,smon_antenna,make signoff from a clean checkout (SIGNOFF PASS),31.0,0,8.8 (FF),0,0,20944 (die),release.rst
release,chios_smon,make signoff from a clean checkout (SIGNOFF OPEN: ir 7.13% VDD 8.47% VSS),46.5,0,9.4 (FF),0,0,192656 (die),release.rst
release,both,flat timing of eight contexts on the final databases,34.8,0,8.8 (FF),,,,flat_timing.rst
closure_run,smon_antenna,make signoff from a clean checkout at 2c60fc1 (SIGNOFF PASS; drop 0.80% VDD 0.73% VSS),31.0,0,8.8 (FF),0,0,20944 (die),closure_run.rst
closure_run,chios_smon,make signoff from a clean checkout at 2c60fc1 (SIGNOFF PASS; drop 1.01% VDD 1.59% VSS at 40 um bumps),46.5,0,9.4 (FF),0,0,192656 (die),closure_run.rst
recovery,smon_antenna,make signoff from a clean checkout at 9cad361 (SIGNOFF OPEN: goals synth_cells 31981 and power_mw 76.29; drop 0.53% VDD 0.59% VSS),36.3,0,8.8 (FF),0,0,20424 (die),recovery.rst
recovery,chios_smon,make signoff from a clean checkout at 9cad361 (SIGNOFF OPEN: levels; drop 1.05% VDD 1.38% VSS at 40 um bumps),73.2,0,6.2 (FF),0,0,188193 (die),recovery.rst
recovery,both,flat timing of eight contexts on the final databases at 9cad361,36.3,0,8.8 (FF),,,,recovery.rst
eco_release,smon_antenna,make signoff from a clean checkout at 86b7baf (ECO configuration SIGNOFF PASS; cells_added 8 and nets_rerouted 20; drop 0.53% VDD 0.59% VSS),36.2,0,8.8 (FF),0,0,20424 (die),eco.rst
eco_release,chios_smon,make signoff from a clean checkout at 86b7baf (ECO configuration SIGNOFF PASS; cells_added 0; drop 1.05% VDD 1.38% VSS at 40 um bumps),73.2,0,6.2 (FF),0,0,188193 (die),eco.rst
eco_release,both,flat timing of eight contexts on the ECO's databases at 86b7baf,36.2,0,8.8 (FF),,,,eco.rst
spares_first,smon_antenna,first placed and routed run with 36 spare groups (logic layout timing and decks sign-off groups pass; reach 17.96 um),36.8,0,8.2 (FF),0,0,20462 (die),spares.rst
spares_first,chios_smon,first placed and routed run with 8 spare groups (12 gcell edges over capacity at global route with groups dropped on their places; 3 after the least crowded search),28.8,0,8.8 (FF),6 (after repair),0,188520 (die),spares.rst
spares_release,smon_antenna,make signoff from a clean checkout at 73335e4 (SIGNOFF PASS; --release PASS; drop 0.51% VDD 0.54% VSS),36.8,0,8.2 (FF),0,0,20462 (die),spares.rst
spares_release,chios_smon,make signoff from a clean checkout at 73335e4 (SIGNOFF PASS; drop 1.01% VDD 1.42% VSS at 40 um bumps),28.8,0,8.8 (FF),6 (after repair),0,188520 (die),spares.rst
spares_release,both,flat timing of eight contexts at 73335e4,12.6,0,8.2 (FF),,,,spares.rst
repair_release,smon_antenna,make signoff from a clean checkout at 2e02158 (SIGNOFF PASS; --release PASS; drop 0.62% VDD 0.55% VSS),31.8,0,0.8 (FF),2 (after repair),0,20563 (die),repair.rst
repair_release,chios_smon,make signoff from a clean checkout at 2e02158 (SIGNOFF PASS; drop 1.14% VDD 1.47% VSS at 40 um bumps),75.9,0,6.7 (FF),2 (after repair),0,189386 (die),repair.rst
repair_release,both,flat timing of eight contexts at 2e02158,34.5,0,8.8 (FF),,,,repair.rst
capture_trial,smon_antenna,route of a trial merge of the repaired RTL (sign-off slack and electrical PASS),27.6,0,8.8 (FF),,0,,capture.rst
capture_trial,chios_smon,route of a trial merge of the repaired RTL (sign-off slack and electrical PASS),46.2,0,8.2 (FF),,0,,capture.rst
capture_release,smon_antenna,make signoff from a clean checkout at 3c528a6 (SIGNOFF PASS; --release PASS; drop 0.51% VDD 0.54% VSS),27.6,0,8.8 (FF),0 (after repair),0,20524 (die),capture.rst
capture_release,chios_smon,make signoff from a clean checkout at 3c528a6 (SIGNOFF PASS; drop 1.12% VDD 1.42% VSS at 40 um bumps),84.4,0,12.0 (FF),2 (after repair),0,189058 (die),capture.rst
capture_release,both,flat timing of eight contexts at 3c528a6,33.2,0,8.8 (FF),,,,capture.rst
equivalence_release,smon_antenna,make signoff from a clean checkout at cca6746 (SIGNOFF PASS; --release PASS; routed equivalence proved with the synthesis hints in 65 s),27.6,0,8.8 (FF),0 (after repair),0,20524 (die),equivalence.rst
equivalence_release,chios_smon,make signoff from a clean checkout at cca6746 (SIGNOFF PASS; --release PASS; hand-off read-back PASS),84.4,0,12.0 (FF),2 (after repair),0,189058 (die),equivalence.rst
numbers_release,smon_antenna,make signoff from a clean checkout at ab36670 (SIGNOFF PASS; --release PASS; routed equivalence proved with the synthesis hints in 70 s),21.4,0,9.0 (FF),17 tracks (global route; 0 edges short),0,20881 (die),frame_numbers.rst
numbers_release,chios_smon,make signoff from a clean checkout at ab36670 (SIGNOFF PASS; --release PASS; hand-off read-back PASS),55.4,0,6.9 (FF),3 tracks (global route; 0 edges short),0,192110 (die),frame_numbers.rst
numbers_release,both,flat timing of eight contexts at ab36670,31.4,0,9.0 (FF),,,,frame_numbers.rst
