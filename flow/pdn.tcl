# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 and M6 mesh, M7 straps under the M9 straps, M8 and M9 supply pins
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] \
  -pitch [dict get $m5_strap pitch] -offset [dict get $m5_strap offset]
add_pdn_stripe -grid core -layer M6 -width [dict get $m6_strap width] \
  -pitch [dict get $m6_strap pitch] -offset [dict get $m6_strap offset]

# Keep the M9 straps, and so the M7 straps below them, outside the M7 bands
set m9_width [dict get $m9_strap width]
set m9_spacing [dict get $m9_strap spacing]
set m9_free [expr {$band_period * (1.0 - $m7_band_share) / 2}]
set m9_offset [expr {($m9_free - 2 * $m9_width - $m9_spacing) / 2}]
# Each M7 strap shares the centre line of the M9 strap of its net
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width \
  -spacing [expr {$m9_width + $m9_spacing - $m7_strap_width}] \
  -pitch $band_period -offset $m9_offset
add_pdn_stripe -grid core -layer M8 -width [dict get $m8_strap width] \
  -pitch [dict get $m8_strap pitch] -offset [dict get $m8_strap offset]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing \
  -pitch $band_period -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Single cuts only between M6 and M7: the wide power via's 288 nm cuts would
# stand one to a crossing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $m6_m8_cut_pitch $m6_m8_cut_pitch] \
  -dont_use_vias {M7_M6widePWR1p152}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch [list $m6_m8_cut_pitch $m6_m8_cut_pitch]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $upper_cut_pitch $upper_cut_pitch]

# Give each dirty mask its own fine M5 straps. A mask draws about 7 mW in the
# workload, and through the core straps alone, with few vias to its M4 pins,
# it dropped 3.8% of the supply.
define_pdn_grid -name dirty_masks -macro -cells fakeregfile_64x64 -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_stripe -grid dirty_masks -layer M5 -width [dict get $mask_m5_strap width] \
  -pitch [dict get $mask_m5_strap pitch] -offset [dict get $mask_m5_strap offset]
add_pdn_connect -grid dirty_masks -layers {M4 M5}
add_pdn_connect -grid dirty_masks -layers {M5 M6}

# Reach the other macros' M4 supply pins from the M5 straps above them
define_pdn_grid -name macros -macro -default -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
