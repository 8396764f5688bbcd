# Flow settings of Mahimahi-LSU

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram7_64x256 fakeram_256x64 fakeregfile_64x64}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
}

# Liberty by corner, LVT first
set lib_dir $platform_dir/lib/NLDM
proc corner_libs {corner} {
  global lib_dir macro_masters
  set libs {}
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach master $macro_masters {
    lappend libs $lib_dir/$master.lib
  }
  return $libs
}
set corners {slow SS fast FF}

# Design
set top_module mahimahi_lsu
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tie_low {TIELOx1_ASAP7_75t_L L}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* ICG* SDFL*}
set filler_masters {}
foreach vt {L SL} {
  foreach filler {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${filler}_ASAP7_75t_$vt
  }
}

# Via resistances in ohm for extraction, the platform's setRC values
set via_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}

# Floorplan
set core_utilization 0.57
set core_aspect 1.28
set core_margin 2.16
set row_height 0.27
set site_width 0.054

# Macros. A bank channel under 14 um keeps no rows, so it carries only the
# wires to the bank pins; the middle gap of the bank rows is wide enough for
# rows and takes the clock and scan pins.
set macro_halo 2.0
set bank_channel 8.0
set bank_middle_gap 18.9
# At 4 um from the bank rows the band between the rows and the dirty masks
# crowded on global routes, so the masks stand 14 um off.
set dirty_row_gap 14.0
set dirty_channel 8.0

# Pins
set pin_layers_west_east {M4 M6}
set pin_layer_south M5
set west_control_band 4.0
set east_control_band 6.0
set pin_corner_avoidance 2.16

# Taps
set tap_distance 20

# M7 bands for the north-south routes of the chiplet
set m7_band_count 8
set m7_band_share [expr {1.0 / 3.0}]

# Power grid
set rail_width 0.018
set m5_strap {width 0.12 pitch 5.4 offset 1.0}
set m6_strap {width 0.288 pitch 5.4 offset 1.35}
# M8 straps lie over the M6 straps of their net, so that each M6 strap meets
# M7, M8 and M9 at one spot under every M9 strap
set m8_strap [list width 1.6 pitch [dict get $m6_strap pitch] offset [dict get $m6_strap offset]]
set m9_strap {width 1.6 spacing 1.6}
# An M7 strap under each M9 strap: 0.544 um keeps within M7's widest shape
# (0.64 um) and off the widths that M7 may not take (even multiples of 64 nm)
set m7_strap_width 0.544
set mask_m5_strap {width 0.216 pitch 1.08 offset 0.54}
# Cut pitches: V6 and V7 cuts of 32 nm at 80 nm leave 48 nm between them (at
# least 45), V8 cuts of 40 nm at 120 nm leave 80
set m6_m8_cut_pitch 0.08
set upper_cut_pitch 0.12

# Placement and scan
set scan_chain_count 16
set place_density 0.60
set repair_design_args {}
set spare_cells {
  SDFHx1_ASAP7_75t_L 4
  NAND2x1_ASAP7_75t_L 4
  NOR2x1_ASAP7_75t_L 4
  INVx1_ASAP7_75t_L 4
  AND2x2_ASAP7_75t_L 4
  OR2x2_ASAP7_75t_L 4
  XOR2x1_ASAP7_75t_L 2
  AO22x1_ASAP7_75t_L 2
  OAI21x1_ASAP7_75t_L 2
  BUFx2_ASAP7_75t_L 2
}
set spare_offset 6.0
set port_buffer BUFx2_ASAP7_75t_L

# Clock tree
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set cts_max_skew 30
set cts_args {}
set clock_gate_master ICGx1_ASAP7_75t_L
set clock_gate_cluster 256
set clock_gate_span 60.0
set clock_gate_least 16
set hold_margin 5
# Setup repair options once the gates are copied; the tool hook adds its own
set tree_repair_args {}
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 40

# Routing. Detailed routing starts only within route_wns_limit of the clock on
# global routes.
set signal_layers M2-M7
set clock_layers M4-M7
set route_adjustment 0.25
set route_wns_limit -60
set route_iterations 64
set route_repair_rounds 3
set routed_setup_margin 5
set routed_hold_margin 4

# Timing groups reported at every stage
set leader_loop_endpoints {u_coalescer.lanes_done* u_coalescer.line_* u_coalescer.g_lane*lane_mask*}
set tag_macro_master fakeram7_64x256
set bank_macro_master fakeram_256x64
