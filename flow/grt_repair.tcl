# ------------------------------------------------------------------------------
# grt_repair.tcl
# Repair on global-route parasitics
# ------------------------------------------------------------------------------

source flow/config.tcl
source flow/utilization.tcl

read_corners {ss ff}
load_stage 5_1_grt.odb
set_cell_padding
set ::clock_tree_built 1
read_sdc $func_sdc

# As in the earlier stages, scan_en and test_mode switch in the flow
unset_case_analysis [get_ports {scan_en test_mode}]
set_flow_rc
set_flow_layers
# The same reserve as global route (flow/grt.tcl)
set_global_routing_layer_adjustment M2-M4 0.15
set_global_routing_layer_adjustment M5-M7 0.05
set_dont_use $dont_use_cells

proc report_slack {step} {
  estimate_parasitics -global_routing
  puts [format "GRT_REPAIR %-14s ss setup WNS %8.1f ps  TNS %10.1f ps  ff hold WNS %8.1f ps  TNS %10.1f ps" \
    $step [sta::worst_slack -max -scene ss] [sta::total_negative_slack -max -scene ss] \
    [sta::worst_slack -min -scene ff] [sta::total_negative_slack -min -scene ff]]
}

set start [clock seconds]
report_slack routed

# ------------------------------------------------------------------------------
# Slew, capacitance and setup
# ------------------------------------------------------------------------------

# The repairs work on the parasitics of the global route as it stands; the
# moved and new cells are routed once, with every other net, after
# legalization.
# Rerouting after every move printed no progress in 17 minutes.
repair_design
report_slack repair_design

# Clock reconvergence pessimism removal is off for the setup loop only, as
# after the tree
set sta_crpr_enabled 0
repair_timing -setup -verbose -repair_tns 100 -max_iterations 500
set sta_crpr_enabled 1
report_slack repair_setup

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------

set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin [env_or HOLD_MARGIN 5]
set_dont_use $hold_cells

# ------------------------------------------------------------------------------
# Legalization and a whole new global route
# ------------------------------------------------------------------------------

# The release pass at 6ebaf2c legalized and then routed only the moved and
# new nets incrementally: setup went from +12.1 ps after repair to -48.3 ps
# (TNS -10.4 ns). A whole route of a copy of that database, legalized again
# with one site of padding a side, read -3.1 ps (runs/pin_density_trial.rst;
# the shares of padding and of the whole route are not measured), so the
# stage routes every net again, as the global-route stage does, for about 16
# to 20 minutes more.
detailed_placement
route_global $report_dir/grt_repair_congestion.rpt
global_connect
check_placement -verbose
report_slack legalized
puts "GRT_REPAIR stage [expr {[clock seconds] - $start}] s"

report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $report_dir/grt_repair_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded \
  > $report_dir/grt_repair_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/grt_repair_drv.txt
report_utilization grt_repair

save_stage 5_2_grt_repair.odb
