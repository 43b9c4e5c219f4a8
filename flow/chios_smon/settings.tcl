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
set partition_dir [setting_from_env PARTITION_DIR $project_dir/build/$partition/views]
set thread_count 4                       ;# placement repeats exactly only at a fixed count

# LIBRARIES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters [list $partition]
set macro_lefs [list $partition_dir/$partition.lef]
set macro_libs [list $partition_dir/${partition}_slow.lib]
set fast_macro_libs [list $partition_dir/${partition}_fast.lib]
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
# Groups along each edge, west to east, centred at a share of the die width or
# beside the pins of one partition. Each antenna's samples come in on the south
# edge straight below its partition's sample pins, and each partition's scan
# chains on the north edge straight above its scan pins, the upper row's group
# to the west of the lower row's. The scan paths keep half a period in the
# functional mode, which a group at one end of the die missed by 180 ps at the
# far partitions.
set pin_edges {{south rx*} {north *}}
set pin_layer M7
set pin_pitch 0.384
set pin_size {0.032 0.5}
set pin_stack_clearance 0.128            ;# um kept between a pin's track and an M9 strap's via stack
set pin_groups {
  south partition {rx0_i rx0_q rx0_valid rx0_sof}
  south partition {rx4_i rx4_q rx4_valid rx4_sof}
  south partition {rx1_i rx1_q rx1_valid rx1_sof}
  south partition {rx5_i rx5_q rx5_valid rx5_sof}
  south partition {rx2_i rx2_q rx2_valid rx2_sof}
  south partition {rx6_i rx6_q rx6_valid rx6_sof}
  south partition {rx3_i rx3_q rx3_valid rx3_sof}
  south partition {rx7_i rx7_q rx7_valid rx7_sof}
  north partition {scan_in[0] scan_in[1] scan_out[0] scan_out[1]}
  north partition {scan_in[8] scan_in[9] scan_out[8] scan_out[9]}
  north 0.12 {scan_en test_mode scan_in[16] scan_in[17] scan_out[16] scan_out[17]}
  north partition {scan_in[2] scan_in[3] scan_out[2] scan_out[3]}
  north partition {scan_in[10] scan_in[11] scan_out[10] scan_out[11]}
  north 0.40 {pclk presetn apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata apb_pstrb apb_prdata apb_pready apb_pslverr irq}
  north 0.50 {clk rst_n}
  north partition {scan_in[4] scan_in[5] scan_out[4] scan_out[5]}
  north partition {scan_in[12] scan_in[13] scan_out[12] scan_out[13]}
  north 0.68 {trig_in trig_out axis_tvalid axis_tready axis_tlast axis_tuser axis_tdata}
  north partition {scan_in[6] scan_in[7] scan_out[6] scan_out[7]}
  north partition {scan_in[14] scan_in[15] scan_out[14] scan_out[15]}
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
# A whole stack under a 1.6 um strap leaves M6 and M7 pads wider than the
# 0.64 um that the rules allow on those layers, so the stacks are split into
# single cuts there.
set stack_split_cuts {M6 0.192 M7 0.192}
set partition_split_cuts {M7 0.256}
set wide_cut_vias {M7_M6widePWR.*}

# PLACEMENT
# At 0.45 the logic gathered in the middle third of the spine at half its rows,
# and the spine's horizontal layers overflowed there at global route.
set place_density 0.25
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQ*}
set report_path_count 20
set unit_path_count 20000
set unit_slack_margin 100                ;# ps, endpoints counted in the unit table

# SPARE CELLS
# Seven groups along the spine on clk, and one beside the APB half of the
# register bridge and the interrupt register on pclk, the only registers of
# that domain. Each group holds the kinds of spare_cells.tcl and its own tie
# cells.
source [file join $flow_dir .. common spare_cells.tcl]
set spare_spine_groups 7
set spare_clock clk
set spare_register_group_clock pclk
set spare_register_group_cells {u_bridge_apb.*}   ;# the group stands at their centre, irq included
# The spine's middle is the top's most crowded routing, and a group dropped
# there put 12 gcell edges over capacity at global route.
set spare_search_radius 10.0             ;# um around each place, for the least crowded point

# SCAN STITCH
set clock_gate_pattern {^ICGx[0-9]+_ASAP7_75t_(L|R|SL)$}
set scan_chain_clocks {16 clk 17 pclk}   ;# the top's own chains, by clock port
set scan_bucket 5.0                     ;# grid of the nearest-neighbour search that orders each domain
set scan_chain_file $results_dir/scan_chains.txt
set partition_chain_file [setting_from_env PARTITION_CHAINS $project_dir/build/phys/$partition/scan_chains.txt]

# CLOCK TREE
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
set case_ports {test_mode}
set port_buffer BUFx4_ASAP7_75t_L
set clock_wire_layer M5
set clock_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 20                    ;# ps
# The partitions cover most of the core, which would give every level of the
# tree double spacing. The gate roots then overflowed M6 along the M8 strap in
# the middle of the spine, where the stacks leave few tracks.
set clock_ndr half
set partition_clock_pin clk
set partition_arrival_limit 30           ;# ps between a partition's registers and the spine registers beside it
set north_cells u_north.*
set north_arrival_limit 30               ;# ps off the mean, the port skew limit
set setup_margin 10                      ;# ps
set hold_margin 15                       ;# ps; detailed routing took 13 ps from a north input path at FF
set hold_pad_cell BUFx2_ASAP7_75t_SL
set hold_pad_room 25                     ;# ps of setup slack a pin needs to take a hold pad
set hold_pad_margin 0                     ;# ps
set hold_pad_rounds 4
set scan_hold_margin 10                  ;# ps, at the scan inputs

# ROUTE
set router_thread_count 8                ;# detailed routing repeats exactly only at a fixed count
set router_seed 1
set route_setup_limit -30                ;# ps, worst setup slack at global route that is worth routing
set route_hold_limit -50                 ;# ps, worst hold slack at global route that is worth routing
# M2 keeps its reserve for pin access. Above it, only wires run in the spine,
# but the M5 to M8 stacks under each M8 strap cut the M6 tracks every 5.4 um.
set route_layer_adjustments {M2 0.25 M3-M7 0.15}
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set final_dir [setting_from_env FINAL_DIR $project_dir/build/$design]
