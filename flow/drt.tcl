# ------------------------------------------------------------------------------
# drt.tcl
# Detailed route on M2 to M7
# ------------------------------------------------------------------------------

source flow/config.tcl

load_stage 5_2_grt_repair.odb
set_flow_layers

set start [clock seconds]

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# DRT_END_ITER stops the router early, for a first pass whose routing is
# judged but not finished
detailed_route \
  -droute_end_iter      [env_or DRT_END_ITER 64] \
  -output_drc           $report_dir/drt_violations.rpt \
  -drc_report_iter_step 10 \
  -verbose              1
puts "DRT detailed route [expr {[clock seconds] - $start}] s"

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# A violation marker is a block in the report's own format: one line that
# begins with "violation type" each.
set violations 0
if {[file exists $report_dir/drt_violations.rpt]} {
  set handle [open $report_dir/drt_violations.rpt r]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $handle
}
puts "DRT violations $violations"

set antenna_violations [check_antennas -report_file $report_dir/drt_antennas.txt]
puts "DRT antenna violations $antenna_violations"

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "DRT unrouted nets $unrouted"

report_wire_length -detailed_route -summary
puts "DRT stage [expr {[clock seconds] - $start}] s"

save_stage 5_3_route.odb
