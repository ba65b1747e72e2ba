# ------------------------------------------------------------------------------
# eco_route.tcl
# Detailed route of the ECO round's changed nets, fill and save
# ------------------------------------------------------------------------------
#
# The router can stop with DRT-1231 (a pin without an access point) on a pin
# of a cell that the round did not move: the round at 798b429 stopped so on a
# flop's scan enable pin, and the rounds on the pass at 1070004 on two more.
# The named pin's net then loses its wires too, the database is saved as
# 7_eco_retry.odb.next and the session ends with code 3; make starts a new
# session on it, at most four in all. A retry inside one session stalled: the
# rounds on the pass at 1070004 that routed again in the session that had
# stopped stayed at 15,104 and 42,498 violations (runs/route_sixth.rst,
# section 4).

source flow/config.tcl

set eco_round [env_or ECO_ROUND 7]
set retry  $build_dir/${eco_round}_eco_retry.odb
set source [expr {[file exists $retry] ? "${eco_round}_eco_retry.odb" : "${eco_round}_eco_edit.odb"}]
load_stage $source
set_flow_layers
set block [ord::get_db_block]
set start [clock seconds]
puts "ECO route from $source"

proc destroy_wires_at {pin} {
  global block
  set slash [string last / $pin]
  set name  [string range $pin 0 [expr {$slash - 1}]]
  set inst  [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    error "ECO: DRT-1231 names pin $pin, whose instance is not in the database"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: DRT-1231 names pin $pin, which has no net"
  }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "ECO DRT-1231 at $pin: wires of net [$net getName] taken up"
}

# ECO_DRT_END_ITER stops the router early, as DRT_END_ITER does in the main
# route, for a round whose routing is judged but not finished
proc eco_detailed_route {} {
  global report_dir
  detailed_route \
    -droute_end_iter      [env_or ECO_DRT_END_ITER 64] \
    -output_drc           $report_dir/eco_violations.rpt \
    -verbose              1
}

# The Tcl error holds only the message's number, so the router's messages
# are copied into a file of their own, from which the pin is read.
set drt_log $report_dir/eco_drt.log
if {[catch {tee -file $drt_log eco_detailed_route} message]} {
  set handle [open $drt_log r]
  set text [read $handle]
  close $handle
  if {$message ne "DRT-1231" || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
    error $message
  }
  destroy_wires_at $pin
  write_db $retry.next
  puts "ECO route stopped by DRT-1231, wrote $retry.next"
  exit 3
}

# ------------------------------------------------------------------------------
# Fill and save
# ------------------------------------------------------------------------------

set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
check_placement -verbose
global_connect
puts "ECO route stage [expr {[clock seconds] - $start}] s"

save_stage ${eco_round}_eco.odb
