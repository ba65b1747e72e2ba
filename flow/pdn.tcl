# ------------------------------------------------------------------------------
# pdn.tcl
# Power grid from M1 rails to M9 straps
# ------------------------------------------------------------------------------

source flow/config.tcl
source flow/utilization.tcl

load_stage 2_2_pins.odb

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Strap sizes
# ------------------------------------------------------------------------------

# The chip feeds each rail from bumps 30 um apart on the M9 straps, so each
# rail gets one M9 strap every 30 um and the other rail's strap lies halfway.
# M7 serves only to join M6 to M8: six straps a rail for each M9 strap,
# one of them under it. Widths and pitches come from the early IR analysis of
# the first placement, where the context block's 32 mW set them (M8 is at its
# 2 um maximum width).
#
# M6 keeps the kit's 5.4 um pitch and M7 takes the density instead. The early
# analysis gave the same drop for either, and global route of the first pass
# ran out of horizontal tracks (M2, M4, M6) with M7 at 8%.
set m9_pitch        [env_or PDN_M9_PITCH 30.0]
set m9_width        [env_or PDN_M9_WIDTH 3.2]
set m8_pitch        [env_or PDN_M8_PITCH 7.5]
set m8_width        [env_or PDN_M8_WIDTH 2.0]
set m7_pitch        [env_or PDN_M7_PITCH 5.0]
set m7_width        0.544
set m6_pitch        [env_or PDN_M6_PITCH 5.4]
set m6_width        0.288
set m5_pitch        5.4
set m5_width        0.12
set macro_m5_pitch  [env_or PDN_MACRO_M5_PITCH 2.16]

set m9_offset [expr {$m9_pitch / 4.0}]
set m8_offset [expr {$m8_pitch / 4.0}]
set m9_spacing [expr {$m9_pitch / 2.0 - $m9_width}]
set m8_spacing [expr {$m8_pitch / 2.0 - $m8_width}]
set m7_spacing [expr {$m7_pitch / 2.0 - $m7_width}]
set m7_offset  [expr {$m9_offset + ($m9_width - $m7_width) / 2.0}]

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
  -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing \
  -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing \
  -pitch $m9_pitch -offset $m9_offset

# Default via arrays above M6 break the kit's cut spacing (V6 45 nm, V8 in
# the GDS check), so those cuts are spread.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# The macros' supply pins are horizontal M4 bars across their width; M5
# straps over each macro pick them up and meet the core's M6 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells [list $bank_master $profile_master] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing 0.072 \
  -pitch $macro_m5_pitch -offset 0.300
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

puts [format "PDN M5 %.3f/%.2f  M6 %.3f/%.2f  M7 %.3f/%.2f  M8 %.3f/%.2f  M9 %.3f/%.2f  macro M5 %.3f/%.2f (width/pitch um)" \
  $m5_width $m5_pitch $m6_width $m6_pitch $m7_width $m7_pitch $m8_width $m8_pitch \
  $m9_width $m9_pitch $m5_width $macro_m5_pitch]

save_stage 2_3_pdn.odb
