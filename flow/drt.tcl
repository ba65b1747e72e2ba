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

# The main route stops after iteration 12 by default (DRT_END_ITER sets
# another cap; the router's own default is 64). On the eighth pass
# (runs/route_eighth.rst, section 4) iterations 0 to 12 took the violations
# from 61,741 to 90 in about 150 minutes, iteration 13 to 67, and iteration
# 14 ran on one thread for 70 minutes to end at 55. The ECO round's router
# starts from these wires and their markers, and it cleared those 55 with
# the round's own changes (section 6). Sign-off reads the ECO round's
# database, whose router runs to its default of 64 iterations.
detailed_route \
  -droute_end_iter      [env_or DRT_END_ITER 12] \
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
