# ------------------------------------------------------------------------------
# eco_size.tcl
# Setup ECO by clock-gate Vt and gate sizing on a routed database
# ------------------------------------------------------------------------------
#
# The edit stage of the third ECO round (ECO_ROUND 9, on the second round's
# 8_final). The second round leaves setup misses that Vt swaps cannot mend:
# on the tenth pass 8_final missed by 15.7 ps at SS on five clock gate
# enables, from g_rpl[1].u_reply.head_tag[4] through 21 cells that were all
# SLVT already, with 72.5 ps of wire behind place21906 (BUFx3, 40.7 fF) and
# a chain of four BUFx4f/BUFx6f to the gates (runs/route_tenth.rst). This
# stage therefore
#   1. swaps each clock gate whose enable misses setup to its SLVT flavour,
#      which keeps outline, pins and wires (ICGx3's setup at SS falls from
#      54.5 to 48.2 ps on that path); the gate's later cells see its output
#      a few ps earlier, so hold is judged again below;
#   2. sizes gates up on the paths that miss setup by less than the margin,
#      on the extraction with the changed nets estimated from placement;
#   3. reports the slew, capacitance and hold that the sizing leaves;
#   4. legalizes with every cell that kept its footprint locked, takes the
#      wires of each net whose pins changed or moved, and ends the
#      incremental global route, so that flow/eco_route.tcl routes only
#      those nets.
# Buffering is left out: a new buffer's nets have no extraction until they
# are routed, and the round at f5261ef, which allowed every move, read
# -44.0 ps on its estimate and -213.6 ps once routed (flow/eco.tcl).

source flow/config.tcl
source flow/eco_common.tcl

read_corners {ss ff}
set eco_round [env_or ECO_ROUND 9]
load_stage [env_or ECO_SOURCE 8_final.odb]
set_cell_padding
set ::clock_tree_built 1
read_sdc $func_sdc
set_flow_rc
set_flow_layers
set_dont_use $dont_use_cells

set spef [env_or ECO_SPEF $build_dir/8_final.spef]
read_extraction $spef

set block [ord::get_db_block]
set start [clock seconds]
report_slack ECO routed

remove_fillers
set before [net_signatures]
set footprints [placed_footprints]

# Incremental global routing watches the database from here, so that every
# net that the edits change gets new guides.
global_route -start_incremental

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# Clock gating checks that miss setup at SS, judged as sign-off judges them
# (clock reconvergence pessimism removed)
set gates 0
foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 10000 \
                    -endpoint_path_count 1 -slack_max 0] {
  set inst [sta::sta_to_db_inst [[$path_end pin] instance]]
  if {$inst eq "NULL"} {
    continue
  }
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set slvt [[ord::get_db] findMaster "[footprint $master]_ASAP7_75t_SL"]
  if {$slvt eq "NULL" || $slvt eq $master} {
    continue
  }
  puts [format "ECO clock gate %s from %s to %s, enable slack %.1f ps" \
    [$inst getName] [$master getName] [$slvt getName] [sta::time_sta_ui [$path_end slack]]]
  $inst swapMaster $slvt
  incr gates
}
puts "ECO clock gates swapped to SLVT $gates"
report_slack ECO gates

# ------------------------------------------------------------------------------
# Sizing
# ------------------------------------------------------------------------------

# A placement estimate under the extraction gives the nets that the sizing
# changes a parasitics source; every net that the SPEF holds keeps its
# extracted values until a repair changes it (flow/eco.tcl).
estimate_parasitics -placement
read_extraction $spef
report_slack ECO estimate

# Gate sizing only, to a margin of 20 ps, the second round's swap margin,
# with clock reconvergence pessimism removed as sign-off removes it. The
# first two rounds repair with it off, which adds up to the pessimism of
# each path's common clock branch (16.2 ps on the worst path of 8_final) to
# the margin: on the tenth pass's 8_final, trials with the clock gates
# swapped resized 207 cells with it off at a margin of 20 ps (+22.9 ps on
# the estimate), 103 at 5 ps (+23.8 ps) and, with it on, 33 at 10 ps
# (+10.1 ps). Registers and clock gates stay as they are (dont_use).
set size_margin [env_or ECO_SIZE_MARGIN 20]
repair_timing -setup -verbose -repair_tns 100 -max_iterations 1000 -setup_margin $size_margin \
  -sequence sizeup -skip_pin_swap -skip_gate_cloning -skip_buffering
report_slack ECO sized

set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $footprints $name] && [dict get $footprints $name] ne [footprint [$inst getMaster]]} {
    incr resized
  }
}
puts "ECO cells resized $resized"

# ------------------------------------------------------------------------------
# Slew and hold
# ------------------------------------------------------------------------------

# No buffer is added here. On the tenth pass repair_design stopped after the
# sizing with RSZ-0074 (a buffering tree built from the global routes found
# 1 of the 3 pins of net17819), since a resized cell's pins no longer meet
# its nets' routes. The slew, capacitance and hold that the sizing leaves
# are reported here; on the routed round's extraction the guard stage
# judges hold again, the final stage reports slew and capacitance, and
# sign-off judges all three.
set violators $report_dir/eco_size_electrical.txt
report_check_types -max_slew -max_capacitance -violators > $violators
set handle [open $violators r]
set text [read $handle]
close $handle
puts "ECO slew and capacitance violators after sizing: [regexp -all -line {VIOLATED} $text] lines ($violators)"
report_slack ECO hold

# ------------------------------------------------------------------------------
# Legalize and hand over the changed nets
# ------------------------------------------------------------------------------

legalize_changed ECO $footprints
reroute_changed ECO $before $report_dir/eco_congestion.rpt

puts "ECO stage [expr {[clock seconds] - $start}] s"
save_stage ${eco_round}_eco_edit.odb
