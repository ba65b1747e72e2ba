# ------------------------------------------------------------------------------
# detail_place.tcl
# Electrical repair, legal placement, timing repair
# ------------------------------------------------------------------------------

source flow/config.tcl
source flow/utilization.tcl

read_corners {ss ff}
load_stage 3_2_stitch.odb
set_cell_padding
read_sdc $func_sdc
set_macro_clock_advance

# The functional SDC holds scan_en and test_mode by case analysis. The flow
# lets them switch, so that the scan enable net gets its buffer tree and the
# shift paths get hold repair; sign-off holds them in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]
set_flow_rc
set_flow_layers
set_dont_use $dont_use_cells

proc report_slack {step} {
  global report_dir
  estimate_parasitics -placement
  set setup [sta::worst_slack -max -scene ss]
  set tns   [sta::total_negative_slack -max -scene ss]
  set hold  [sta::worst_slack -min -scene ff]
  puts [format "PLACE %-14s ss setup WNS %8.1f ps  TNS %10.1f ps  ff hold WNS %8.1f ps" \
    $step $setup $tns $hold]
}

set start [clock seconds]
report_slack stitched

# ------------------------------------------------------------------------------
# Slew, capacitance and fanout
# ------------------------------------------------------------------------------

repair_design
report_slack repair_design

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
report_slack legal

# ------------------------------------------------------------------------------
# Timing repair, slow and fast corners together
# ------------------------------------------------------------------------------

# Hold is repaired to a margin because the clock tree and the extracted
# parasitics move it later, and the block's hold at the top comes out a few
# picoseconds worse than alone.
set hold_margin [env_or HOLD_MARGIN 10]
repair_timing -setup -repair_tns 100
detailed_placement
report_slack repair_setup

repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
report_slack repair_hold

check_placement -verbose
puts "PLACE repair and legalization [expr {[clock seconds] - $start}] s"

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $report_dir/place_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded \
  > $report_dir/place_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.txt
report_utilization place

save_stage 3_3_place.odb
