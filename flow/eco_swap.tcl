# ------------------------------------------------------------------------------
# eco_swap.tcl
# Threshold-voltage swaps on the ECO round's routed database
# ------------------------------------------------------------------------------
#
# The ECO round's setup repair swaps Vt on the main route's extraction, but
# its slew and hold buffers are routed afterwards, and their new wires can
# make other paths the worst. On the pass at 503a323 the round's swaps
# reached -16.0 ps before its buffers were routed, and the extraction of the
# round's routed database read -66.4 ps: the slew buffer that repair_design
# put on the net of input res_out_ready lay 40 um from the port, and the
# path from that port to u_egress.reserved[3] became the worst
# (runs/route_eighth.rst, sections 6 and 8). This stage reads the routed
# round (7_routed) with its own extraction and swaps Vt only. A swap keeps the
# cell's outline, pins and wires, so nothing is routed again and the
# extraction stays true; the final stage extracts again all the same.
#
# A faster Vt can shorten a hold path. Before the repair, every cell other
# than a register on a hold path at FF within ECO_SWAP_HOLD_KEEP ps of
# missing (20 by default) is kept from the repair (dont_touch), judged on
# the routed round's extraction. Hold after the swaps is then judged in a
# stage of its own (flow/eco_guard.tcl) on a new extraction, from the list
# of swapped cells that this stage writes: on the pass at 503a323 this
# session read hold +4.5 ps at FF after the swaps, on the routed round's
# extraction read again, while the final stage's new extraction of the
# same wires read -14.1 ps (setup +4.8 against +15.8 ps), on the port path
# from res_out_ready through the swapped buffer wire28244
# (runs/route_eighth.rst, section 8). The session's timing after the
# repair is therefore reported here but not used to judge hold.
#
# The stage saves no database, only its list of swaps, which the guard
# stage applies to the routed round's database. The incremental global
# route that the repair needs takes up the detailed wires of the swapped
# cells' nets when it ends: on the pass at 3fb8bcc the database that this
# stage saved had 552 nets without wires (none in 7_routed), the final
# stage's extraction timed them without wire, and sign-off's LVS found 654
# open nets in the second round's database (runs/route_ninth.rst). That
# is also why the pass at 503a323 read hold -14.1 ps on its final
# extraction where this session read +4.5 ps.

source flow/config.tcl

read_corners {ss ff}
set eco_round [env_or ECO_ROUND 7]
load_stage ${eco_round}_routed.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_flow_rc
set_flow_layers
set_dont_use $dont_use_cells
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/${eco_round}_routed.spef
}

proc report_slack {step} {
  puts [format "SWAP %-14s ss setup WNS %8.1f ps  TNS %10.1f ps  ff hold WNS %8.1f ps  TNS %10.1f ps" \
    $step [sta::worst_slack -max -scene ss] [sta::total_negative_slack -max -scene ss] \
    [sta::worst_slack -min -scene ff] [sta::total_negative_slack -min -scene ff]]
}

set block [ord::get_db_block]
set start [clock seconds]
report_slack routed

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Cells on hold paths at FF that are near a miss are kept from the repair.
# Registers stay free: their clock-to-output is the first thing a setup
# repair swaps, and the guard stage still judges them.
set hold_keep [env_or ECO_SWAP_HOLD_KEEP 20]
set kept [dict create]
foreach path_end [find_timing_paths -path_delay min -scenes ff -group_path_count 200000 \
                    -endpoint_path_count 1 -slack_max $hold_keep] {
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [dict exists $kept [$inst getName]]} {
      continue
    }
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    dict set kept [$inst getName] 1
  }
}
foreach name [dict keys $kept] {
  set_dont_touch [get_cells $name]
}
puts "SWAP cells kept from the repair on hold paths within $hold_keep ps at FF: [dict size $kept]"

# Every swap marks the cell's nets for the global router, which must be
# watching (without it the swap stops the session in the router's callback).
# The guides that it makes again are not used: no wire is routed again.
global_route -start_incremental

# The second round repairs to a margin of 20 ps. The SDC references each
# port budget to the register nearest the mean clock arrival, over every
# corner loaded: this session loads SS and FF and sign-off one corner at a
# time, so they pick different registers. On the pass at 3fb8bcc the
# flow's reference for the core ports lay 16.5 ps ahead of sign-off's at
# SS, and input rpl3_data[34] read +1.8 ps here and -14.7 ps in sign-off
# (runs/route_ninth.rst).
set setup_margin [env_or ECO_SWAP_SETUP_MARGIN [expr {$eco_round == 7 ? 0 : 20}]]

# As in the ECO round: clock reconvergence pessimism removal off, as after
# the tree, and Vt swaps only
set sta_crpr_enabled 0
repair_timing -setup -verbose -repair_tns 100 -max_iterations 500 -setup_margin $setup_margin \
  -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering
set sta_crpr_enabled 1
foreach name [dict keys $kept] {
  unset_dont_touch [get_cells $name]
}

# The repair can still size a cell up (on the pass at 503a323 it took one
# buffer from BUFx4f to BUFx6f with the sequence limited to Vt swaps), and a
# new outline would overlap its neighbours and leave its pins unrouted. A
# cell whose master changed more than its Vt suffix goes back to its old
# master.
proc footprint {name} {
  return [regsub {_ASAP7_75t_[A-Z]+$} $name {}]
}
set resized 0
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    continue
  }
  set old [dict get $masters [$inst getName]]
  if {[footprint $old] ne [footprint [[$inst getMaster] getName]]} {
    puts "SWAP [$inst getName] resized from $old to [[$inst getMaster] getName], put back"
    $inst swapMaster [[ord::get_db] findMaster $old]
    incr resized
  }
}
puts "SWAP cells resized and put back $resized"

# A kept cell that the repair swapped all the same goes back to its old
# master, and is counted, so that the log shows whether dont_touch held
set kept_back 0
set swapped [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "SWAP: cell $name appeared in a Vt-swap repair"
  }
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    if {[dict exists $kept $name]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $masters $name]]
      incr kept_back
      continue
    }
    dict set swapped $name [dict get $masters $name]
  }
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "SWAP: the Vt-swap repair removed cells"
}
puts "SWAP kept cells that the repair swapped, put back $kept_back"
puts "SWAP cells swapped [dict size $swapped]"

# The session's own timing after the repair, which estimates the swapped
# cells' nets again (see above); the guard stage judges hold
report_slack swapped

# The list of swapped cells for the guard stage: cell, old master, new master
global_route -end_incremental
set handle [open $build_dir/${eco_round}_swap_cells.txt.tmp w]
dict for {name old} $swapped {
  puts $handle "$name $old [[[$block findInst $name] getMaster] getName]"
}
close $handle
file rename -force $build_dir/${eco_round}_swap_cells.txt.tmp $build_dir/${eco_round}_swap_cells.txt
puts "SWAP stage [expr {[clock seconds] - $start}] s"
