# ------------------------------------------------------------------------------
# eco.tcl
# Timing ECO round on the routed database
# ------------------------------------------------------------------------------

source flow/config.tcl

read_corners {ss ff}
# ECO_ROUND numbers the round's stages (7 for the first round on 6_final, 8
# for a second on the first round's 7_final)
set eco_round [env_or ECO_ROUND 7]
load_stage [env_or ECO_SOURCE 6_final.odb]
set_cell_padding
set ::clock_tree_built 1
read_sdc $func_sdc
set_flow_rc
set_flow_layers
set_dont_use $dont_use_cells

# Extracted parasitics of the routed database, read for each corner
set spef [env_or ECO_SPEF $build_dir/6_final.spef]
proc read_extraction {} {
  global spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}
read_extraction

proc report_slack {step} {
  puts [format "ECO %-14s ss setup WNS %8.1f ps  TNS %10.1f ps  ff hold WNS %8.1f ps  TNS %10.1f ps" \
    $step [sta::worst_slack -max -scene ss] [sta::total_negative_slack -max -scene ss] \
    [sta::worst_slack -min -scene ff] [sta::total_negative_slack -min -scene ff]]
}

# A master's footprint: its name without the threshold-voltage suffix. The
# kit's three Vt flavours of a cell share outline and pin shapes, so a Vt
# swap leaves placement and wiring valid.
proc footprint {master} {
  return [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {}]
}

# Each net's pins, by instance, pin, place and footprint
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]:[footprint [$inst getMaster]]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set block [ord::get_db_block]
set start [clock seconds]
report_slack routed

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

remove_fillers
set before [net_signatures]

# Incremental global routing watches the database from here, so that every
# net that the repairs add or change gets new guides.
global_route -start_incremental
set masters [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters [$inst getName] [footprint [$inst getMaster]]
  }
}

# The changed nets are routed once, after legalization. Setup repair reads
# the extracted parasitics as they stand, runs first, with clock
# reconvergence pessimism removal off, as after the tree, and only swaps
# threshold voltage: a swap keeps every pin and wire, so the extracted
# parasitics stay true and nothing is routed again. With every move allowed,
# the round at f5261ef resized 120 cells and routed 2,686 nets again; its
# estimate read -44.0 ps, but extraction read -213.6 ps, because the rerouted
# nets came out longer and more resistive (the worst path's 37-pin net went
# from 6.8 to 9.4 kohm and from 33.6 to 44.7 fF).
if {[env_or SETUP_REPAIR 1]} {
  set sta_crpr_enabled 0
  repair_timing -setup -verbose -repair_tns 100 -max_iterations 500 \
    -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering
  set sta_crpr_enabled 1
}
report_slack setup

# The extraction is then read again over a placement estimate, so that the
# resizer has a parasitics source for the nets that the repairs add or
# change: with the extraction alone (EST-0027) a new buffer's nets count no
# wire at all until they are routed, and the round of the pass at bcdf456
# repaired the 102 nets that it saw while sign-off then counted 248 slew
# misses at SS. Every net that the SPEF holds keeps its extracted values. The
# estimate is made here, after the fillers are removed and the incremental
# route is started, because an estimate made before those edits leaves nets
# marked invalid and the repair stops with EST-0104; and after the setup
# repair, so that its swaps are judged on the extraction alone and the nets
# of swapped cells are not estimated again from placement.
estimate_parasitics -placement
read_extraction
report_slack estimate

set hold_margin [env_or HOLD_MARGIN 5]
# Slew is repaired without a margin. On the extraction of the pass at
# bcdf456 (720 slew-violating pins at SS) a margin of 30% left 105 pins
# where none left 168, counted before the changed nets were routed again;
# but on the pass at 1070004 that margin made 1,033 buffers on 861 nets
# where none made 95 on 103, and its router stalled at 42,498 violations
# after eight iterations (runs/route_sixth.rst, section 4).
repair_design -slew_margin [env_or ECO_SLEW_MARGIN 0]

# repair_design judges each net on its own wire estimate, which for a long
# net is lighter than the extraction: on the pass at 503a323 it repaired 123
# nets and left 19 whose extracted wires of 52 to 143 um gave 146 pins over
# the slew limit at SS in sign-off, up to 0.475 ns on a 120 um net behind a
# BUFx3 (runs/route_eighth.rst, section 6). Every load pin that the timer
# still reports over the limit on the extraction therefore gets a buffer of
# its own net, halfway between the driver and those loads.
proc slew_violators {} {
  global report_dir
  set report $report_dir/eco_slew_violators.txt
  report_check_types -max_slew -violators > $report
  set handle [open $report r]
  set text [read $handle]
  close $handle
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    } elseif {$line eq "" || $line eq "max slew" || [string match "Pin *Limit *Slew *Slack" $line] ||
              [regexp {^-+$} $line]} {
      continue
    } else {
      error "ECO: unparsed line in the slew report: $line"
    }
  }
  return [lsort -unique $pins]
}

set slew_buffer [env_or ECO_SLEW_BUFFER BUFx4f_ASAP7_75t_L]
set wire_buffers 0
set skipped {}
set loads_by_net [dict create]
set net_objects [dict create]
foreach name [slew_violators] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
    lappend skipped $name
    continue
  }
  set net [get_nets -of_objects $pin]
  dict set net_objects [get_full_name $net] $net
  dict lappend loads_by_net [get_full_name $net] $pin
}
set dbu [$block getDbUnitsPerMicron]
dict for {net_name loads} $loads_by_net {
  set net [dict get $net_objects $net_name]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    lappend skipped $net_name
    continue
  }
  lassign [[sta::sta_to_db_pin $drivers] getAvgXY] ok dx dy
  set lx 0.0
  set ly 0.0
  foreach load $loads {
    lassign [[sta::sta_to_db_pin $load] getAvgXY] ok x y
    set lx [expr {$lx + $x / double([llength $loads])}]
    set ly [expr {$ly + $y / double([llength $loads])}]
  }
  set x [expr {($dx + $lx) / 2.0 / $dbu}]
  set y [expr {($dy + $ly) / 2.0 / $dbu}]
  insert_buffer -buffer_cell [lindex [get_lib_cells */$slew_buffer] 0] -net $net -load_pins $loads \
    -location [list $x $y] -buffer_name eco_wire_buf_$wire_buffers -net_name eco_wire_net_$wire_buffers
  incr wire_buffers
}
puts "ECO long-wire buffers $wire_buffers on [dict size $loads_by_net] nets, skipped [llength $skipped]: [lrange $skipped 0 9]"
report_slack long_wires

# Long new nets. The nets that this round makes have no extraction, and the
# steps above judge them on the placement estimate alone: on the pass at
# 503a323 repair_design made wire28125, a BUFx16f at x 92 um driving loads
# at x 168 and 207 um, which the estimate read under the limit and the
# routed round's extraction read at 0.738 ns on _116437_/A2, the worst of
# its 53 slew pins (runs/route_eighth.rst, section 8). The nets over the
# limit in sign-off at d3b14fc were 52 to 143 um long (section 6). So every
# cell that this round adds, whose output net has a load more than
# ECO_NEW_NET_SPAN um (50 by default, Manhattan distance) from it, gets a
# buffer halfway between it and those loads, which the buffer then drives;
# the buffer's own net is judged again, for at most three passes.
set new_net_span [expr {[env_or ECO_NEW_NET_SPAN 50] * $dbu}]
set span_buffers 0
set span_skipped {}
set span_done [dict create]
for {set pass 1} {$pass <= 3} {incr pass} {
  set inserted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] || [dict exists $span_done $name] || [[$inst getMaster] isBlock]} {
      continue
    }
    dict set span_done $name 1
    set out [$inst getFirstOutput]
    if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "SIGNAL" ||
        [llength [[$out getNet] getBTerms]]} {
      continue
    }
    set driver [get_pins -quiet $name/[[$out getMTerm] getName]]
    if {[llength $driver] != 1} {
      lappend span_skipped $name
      continue
    }
    lassign [$out getAvgXY] ok dx dy
    set far {}
    set fx 0.0
    set fy 0.0
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] ok x y
      if {abs($x - $dx) + abs($y - $dy) > $new_net_span} {
        lappend far $load
        set fx [expr {$fx + $x}]
        set fy [expr {$fy + $y}]
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    set x [expr {($dx + $fx / [llength $far]) / 2.0}]
    set y [expr {($dy + $fy / [llength $far]) / 2.0}]
    if {abs($x - $dx) + abs($y - $dy) < $new_net_span / 4.0} {
      lappend span_skipped $name
      continue
    }
    insert_buffer -buffer_cell [lindex [get_lib_cells */$slew_buffer] 0] \
      -net [get_nets -of_objects $driver] -load_pins $far \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name eco_span_buf_$span_buffers -net_name eco_span_net_$span_buffers
    incr span_buffers
    incr inserted
  }
  puts "ECO new nets over [expr {$new_net_span / $dbu}] um, pass $pass: $inserted buffers"
  if {$inserted == 0} {
    break
  }
}
puts "ECO span buffers $span_buffers, new cells skipped (far loads on both sides, or no timer pin) [llength $span_skipped]: [lrange $span_skipped 0 9]"
report_slack new_net_span

# Clock pins. Sign-off holds every register clock pin to 60 ps of slew at
# the typical corner, which the flow does not read. At SS the same pins
# read about a tenth more (68.7 against 62.1 ps on the pin below), so the
# flow holds them to 64 ps there, about 58 ps at TT, to leave room for the
# difference between the flow's extraction and sign-off's. On the
# pass at 503a323 sign-off found one register, u_egress.read_bank[0][4],
# over the limit (62.1 ps at TT, 68.7 ps at SS), hung straight on a trunk
# net (clknet_4_8__leaf_net25272_regs, ten leaf buffers) 45 um from its
# driver (runs/route_eighth.rst, section 6). A register clock pin over
# ECO_CLOCK_SLEW at SS moves to the nearest leaf net of its own tree, whose
# buffer then clocks it as it clocks that tree's other registers; the nets
# on both sides change pins and are routed again. Macro clock pins, and
# pins on nets that the tree builder did not make (such as a clock gate's
# output), are left as they are. The limit is set on the whole design, since the timer of
# this OpenROAD ignores it with -clock_path (the pin above read 68.7 ps and
# was not reported), and only register clock pins are taken from the
# report. It is set in this session alone, before the hold repair, so that
# the hold repair sees the moved pins' new clock arrival (a probe that moved
# the pin above after it left -17.5 ps of hold at FF), and then set back to
# the 320 ps that every library of the kit gives as its limit, so that the
# hold repair works under the libraries' limits alone.
set_max_transition [env_or ECO_CLOCK_SLEW 64] [current_design]
set clock_moves 0
set clock_left {}
foreach name [slew_violators] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    if {[llength [get_ports -quiet $name]] == 1} {
      continue
    }
    error "ECO: clock slew report names $name, which is neither one pin nor a port"
  }
  if {![get_property $pin is_register_clock]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend clock_left $name
    continue
  }
  if {![regexp {(net\d+\w*)$} [$net getName] -> tree]} {
    lappend clock_left $name
    continue
  }
  lassign [$iterm getAvgXY] ok px py
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match "clkbuf_leaf_*_$tree" [$inst getName]]} {
      continue
    }
    set out [$inst getFirstOutput]
    if {$out eq "NULL" || [$out getNet] eq "NULL" || [$out getNet] eq $net} {
      continue
    }
    lassign [$out getAvgXY] ok ox oy
    set distance [expr {abs($ox - $px) + abs($oy - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [$out getNet]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "ECO clock pin $name over the limit, and its tree $tree has no leaf net to take it"
    continue
  }
  $iterm disconnect
  $iterm connect $best
  incr clock_moves
  puts [format "ECO clock pin %s moved from %s to %s, %.1f um from its buffer" \
    $name [$net getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
puts "ECO clock pins moved $clock_moves, left [llength $clock_left] on macros or on nets that the tree builder did not make: [lrange $clock_left 0 4]"
set_max_transition 320 [current_design]
report_slack clock_pins

set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells


# Only new and resized cells move in legalization: every cell that keeps its
# master is locked. A resized cell must stay free, since a larger master
# overlaps its neighbours where it stands; the first trial locked resized
# cells too and left 34 overlaps, which the router could not clear and the
# final placement check found after two hours of routing. Where a new cell
# finds no free site among the locked ones (DPL-0036), its neighbours are let
# move too.
#
# With ECO_SPREAD_MARGIN set (in um), cells round the markers that the main
# route left also stay free, with one more site of padding a side, and
# their nets are routed again with the others. Clock drivers stay where they
# are, so that the tree keeps its arrivals. After ten iterations the main
# route of the pass at 503a323 had all of its 242 markers in one crowded box
# south of bank 1 (runs/route_eighth.rst, sections 1 and 4). The spreading
# is off by default: on that pass, with a margin of 3 um, it freed 1,758
# cells round the 55 markers left at the cap, 3,075 nets lost their wires,
# and the router counted 55,355, 13,049 and 55,328 violations after its
# first three iterations (section 4), against 24,536, 4,757 and 3,508 for
# the round without it on the sixth pass (841 nets).
set spread_um [env_or ECO_SPREAD_MARGIN ""]
set spread_margin [expr {$spread_um eq "" ? -1 : round($spread_um * [$block getDbUnitsPerMicron])}]
set spread_sites  [expr {$cell_pad_sites + 1}]
set markers {}
set marker_report $report_dir/drt_violations.rpt
set text ""
if {$spread_margin >= 0 && [file exists $marker_report]} {
  set handle [open $marker_report r]
  set text [read $handle]
  close $handle
}
foreach line [split $text "\n"] {
  if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x1 y1 x2 y2]} {
    lappend markers [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * [$block getDbUnitsPerMicron])}}]
  } elseif {[string match "violation type*" $line] || [string trim $line] eq "" || [string match "*srcs:*" $line]} {
    continue
  } else {
    error "ECO: unparsed line in the main route's violation report: $line"
  }
}

set spread [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
    continue
  }
  set drives_clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set drives_clock 1
    }
  }
  if {$drives_clock} {
    continue
  }
  set box [$inst getBBox]
  foreach marker $markers {
    lassign $marker x1 y1 x2 y2
    if {[$box xMax] >= $x1 - $spread_margin && [$box xMin] <= $x2 + $spread_margin &&
        [$box yMax] >= $y1 - $spread_margin && [$box yMin] <= $y2 + $spread_margin} {
      dict set spread [$inst getName] 1
      dpl::set_padding_inst $inst $spread_sites $spread_sites
      break
    }
  }
}
puts "ECO main-route markers [llength $markers], cells spread round them [dict size $spread]"

set locked {}
dict for {name master} $masters {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED" || [dict exists $spread $name]} {
    continue
  }
  if {[footprint [$inst getMaster]] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO cells locked [llength $locked], free [expr {[dict size $masters] - [llength $locked]}] resized, removed or spread"
set legalized [expr {![catch {detailed_placement} message]}]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {!$legalized} {
  puts "ECO legalization with locked cells failed ($message), retried with every cell free"
  detailed_placement
}

# The placement is checked before routing, without padding, as the final
# check sees it, so that an overlap stops the stage before the router runs.
clear_cell_padding
dict for {name unused} $spread {
  dpl::set_padding_inst [$block findInst $name] 0 0
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Route the changed nets
# ------------------------------------------------------------------------------

# A net whose pins changed or moved keeps no old wire, so that the router
# builds it afresh from the new guides.
set after [net_signatures]
set changed 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "ECO nets changed $changed"

global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# The router runs in a stage of its own (flow/eco_route.tcl), in a new
# session on the database saved here with the new guides.
puts "ECO stage [expr {[clock seconds] - $start}] s"

save_stage ${eco_round}_eco_edit.odb
