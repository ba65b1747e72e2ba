# ------------------------------------------------------------------------------
# eco_repeat.tcl
# Repeaters on the long wires of the paths that miss setup, on a routed database
# ------------------------------------------------------------------------------
#
# The edit stage of the fourth ECO round (ECO_ROUND 10, on the third round's
# 9_final). On the tenth pass the third round's 9_routed still missed by
# 15.3 ps at SS, and 9_final by 6.8 ps after its Vt swaps: the worst path,
# from g_rpl[1].u_reply.head_tag[5] to the enable of
# g_rpl[2].u_reply.u_cg_port.u_icg_copy1, crosses the die three times, and
# three of its wires took 120.0, 154.0 and 103.2 ps on the extraction
# (place24047, a BUFx16f at x 109 um, to _082196_ at x 179 um; place21266,
# a BUFx10 at x 144 um, to _107293_ at x 35 um; place19347, a BUFx12 at x 54
# um, to _124728_ at x 181 um). The third round's sizing had read +19.5 ps
# on placement estimates of those nets, which the routed extraction did not
# bear out (runs/route_tenth.rst). A wire's delay grows with the square of
# its length, so a repeater halfway takes about half of it away.
#
# Every endpoint within ECO_REPEAT_MARGIN ps (20) of missing setup at SS,
# with clock reconvergence pessimism removed as sign-off removes it, is
# traced along its worst path on the extraction. Each wire on it whose delay
# from driver to load exceeds ECO_REPEAT_WIRE ps (30) and whose ends lie
# more than ECO_REPEAT_SPAN um (30) apart gets a repeater (ECO_REPEAT_BUFFER,
# BUFx6f_ASAP7_75t_SL), halfway between the driver and the loads that it
# takes over: the critical loads and every other load of the net that lies
# nearer to them than to the driver. The stage then legalizes with every
# cell that kept its footprint locked, takes the wires of each net whose
# pins changed or moved, and ends the incremental global route, so that
# flow/eco_route.tcl routes only those nets. A load over its slew limit on
# the extraction is a critical load too, and gets a repeater the same way.

source flow/config.tcl
source flow/eco_common.tcl

read_corners {ss ff}
set eco_round [env_or ECO_ROUND 10]
load_stage [env_or ECO_SOURCE 9_final.odb]
set_cell_padding
set ::clock_tree_built 1
read_sdc $func_sdc
set_flow_rc
set_flow_layers
set_dont_use $dont_use_cells

set spef [env_or ECO_SPEF $build_dir/9_final.spef]
read_extraction $spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]
report_slack ECO routed

remove_fillers
set before [net_signatures]
set footprints [placed_footprints]
global_route -start_incremental

# ------------------------------------------------------------------------------
# Long wires on the paths that miss
# ------------------------------------------------------------------------------

set margin    [env_or ECO_REPEAT_MARGIN 20]
set min_wire  [env_or ECO_REPEAT_WIRE 30]
set min_span  [expr {[env_or ECO_REPEAT_SPAN 30] * $dbu}]
set repeater  [lindex [get_lib_cells */[env_or ECO_REPEAT_BUFFER BUFx6f_ASAP7_75t_SL]] 0]
if {$repeater eq ""} {
  error "ECO: no repeater cell [env_or ECO_REPEAT_BUFFER BUFx6f_ASAP7_75t_SL]"
}

proc pin_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  if {!$ok} {
    error "ECO: no location for [get_full_name $pin]"
  }
  return [list $x $y]
}

# The input pins over their slew limit, from the timer's violator report
# (a copy of flow/eco.tcl's, which keeps it until its rounds are built
# again, so that the databases built from it stay up to date)
proc slew_violators {report} {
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

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# {net name {driver pin, critical load pins}}, from every path stage whose
# wire is long in delay and in span
set critical [dict create]
set net_objects [dict create]
set endpoints 0
foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 10000 \
                    -endpoint_path_count 1 -slack_max $margin] {
  incr endpoints
  set points [get_property $path_end points]
  for {set i 1} {$i < [llength $points]} {incr i} {
    set from [get_property [lindex $points [expr {$i - 1}]] pin]
    set to   [get_property [lindex $points $i] pin]
    if {[get_property $from direction] ne "output" || [get_property $to direction] ne "input"} {
      continue
    }
    if {[$from is_top_level_port] || [$to is_top_level_port]} {
      continue
    }
    set wire [expr {[get_property [lindex $points $i] arrival] - [get_property [lindex $points [expr {$i - 1}]] arrival]}]
    if {$wire <= $min_wire || [distance [pin_xy $from] [pin_xy $to]] <= $min_span} {
      continue
    }
    set net [get_nets -of_objects $to]
    set name [get_full_name $net]
    dict set net_objects $name $net
    dict set critical $name driver $from
    dict set critical $name loads [get_full_name $to] $to
    dict set critical $name wire [get_full_name $to] $wire
  }
}
puts "ECO endpoints within $margin ps at SS $endpoints, nets with a long wire on their paths [dict size $critical]"

# Input pins over their slew limit on the extraction are critical loads of
# their nets as well. On the tenth pass the third round's rerouted nets left
# four loads of net22892 (place22892, a BUFx5) at up to 322.1 ps against the
# limit of 320 ps in 9_final, which sign-off's electrical check failed.
set slew_pins 0
foreach name [slew_violators $report_dir/eco_repeat_slew.txt] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
    error "ECO: slew violator $name is not one input pin"
  }
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    error "ECO: the net of slew violator $name has [llength $drivers] driver pins"
  }
  set net_name [get_full_name $net]
  dict set net_objects $net_name $net
  dict set critical $net_name driver $drivers
  dict set critical $net_name loads $name $pin
  dict set critical $net_name wire $name 0.0
  incr slew_pins
}
puts "ECO input pins over their slew limit $slew_pins, nets with a long wire or a slew miss [dict size $critical]"

set repeaters 0
dict for {name entry} $critical {
  set net [dict get $net_objects $name]
  set driver [dict get $entry driver]
  set driver_xy [pin_xy $driver]
  set cx 0.0
  set cy 0.0
  dict for {load_name load} [dict get $entry loads] {
    lassign [pin_xy $load] x y
    set cx [expr {$cx + $x / double([dict size [dict get $entry loads]])}]
    set cy [expr {$cy + $y / double([dict size [dict get $entry loads]])}]
  }
  set centre [list $cx $cy]
  set taken {}
  set loads [get_pins -of_objects $net -filter "direction == input"]
  foreach load $loads {
    set xy [pin_xy $load]
    if {[distance $xy $centre] < [distance $xy $driver_xy]} {
      lappend taken $load
    }
  }
  if {[llength $taken] == 0} {
    continue
  }
  set fx 0.0
  set fy 0.0
  foreach load $taken {
    lassign [pin_xy $load] x y
    set fx [expr {$fx + $x / double([llength $taken])}]
    set fy [expr {$fy + $y / double([llength $taken])}]
  }
  set x [expr {([lindex $driver_xy 0] + $fx) / 2.0 / $dbu}]
  set y [expr {([lindex $driver_xy 1] + $fy) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $repeater -net $net -load_pins $taken -location [list $x $y] \
    -buffer_name eco_repeat_buf_$repeaters -net_name eco_repeat_net_$repeaters
  puts [format "ECO repeater eco_repeat_buf_%d on %s at (%.1f, %.1f) um, from %s to %d of %d loads, longest wire %.1f ps (0 for slew misses alone)" \
    $repeaters $name $x $y [get_full_name $driver] [llength $taken] [llength $loads] \
    [tcl::mathfunc::max {*}[dict values [dict get $entry wire]]]]
  incr repeaters
}
puts "ECO repeaters $repeaters"

# The new nets have no extraction: a placement estimate under the
# extraction times them, while every other net keeps its extracted values.
estimate_parasitics -placement
read_extraction $spef
report_slack ECO repeaters

# ------------------------------------------------------------------------------
# Legalize and hand over the changed nets
# ------------------------------------------------------------------------------

legalize_changed ECO $footprints
reroute_changed ECO $before $report_dir/eco_congestion.rpt

puts "ECO stage [expr {[clock seconds] - $start}] s"
save_stage ${eco_round}_eco_edit.odb
