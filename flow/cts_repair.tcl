# ------------------------------------------------------------------------------
# cts_repair.tcl
# Timing repair on the built clock tree
# ------------------------------------------------------------------------------

source flow/config.tcl
source flow/utilization.tcl

read_corners {ss ff}
load_stage 4_2_scan_order.odb
set_cell_padding

# The port budgets count from the registers' mean clock arrival, which the
# SDC measures on the built tree when this is set.
set ::clock_tree_built 1
read_sdc $func_sdc

# The functional SDC holds scan_en and test_mode by case analysis. The flow
# lets them switch, so that the scan enable net gets its buffer tree and the
# shift paths get hold repair; sign-off holds them in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]
set_flow_rc
set_wire_rc -clock -layer M5
set_flow_layers
set_dont_use $dont_use_cells

proc report_slack {step} {
  estimate_parasitics -placement
  puts [format "REPAIR %-14s ss setup WNS %8.1f ps  TNS %10.1f ps  ff hold WNS %8.1f ps  TNS %10.1f ps" \
    $step [sta::worst_slack -max -scene ss] [sta::total_negative_slack -max -scene ss] \
    [sta::worst_slack -min -scene ff] [sta::total_negative_slack -min -scene ff]]
}

proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

set start [clock seconds]
report_slack tree

# ------------------------------------------------------------------------------
# Slew, capacitance and fanout
# ------------------------------------------------------------------------------

repair_design
detailed_placement
report_slack repair_design

# ------------------------------------------------------------------------------
# Timing repair, slow and fast corners together
# ------------------------------------------------------------------------------

# Hold is repaired to a margin of 5 ps because the extracted parasitics move
# it by a few picoseconds. About 6,000 scan hops hold by less than 10 ps on
# the built tree, so a wider margin costs thousands of buffers.
set hold_margin [env_or HOLD_MARGIN 5]

# Setup repair runs with clock reconvergence pessimism removal off. On the
# built tree STA keeps some 60,000 clock infos with it on, and each move then
# takes 4 to 7 s; off, under 1 s. Without it the slack is pessimistic, so
# setup is slightly over-repaired. Hold repair below keeps it on, since hold
# at FF reads 150 ns of TNS without it.
if {[env_or SETUP_REPAIR 1]} {
  set sta_crpr_enabled 0
  repair_timing -setup -verbose -repair_tns 100 -max_iterations 500
  set sta_crpr_enabled 1
  detailed_placement
  report_slack repair_setup
}

# The kit's hold cells (HB*) are barred with the other fractional drives.
# They give several times a buffer's delay for their area, so hold repair
# may use them.
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
unset_dont_use $hold_cells

set before [instance_names]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
report_slack repair_hold

# Hold buffers, and those that feed a macro input directly
set block [ord::get_db_block]
set hold_buffers 0
set macro_hold_buffers 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  incr hold_buffers
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        incr macro_hold_buffers
        break
      }
    }
  }
}
puts "REPAIR hold buffers $hold_buffers, $macro_hold_buffers of them at macro inputs"
set_dont_use $hold_cells

check_placement -verbose
global_connect
puts "REPAIR repair and legalization [expr {[clock seconds] - $start}] s"

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $report_dir/cts_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded \
  > $report_dir/cts_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_drv.txt
report_utilization cts_repair

save_stage 4_3_cts_repair.odb
