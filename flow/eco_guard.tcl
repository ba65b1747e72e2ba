# ------------------------------------------------------------------------------
# eco_guard.tcl
# Hold guard for the Vt swaps after routing, on a new extraction
# ------------------------------------------------------------------------------
#
# The swap stage (flow/eco_swap.tcl) keeps cells on hold paths near a miss
# from its repair, but judges nothing after it: its session estimates the
# swapped cells' nets again, and on the pass at 503a323 it read hold +4.5 ps
# at FF where the final stage's new extraction of the same wires read
# -14.1 ps (runs/route_eighth.rst, section 8). This stage reads the swapped
# database in a session without a repair, extracts it as the final stage
# does, and puts every swapped cell that lies on a hold path at FF with
# negative slack back to its old master, in rounds, reading the extraction
# again after each round. A swap changes no wire. The stage writes the
# cells that it puts back, with their masters, to 7_guard_cells.txt, and
# the final stage
# applies them to 7_swap.odb before it saves: a database written after
# extract_parasitics is not saved anywhere in the flow, since the
# extraction re-encodes the routed wires (the final stage's note).

source flow/config.tcl

read_corners {ss ff}
set eco_round [env_or ECO_ROUND 7]
load_stage ${eco_round}_swap.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_flow_rc

set block [ord::get_db_block]
set start [clock seconds]

# Swapped cells, from the swap stage: cell, old master, new master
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
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $new} {
    error "GUARD: $name is not a $new in ${eco_round}_swap.odb"
  }
  dict set swapped $name $old
}
close $handle
puts "GUARD swapped cells read [dict size $swapped]"

# One extraction, of the swapped database as 7_swap.odb holds it: the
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
set put_back {}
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
        $inst swapMaster [[ord::get_db] findMaster [dict get $swapped $name]]
        puts "GUARD $name back to [dict get $swapped $name]"
        lappend put_back "$name [dict get $swapped $name]"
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
foreach line $put_back {
  puts $handle $line
}
close $handle
file rename -force $build_dir/${eco_round}_guard_cells.txt.tmp $build_dir/${eco_round}_guard_cells.txt
puts "GUARD stage [expr {[clock seconds] - $start}] s"
