# DESIGN AND PATHS
set design chios_smon
set partition smon_antenna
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
set partition_dir [setting_from_env PARTITION_DIR $project_dir/build/phys/$partition]
set thread_count 4                       ;# placement repeats exactly only at a fixed count

# LIBRARIES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters [list $partition]
set macro_lefs [list $partition_dir/$partition.lef]
set macro_libs [list $partition_dir/${partition}_ss.lib]
set slow_libs {}
foreach vt {L R SL} {
  foreach name [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib] {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_$name
  }
}

# FLOORPLAN
set floorplan_level top
set site asap7sc7p5t
set partitions_per_row 4
set row_orientations {R0 MX}             ;# upper row, lower row
set macro_orientations $row_orientations
set channel 9.936                        ;# between partitions in a row, 23 x 0.432
set channel_limit 10.0
set spine 20.52                          ;# between the rows, 38 rows of cells
set core_margin 2.16                     ;# die edge to partitions, free of rows
set aspect_range {1.8 2.3}               ;# width over height
set utilization_limit 0.95               ;# partitions and cells over the core
set macro_halo {5.0 1.08}                ;# no rows in the channels, x and y

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# PINS
# Groups along each edge, centred at a share of the die width. Each antenna's
# samples come in on the south edge straight below its partition's sample pins,
# the upper row's group to the west of the lower row's.
set pin_edges {{south rx*} {north *}}
set pin_layer M7
set pin_pitch 0.384
set pin_size {0.032 0.5}
set pin_groups {
  south partition {rx0_i rx0_q rx0_valid rx0_sof}
  south partition {rx4_i rx4_q rx4_valid rx4_sof}
  south partition {rx1_i rx1_q rx1_valid rx1_sof}
  south partition {rx5_i rx5_q rx5_valid rx5_sof}
  south partition {rx2_i rx2_q rx2_valid rx2_sof}
  south partition {rx6_i rx6_q rx6_valid rx6_sof}
  south partition {rx3_i rx3_q rx3_valid rx3_sof}
  south partition {rx7_i rx7_q rx7_valid rx7_sof}
  north 0.12 {scan_en test_mode scan_in scan_out}
  north 0.32 {pclk presetn apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata apb_pstrb apb_prdata apb_pready apb_pslverr irq}
  north 0.50 {clk rst_n}
  north 0.68 {trig_in trig_out axis_tvalid axis_tready axis_tlast axis_tuser axis_tdata}
}

# SCAN
set plain_flop_pattern {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$}
set scan_flop_format SDFHx%s_ASAP7_75t_%s
set scan_flop_pattern {^SDFHx[0-9]_ASAP7_75t_(L|R|SL)$}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chain_count 18
set scan_chains_stitched 0

# POWER
set power_net VDD
set ground_net VSS
set power_pin_layer M9
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m8 {width 1.6 spacing 1.0 pitch 10.8 offset 2.0}
set strap_m9 {width 1.6 spacing 1.0 pitch 10.8 offset 2.0}
set stack_cut_pitch 0.078                ;# V6 spacing
set m8_m9_cut_pitch 0.114

# PLACEMENT
set place_density 0.45
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQ*}
set report_path_count 20
set unit_path_count 20000
set unit_slack_margin 100                ;# ps, endpoints counted in the unit table
