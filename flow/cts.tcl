# ------------------------------------------------------------------------------
# cts.tcl
# Clock tree with a placed root and early macro clocks
# ------------------------------------------------------------------------------

source flow/config.tcl
source flow/utilization.tcl

read_corners {ss ff}
load_stage 3_3_place.odb
set_cell_padding
read_sdc $func_sdc

# The functional SDC holds scan_en and test_mode by case analysis. The flow
# lets them switch, so that the scan enable net gets its buffer tree and the
# shift paths get hold repair; sign-off holds them in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]
set_flow_rc
set_flow_layers
set_dont_use $dont_use_cells

# The kit estimates clock wires at 51 ohm/um; the tree is routed on M5,
# which has 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set start [clock seconds]

proc to_um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc to_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# ------------------------------------------------------------------------------
# Clock cells
# ------------------------------------------------------------------------------

# One Vt for the whole tree, the flops' own
set clock_buffers    {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_root_buffer BUFx16f_ASAP7_75t_L
set root_buffer      BUFx24_ASAP7_75t_L
set macro_buffer     BUFx8_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder would give the 36 macro clock pins a tree of their own,
# balanced to the registers. They are taken off now and driven after the
# tree from a net that reaches them ahead of the registers that feed them.
set macro_cells [get_cells -hierarchical -filter \
  "ref_name == $bank_master || ref_name == $profile_master"]
set macro_clock_pins [get_pins -of_objects $macro_cells -filter "is_clock"]
foreach pin $macro_clock_pins {
  [sta::sta_to_db_pin $pin] disconnect
}
puts "CTS macro clock pins taken off the tree: [llength $macro_clock_pins]"

# ------------------------------------------------------------------------------
# Clock root
# ------------------------------------------------------------------------------

# clk enters at mid-width on the north edge. A buffer beside the pin drives
# the trunk down to the root, which sits on the die centre line below the
# context block, where the rows are not cut by macros.
set die       [$block getDieArea]
set centre_x  [to_um [expr {([$die xMin] + [$die xMax]) / 2}]]
set bank_ymin 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    set bank_ymin [expr {min($bank_ymin, [to_um [[$inst getBBox] yMin]])}]
  }
}
set root_clearance 4.0
set root_y    [expr {$bank_ymin - $macro_halo - $root_clearance}]
set clk_pin   [[$block findBTerm clk] getBBox]
set port_x    [to_um [$clk_pin xMin]]
set port_y    [expr {[to_um [[$block getCoreArea] yMax]] - 2 * $row_height}]

proc insert_driver {cell net x y name} {
  global block
  insert_buffer -buffer_cell $cell -net $net -location [list $x $y] -buffer_name $name
  foreach inst [$block getInsts] {
    if {[string match ${name}* [$inst getName]]} {
      return $inst
    }
  }
  error "buffer $name was not inserted"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

set port_buffer [insert_driver $root_buffer clk $port_x $port_y clk_port_buffer]
set trunk_net   [output_net $port_buffer]
set root        [insert_driver $root_buffer [$trunk_net getName] $centre_x $root_y clk_root_buffer]
puts [format "CTS root %s at %.2f %.2f, port buffer at %.2f %.2f" \
  [$root getName] $centre_x $root_y $port_x $port_y]

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# A gate's clock pin leads its registers by the gate's delay and by the tree
# below it, and the enable's gating check pays for that lead. A gate with many
# registers is therefore split into copies with the same inputs, one for each
# group of nearby registers, so that every copy drives its group directly.
set gate_group_size     [env_or GATE_GROUP_SIZE 24]
set gate_group_diameter 30.0

# Halve a list of {iterm x y} across its wider side until each part is small
proc split_groups {sinks} {
  global gate_group_size gate_group_diameter
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $gate_group_size && $width + $height <= $gate_group_diameter} {
    return [list $sinks]
  }
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 $half-1]] [split_groups [lrange $sorted $half end]]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set gate_copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm [to_um $x] [to_um $y]]
    }
  }
  set index 0
  foreach group [split_groups $sinks] {
    if {$index == 0} {
      set driver $gate
    } else {
      set driver [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
      foreach pin {CLK ENA SE} {
        [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
      $net setSigType CLOCK
      [$driver findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr gate_copies
    }
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    $driver setLocation [to_dbu $x] [to_dbu $y]
    $driver setPlacementStatus PLACED
    incr index
  }
}
puts "CTS clock gates [llength $gates], copies added $gate_copies"

# Synthesis leaves every clock gate an RVT ICGx1. Each takes the flops' Vt
# and a drive set by its fanout.
set gate_sizes {8 ICGx2_ASAP7_75t_L 16 ICGx3_ASAP7_75t_L 1000000 ICGx5_ASAP7_75t_L}
set resized_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set fanout [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
  foreach {limit size} $gate_sizes {
    if {$fanout <= $limit} {
      break
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $size]
  incr resized_gates
}
detailed_placement
puts "CTS clock gates resized: $resized_gates"

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# Every gate drives its group directly, so no tree is built below the gates.
# The names are passed as one string, since a Tcl list would wrap each name
# that holds an escaped bracket in braces and the tree builder would not find it.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set_cts_config -skip_nets [join $gated_nets " "]
puts "CTS gated nets left without a tree: [llength $gated_nets]"

# Non-default rules on the root nets stop repair_timing after the tree with
# ODB-0445, so the tree is built on default rules.
#
# Leaves hold at most 16 registers within 20 um. In the first routed pass a
# leaf of 20 registers 42 um across had 121 ps of wire delay and 400 ps of
# slew at its far register once routed.
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $tree_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 20 \
  -balance_levels \
  -repair_clock_nets \
  -obstruction_aware \
  -apply_ndr none

puts "CTS tree [expr {[clock seconds] - $start}] s"
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Macro clocks
# ------------------------------------------------------------------------------

# Clock arrival in ps at a pin, midway between early and late, per corner
proc arrival {pin corner} {
  # Arrivals are searched only once slack is asked for
  sta::worst_slack -max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ------------------------------------------------------------------------------
# Register branch delay
# ------------------------------------------------------------------------------

# The tree builder takes the gates' clock pins for macros and delays the
# branch of the ungated registers with a chain of delay buffers below the root
# to match the gated branches. With every gate driving its registers directly
# it overestimates those branches, and the ungated registers came 75 ps after
# the gated ones. The chain is shortened by as many buffers as the difference
# of the two groups' mean arrivals at the slow corner amounts to.
proc register_groups {} {
  set gated {}
  set ungated {}
  set index 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [incr index] % 5} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getMaster]
      }
    }
    set time [arrival [sta::find_pin "[$inst getName]/CLK"] ss]
    if {$time eq ""} {
      continue
    }
    if {$driver ne "" && [string match ICG* [$driver getName]]} {
      lappend gated $time
    } else {
      lappend ungated $time
    }
  }
  return [list [mean $gated] [mean $ungated]]
}

set chain {}
set net [output_net $root]
while {1} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match delaybuf_* [[$iterm getInst] getName]]} {
      set next [$iterm getInst]
    }
  }
  if {$next eq ""} {
    break
  }
  lappend chain $next
  set net [output_net $next]
}

lassign [register_groups] gated_mean ungated_mean
set chain_delay 0.0
if {[llength $chain]} {
  set first_in [sta::find_pin "[[lindex $chain 0] getName]/A"]
  set last_out [sta::find_pin "[[lindex $chain end] getName]/Y"]
  set chain_delay [expr {[arrival $last_out ss] - [arrival $first_in ss]}]
}
set removed_delay 0
if {[llength $chain] && $ungated_mean > $gated_mean} {
  set step [expr {$chain_delay / [llength $chain]}]
  set removed_delay [expr {min([llength $chain], int(round(($ungated_mean - $gated_mean) / $step)))}]
}
if {$removed_delay > 0} {
  set keep [expr {[llength $chain] - $removed_delay}]
  set end_net [output_net [lindex $chain end]]
  set feed_net [expr {$keep ? [output_net [lindex $chain $keep-1]] : [output_net $root]}]
  foreach iterm [$end_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $feed_net
    }
  }
  foreach buffer [lrange $chain $keep end] {
    set net [output_net $buffer]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  estimate_parasitics -placement
}
lassign [register_groups] gated_after ungated_after
puts [format "CTS delay chain %d buffers, %.1f ps, %d removed; mean arrival at ss gated %.1f ungated %.1f ps before, %.1f %.1f ps after" \
  [llength $chain] $chain_delay $removed_delay $gated_mean $ungated_mean $gated_after $ungated_after]

# Buffered nets of the ungated tree: each net with its driver pin and place
proc tree_nets {root_net} {
  set found {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    # The tree builder's dummy loads drive nothing
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      lappend found [list $net $pin [to_um $x] [to_um $y]]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend pending [output_net [$iterm getInst]]
      }
    }
  }
  return $found
}

# The macro clock pins lead the mean clock arrival of the registers that
# drive the macro inputs by this much at the fast corner, where their 50 ps
# of hold binds. The lead at the slow corner comes out about twice as long.
set macro_corner     ff
set macro_advance    [env_or MACRO_CLOCK_ADVANCE 45]
set macro_tolerance  6
set candidate_radius 60.0
set candidates {}
foreach candidate [tree_nets [output_net $root]] {
  lassign $candidate net pin x y
  lappend candidates [list $net [arrival $pin $macro_corner] $x $y]
}
puts "CTS ungated tree nets: [llength $candidates]"

# Tree net whose arrival plus the macro buffer's delay comes nearest the target
proc nearest_net {target delay x y} {
  global candidates candidate_radius
  set best ""
  set best_cost 1e9
  foreach candidate $candidates {
    lassign $candidate net time cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$time eq "" || $distance > $candidate_radius} {
      continue
    }
    set cost [expr {abs($time + $delay - $target) + 0.1 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $time]
    }
  }
  if {$best eq ""} {
    error "no tree net within $candidate_radius um of $x $y"
  }
  return $best
}

# One buffer for each macro, on the channel side of its clock pins
set macros {}
set macro_index 0
foreach cell $macro_cells {
  set inst [sta::sta_to_db_inst $cell]
  set clock_pins [get_pins -of_objects $cell -filter "is_clock"]
  set inputs [get_pins -of_objects $cell -filter "direction == input && !is_clock"]
  set sources [get_fanin -to $inputs -startpoints_only -only_cells -flat]
  set register_clocks [get_pins -quiet -of_objects $sources -filter "is_clock"]
  set register_times {}
  foreach pin $register_clocks {
    set time [arrival $pin $macro_corner]
    if {$time ne ""} {
      lappend register_times $time
    }
  }
  if {[llength $register_times] == 0} {
    error "macro [$inst getName]: no clocked register drives its inputs"
  }

  set box  [$inst getBBox]
  set pbox [[sta::sta_to_db_pin [lindex $clock_pins 0]] getBBox]
  set pin_x [to_um [expr {([$pbox xMin] + [$pbox xMax]) / 2}]]
  set pin_y [to_um [expr {([$pbox yMin] + [$pbox yMax]) / 2}]]
  if {$pin_x - [to_um [$box xMin]] < [to_um [$box xMax]] - $pin_x} {
    set buffer_x [expr {[to_um [$box xMin]] - $macro_halo - 1.0}]
  } else {
    set buffer_x [expr {[to_um [$box xMax]] + $macro_halo + 1.0}]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_buffer] clkbuf_macro_$macro_index]
  set net    [odb::dbNet_create $block clk_macro_$macro_index]
  $net setSigType CLOCK
  $buffer setLocation [to_dbu $buffer_x] [to_dbu $pin_y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  foreach pin $clock_pins {
    [sta::sta_to_db_pin $pin] connect $net
  }
  dict set macros $macro_index [dict create cell $cell inst $inst buffer $buffer \
    clock_pin [lindex $clock_pins 0] registers $register_clocks x $buffer_x y $pin_y \
    target [expr {[mean $register_times] - $macro_advance}] delay 10.0 tree ""]
  incr macro_index
}

# Hang each buffer on its tree net; later passes use the buffer delay
# measured on the earlier one.
for {set pass 0} {$pass < 4} {incr pass} {
  set moved 0
  dict for {index macro} $macros {
    dict with macro {
      lassign [nearest_net $target $delay $x $y] chosen chosen_time
      if {$chosen eq $tree} {
        continue
      }
      set input [$buffer findITerm A]
      if {$tree ne ""} {
        $input disconnect
      }
      $input connect $chosen
    }
    dict set macros $index tree $chosen
    dict set macros $index tree_time $chosen_time
    incr moved
  }
  if {$moved == 0} {
    break
  }
  estimate_parasitics -placement
  set missed 0
  dict for {index macro} $macros {
    set reached [arrival [dict get $macro clock_pin] $macro_corner]
    dict set macros $index delay [expr {$reached - [dict get $macro tree_time]}]
    if {abs($reached - [dict get $macro target]) > $macro_tolerance} {
      incr missed
    }
  }
  puts "CTS macro clock pass $pass: $moved moved, $missed off target by over $macro_tolerance ps"
  if {$missed == 0} {
    break
  }
}

detailed_placement
global_connect
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set handle [open $report_dir/cts_macros.txt w]
puts $handle [format "%-44s %-10s %9s %9s %9s %9s  %s" \
  macro pins "regs ss" "lead ss" "regs ff" "lead ff" "tree net"]
dict for {index macro} $macros {
  dict with macro {}
  set line [format "%-44s %-10s" [$inst getName] \
    [join [lmap pin [get_pins -of_objects $cell -filter "is_clock"] {get_property $pin lib_pin_name}] ,]]
  foreach corner {ss ff} {
    set times {}
    foreach pin $registers {
      set time [arrival $pin $corner]
      if {$time ne ""} {
        lappend times $time
      }
    }
    set mean_time [mean $times]
    append line [format " %9.1f %9.1f" $mean_time [expr {$mean_time - [arrival $clock_pin $corner]}]]
  }
  puts $handle "$line  [$tree getName]"
  puts "CTS macro $line"
}
close $handle

# Insertion delay and skew over every register clock pin
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set handle [open $report_dir/cts_latency.txt w]
foreach clock [dict keys $latencies] {
  foreach corner {ss ff} {
    set times {}
    dict for {pin corners} [dict get $latencies $clock] {
      if {[dict exists $corners $corner]} {
        lappend times [sta::time_sta_ui [dict get $corners $corner]]
      }
    }
    set times [lsort -real $times]
    set line [format "CTS %-5s %-3s registers %6d  insertion min %6.1f mean %6.1f max %6.1f ps  skew %6.1f ps" \
      $clock $corner [llength $times] [lindex $times 0] [mean $times] [lindex $times end] \
      [expr {[lindex $times end] - [lindex $times 0]}]]
    puts $line
    puts $handle $line
  }
}
close $handle

report_cts -out_file $report_dir/cts.txt
report_clock_skew > $report_dir/cts_skew.txt
report_utilization cts

puts [format "CTS ss setup WNS %.1f ps  TNS %.1f ps  ff hold WNS %.1f ps  (before repair)" \
  [sta::worst_slack -max -scene ss] [sta::total_negative_slack -max -scene ss] \
  [sta::worst_slack -min -scene ff]]
puts "CTS stage [expr {[clock seconds] - $start}] s"

save_stage 4_1_cts.odb
