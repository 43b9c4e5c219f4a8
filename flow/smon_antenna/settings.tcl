# DESIGN AND PATHS
set design smon_antenna
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname [file dirname $flow_dir]]

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform_dir [setting_from_env PLATFORM_DIR [setting_from_env FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set netlist_file [setting_from_env SYNTH_NETLIST_FILES $project_dir/build/synth/$design/synth.v]
set sdc_files [setting_from_env SDC_FILE [list $project_dir/constraints/${design}_func.sdc $project_dir/constraints/${design}_drivers.sdc]]
set results_dir [setting_from_env RESULTS_DIR $project_dir/build/phys/$design]
set thread_count 4                       ;# placement repeats exactly only at a fixed count

# LIBRARIES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram7_128x64 fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}
set slow_libs {}
foreach vt {L R SL} {
  foreach name [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib] {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_$name
  }
}

# FLOORPLAN
set floorplan_level partition
set site asap7sc7p5t
# The outline is derived from the synthesized netlist at 53% starting
# utilization of cells and macros over the core. The die width is a multiple
# of 0.432 um, so that every copy at the top stands on the track grid of its
# M5 pins and the sites (the top's channel is one too), and the core height a
# whole number of rows.
set start_utilization 0.53
set width_step 0.432
set row_height 0.27
set utilization_range {0.50 0.56}        ;# cells and macros of the synthesized netlist over the core
set aspect_range {0.667 1.5}             ;# width over height
set utilization_limit 0.70               ;# placed cells and macros over the core
set core_margin 1.08                     ;# four rows, twenty sites

# MACROS
# A role is a master and an instance name pattern. All pins of every macro lie on
# its west edge in R0, so R0 faces west and MY faces east.
set macro_roles {
  window_coefficients {fakeram_256x64 *}
  window_history      {fakeram7_128x64 *}
  fft_delay_128       {fakeregfile_128x64 *fft*}
  fft_delay_64        {fakeregfile_64x64 *fft*}
  fft_delay_32        {fakeregfile_32x46 *fft*}
  statistics          {fakeregfile_128x64 *statistics*}
  spectrogram         {fakeram_256x128 *}
}
set macro_orientations {R0 MY}
set macro_pin_layer M4
set west_column {window_coefficients window_history}
set west_column_orientation MY
set north_row {fft_delay_128 R0 fft_delay_64 MY fft_delay_32 R0 statistics MY statistics R0}
set east_pair {spectrogram MY spectrogram R0}
set window_channel 16.0
set spectrogram_channel 16.0
set least_channel 12.0                   ;# north row channels, halos included
set stack_gap 1.08                       ;# between macros of the west column
set back_gap 0.54                        ;# between macros standing back to back
set row_gap 2.16                         ;# between the north row and the east pair
set south_band 6.0                       ;# least free height under the east pair
set macro_halo {2.16 1.08}               ;# rows cut around each macro, x and y

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# PINS
# Groups west to east along the south edge, each centred at a share of the die
# width. The top mirrors the lower row about x, so this order holds in both rows.
set pin_edges {{south *}}
set pin_layer M5
set pin_pitch 0.432
set pin_size {0.024 0.5}
set pin_groups {
  south 0.16 {rx_i rx_q rx_valid rx_sof}
  south 0.25 {scan_en test_mode scan_in scan_out}
  south 0.37 {cfg_valid cfg_select cfg_addr cfg_data cfg_done}
  south 0.50 {clk rst_n}
  south 0.61 {cmd_restart cmd_release stop_valid stop_seq frame_start frame_seq frame_error trig trig_seq stop_armed stopped cmd_pending}
  south 0.80 {rd_start rd_kind rd_credit rd_valid rd_header rd_last rd_data}
}

# SCAN
set plain_flop_pattern {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$}
set scan_flop_format SDFHx%s_ASAP7_75t_%s
set scan_flop_pattern {^SDFHx[0-9]_ASAP7_75t_(L|R|SL)$}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chain_count 2
set scan_chains_stitched 0

# POWER
set power_net VDD
set ground_net VSS
set power_pin_layer M6
set rail_width 0.018
set rail_pitch 0.54
# Rows stop 2.16 um short of a macro, and a rail end beyond its last M5
# strap is fed from one side only. At a 5.4 um pitch the rails that end 4.6 um
# past their last strap, west of the 32-entry register file, dropped 1.23%;
# at 2.7 um no rail end lies more than 2.7 um past a strap.
set strap_m5 {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_macro_m5 {width 0.216 spacing 0.096 pitch 2.16 offset 0.3}
set macro_grid_halo 1.0

# PLACEMENT
set place_density 0.62
set signal_layers M2-M6
set clock_layers M4-M6
set layer_adjustment 0.25
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQ*}
set report_path_count 20
set unit_path_count 20000
set unit_slack_margin 100                ;# ps, endpoints counted in the unit table

# SPARE CELLS
# Each group holds the kinds of spare_cells.tcl and its own tie cells, named
# spare_gNN_*.
# Groups stand on a square grid over the core at no more than the pitch limit,
# with as many points as it takes to bring every row site within the reach of
# a group's centre. A point inside a macro or its halo moves to the nearest row.
source [file join $flow_dir .. common spare_cells.tcl]
set spare_pitch_limit 28.0                ;# um
set spare_reach 20.0                      ;# um, from any row site to the nearest group centre
set spare_reach_margin 1.0                ;# um kept for legalization when the grid is chosen
set spare_clock clk

# SCAN STITCH
set clock_gate_pattern {^ICGx[0-9]+_ASAP7_75t_(L|R|SL)$}
set unit_gate_pattern {\.u_icg$}         ;# the RTL's unit gates, by instance name; synthesis infers the rest
set scan_bucket 5.0                      ;# grid of the nearest-neighbour search that orders each domain
set scan_chain_file $results_dir/scan_chains.txt

# CLOCK TREE
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
set clock_port clk
set clock_gate_rise 2.16                 ;# um between the clock pin and the row of clock gates
set clock_wire_layer M5
set clock_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
# The inferred gates add an insertion to their banks' branches, and at a
# 20 ps limit the tree builder padded every other branch to match: 397 tree
# buffers and 5.60 mW against 273 and 4.88 mW without the gates. At 40 ps it
# builds 259 and draws 4.48 mW, with the same hold slack.
set clock_max_skew 40                    ;# ps
set setup_margin 10                      ;# ps
set hold_margin 5                        ;# ps, what flat timing at the top was seen to lose inside a block
set hold_pad_cell BUFx2_ASAP7_75t_SL
set hold_pad_room 12                     ;# ps of setup slack a pin needs to take a hold pad
set hold_pad_margin 6                    ;# ps; detailed routing took up to 4 ps from input port paths at FF
set hold_pad_rounds 4
set scan_hold_margin 10                  ;# ps, at the scan inputs

# ROUTE
set router_thread_count 8                ;# detailed routing repeats exactly only at a fixed count
set router_seed 1
set route_setup_limit -30                ;# ps, worst setup slack at global route that is worth routing
set route_hold_limit -10                 ;# ps, worst hold slack at global route that is worth routing
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set final_dir [setting_from_env FINAL_DIR $project_dir/build/$design]

# VIEWS
set typical_libs [lmap lib $slow_libs {string map {_SS_ _TT_} $lib}]
set views_dir $final_dir/views
set view_corners {slow typical fast}
