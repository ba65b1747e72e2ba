# ------------------------------------------------------------------------------
# eco_guard.tcl
# Hold guard for the Vt swaps after routing, on a new extraction
# ------------------------------------------------------------------------------
#
# The swap stage (flow/eco_swap.tcl) keeps cells on hold paths near a miss
# from its repair, but judges nothing after it, and saves only its list of
# swaps. This stage reads the routed round's database, gives the listed
# cells their new masters, checks that every net still has its wires,
# extracts as the final stage does, and puts every swapped cell that lies
# on a hold path at FF with negative slack back to its old master, in
# rounds, reading the extraction again after each round. A swap changes no
# wire. The stage writes the swaps that it keeps, one cell and master a
# line, to ROUND_guard_cells.txt, and the final stage gives them to the
# routed round's database before it saves: no database written after
# extract_parasitics is kept, since the extraction re-encodes the routed
# wires (the final stage's note).

source flow/config.tcl

read_corners {ss ff}
set eco_round [env_or ECO_ROUND 7]
load_stage ${eco_round}_routed.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_flow_rc

set block [ord::get_db_block]
set start [clock seconds]

# Swaps from the swap stage: cell, old master, new master
set swapped [dict create]
set handle [open $build_dir/${eco_round}_swap_cells.txt r]
foreach line [split [read $handle] "\n"] {
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 3} {
    error "GUARD: unparsed line in ${eco_round}_swap_cells.txt: $line"
  }
  lassign $line name old new
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $new]
  if {$inst eq "NULL" || $master eq "NULL" || [[$inst getMaster] getName] ne $old} {
    error "GUARD: $name is not a $old in ${eco_round}_routed.odb, or $new is no master"
  }
  $inst swapMaster $master
  dict set swapped $name [list $old $new]
}
close $handle
puts "GUARD swaps applied [dict size $swapped]"

# Every net with two pins or more keeps its wires
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "GUARD: [llength $unrouted] nets without wires: [lrange $unrouted 0 9]"
}

# One extraction, of the routed database with the swaps: the
# extraction re-encodes the wires in memory, so a second one would measure
# other wires than the final stage's. A swap keeps the nets, so the
# parasitics read from the SPEF stay with them; the SPEF is read again
# after each round all the same.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/${eco_round}_guard.spef
proc read_extraction {} {
  global build_dir eco_round
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/${eco_round}_guard.spef
  }
}

proc report_slack {step} {
  puts [format "GUARD %-10s ss setup WNS %8.1f ps  TNS %10.1f ps  ff hold WNS %8.1f ps  TNS %10.1f ps" \
    $step [sta::worst_slack -max -scene ss] [sta::total_negative_slack -max -scene ss] \
    [sta::worst_slack -min -scene ff] [sta::total_negative_slack -min -scene ff]]
}

set reverted 0
for {set round 1} {$round <= 5} {incr round} {
  read_extraction
  report_slack "round $round"
  if {[sta::worst_slack -min -scene ff] >= 0.0} {
    break
  }
  set back 0
  foreach path_end [find_timing_paths -path_delay min -scenes ff -group_path_count 10000 \
                      -endpoint_path_count 1 -slack_max 0.0] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL"} {
        continue
      }
      set name [$inst getName]
      if {[dict exists $swapped $name]} {
        set old [lindex [dict get $swapped $name] 0]
        $inst swapMaster [[ord::get_db] findMaster $old]
        puts "GUARD $name back to $old"
        dict unset swapped $name
        incr back
      }
    }
  }
  puts "GUARD round $round: $back cells back to their old master"
  incr reverted $back
  if {$back == 0} {
    puts "GUARD hold at FF misses and no swapped cell is left on its paths"
    break
  }
}
puts "GUARD cells kept swapped [dict size $swapped], put back $reverted"

set handle [open $build_dir/${eco_round}_guard_cells.txt.tmp w]
dict for {name masters} $swapped {
  puts $handle "$name [lindex $masters 1]"
}
close $handle
file rename -force $build_dir/${eco_round}_guard_cells.txt.tmp $build_dir/${eco_round}_guard_cells.txt
puts "GUARD stage [expr {[clock seconds] - $start}] s"
