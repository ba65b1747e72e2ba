# ------------------------------------------------------------------------------
# grt.tcl
# Global route, congestion by region, antenna check
# ------------------------------------------------------------------------------

source flow/config.tcl
source flow/utilization.tcl

read_corners {ss ff}
load_stage 4_3_cts_repair.odb
set_cell_padding
set ::clock_tree_built 1
read_sdc $func_sdc

# The functional SDC holds scan_en and test_mode by case analysis. The flow
# lets them switch, so that the scan enable net gets its buffer tree and the
# shift paths get hold repair; sign-off holds them in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]
set_flow_rc
set_flow_layers
set_dont_use $dont_use_cells

# Global route keeps 15% of M2 to M4 in reserve for the detailed router's
# pin access and the vias down to it, rather than the placement's 25%.
# Keeping 35% on M2 and M3 pushed the demand onto M4 and M6 and raised the
# overflow from 25 to 1,050 tracks. M5 to M7 keep 5%, because with 15% there
# the netlist of f7dc67a detoured critical nets round horizontal congestion
# (runs/route_seventh.rst, section 3). With 5% on M4 as well, the detailed
# router stalled south of bank 1 (runs/route_eighth.rst, section 1).
set_global_routing_layer_adjustment M2-M4 0.15
set_global_routing_layer_adjustment M5-M7 0.05

proc report_slack {step} {
  estimate_parasitics -global_routing
  puts [format "GRT %-14s ss setup WNS %8.1f ps  TNS %10.1f ps  ff hold WNS %8.1f ps  TNS %10.1f ps" \
    $step [sta::worst_slack -max -scene ss] [sta::total_negative_slack -max -scene ss] \
    [sta::worst_slack -min -scene ff] [sta::total_negative_slack -min -scene ff]]
}

# Overflowing gcells of a congestion report, counted by floorplan region
proc congestion_by_region {report} {
  set counts [dict create]
  set regions [floorplan_regions]
  foreach region $regions {
    dict set counts [lindex $region 0] 0
  }
  dict set counts over_macros 0
  if {![file exists $report]} {
    return $counts
  }
  set handle [open $report r]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} \
          $line -> x1 y1 x2 y2]} {
      continue
    }
    set x [expr {($x1 + $x2) / 2.0}]
    set y [expr {($y1 + $y2) / 2.0}]
    set where over_macros
    foreach region $regions {
      if {[inside $x $y [lindex $region 1]]} {
        set where [lindex $region 0]
        break
      }
    }
    dict incr counts $where
  }
  close $handle
  return $counts
}

set start [clock seconds]

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

set congestion_report $report_dir/grt_congestion.rpt
route_global $congestion_report
dict for {region count} [congestion_by_region $congestion_report] {
  puts [format "GRT overflow gcells %-14s %6d" $region $count]
}
puts "GRT global route [expr {[clock seconds] - $start}] s"
report_slack routed

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The kit's technology LEF states no antenna rules, so the check is expected
# to pass; a violation is repaired and checked again.
set antenna_violations [check_antennas -report_file $report_dir/grt_antennas.txt]
if {$antenna_violations > 0} {
  global_route -start_incremental
  repair_antennas -iterations 5 -ratio_margin 20
  detailed_placement
  global_route -end_incremental
  set antenna_violations [check_antennas -report_file $report_dir/grt_antennas.txt]
}
puts "GRT antenna violations $antenna_violations"

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

check_placement -verbose
report_wire_length -global_route -summary
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $report_dir/grt_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded \
  > $report_dir/grt_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/grt_drv.txt
report_utilization grt
puts "GRT stage [expr {[clock seconds] - $start}] s"

save_stage 5_1_grt.odb
