# ------------------------------------------------------------------------------
# final.tcl
# Final database, netlist, DEF, GDS and routed timing
# ------------------------------------------------------------------------------

source flow/config.tcl

read_corners {ss ff}
load_stage [env_or FINAL_SOURCE 5_4_fill.odb]
set final [env_or FINAL_NAME 6_final]

set start [clock seconds]

# ------------------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------------------

# FINAL_MASTERS names a file of cells and the masters that they take
# before the database is saved (one "cell master" a line): the ECO round's
# hold guard lists there the Vt swaps that it takes back. A master change
# keeps outline, pins and wires.
set masters_file [env_or FINAL_MASTERS ""]
if {$masters_file ne ""} {
  set handle [open $masters_file r]
  set changed 0
  foreach line [split [read $handle] "\n"] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 2} {
      error "FINAL: unparsed line in $masters_file: $line"
    }
    lassign $line name master_name
    set inst [[ord::get_db_block] findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "FINAL: $masters_file names $name $master_name, not in the database"
    }
    $inst swapMaster $master
    incr changed
  }
  close $handle
  puts "FINAL cells given the masters of $masters_file: $changed"
}

# Written ahead of extraction, which drops the router's patches
save_stage $final.odb
write_def $build_dir/$final.def
write_verilog $build_dir/$final.v

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# The platform's layer map lives in its KLayout technology file. The copy
# names every LEF by absolute path, because KLayout resolves relative LEF
# paths from the DEF's folder and drops the vias, with only a warning, when
# it finds none.
set flow_home  [env_or FLOW_HOME /opt/orfs/flow]
set klayout_technology $platform_dir/KLayout/asap7.lyt
set handle [open $klayout_technology r]
set technology [read $handle]
close $handle
set lef_entries ""
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology
set technology_copy $build_dir/klayout.lyt
set handle [open $technology_copy w]
puts -nonewline $handle $technology
close $handle

set cell_gds [list \
  $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]

# The SRAM macros have abstracts only and stay empty cells in the GDS
set ::env(GDS_ALLOW_EMPTY) {fake.*}
set python [env_or PYTHON_EXE python3]
set stream_script [format {
import sys
sys.path.insert(0, "%s")
import pya
import def2stream
sys.exit(def2stream.merge_gds(pya, "%s", "", "%s", "%s", "%s", "", "%s", "fake.*"))
} $flow_home/util [file normalize $technology_copy] [file normalize $build_dir/$final.def] \
  $design [join [lmap gds $cell_gds {file normalize $gds}] " "] \
  [file normalize $build_dir/$final.gds]]
exec $python -c $stream_script >@ stdout 2>@ stderr
puts "FINAL GDS $build_dir/$final.gds"

# ------------------------------------------------------------------------------
# Routed timing
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $func_sdc
set_flow_rc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/$final.spef
}

puts [format "FINAL ss setup WNS %.1f ps  TNS %.1f ps  ff hold WNS %.1f ps  TNS %.1f ps" \
  [sta::worst_slack -max -scene ss] [sta::total_negative_slack -max -scene ss] \
  [sta::worst_slack -min -scene ff] [sta::total_negative_slack -min -scene ff]]
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $report_dir/${final}_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded \
  > $report_dir/${final}_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${final}_drv.txt
puts "FINAL stage [expr {[clock seconds] - $start}] s"
