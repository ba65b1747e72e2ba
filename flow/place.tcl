# ------------------------------------------------------------------------------
# place.tcl
# Timing-driven global placement
# ------------------------------------------------------------------------------

source flow/config.tcl
source flow/utilization.tcl

read_corners {ss ff}
load_stage 2_4_scan.odb
read_sdc $func_sdc
set_macro_clock_advance

# The functional SDC holds scan_en and test_mode by case analysis. The flow
# lets them switch, so that the scan enable net gets its buffer tree and the
# shift paths get hold repair; sign-off holds them in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]
set_flow_rc
set_flow_layers
set_dont_use $dont_use_cells

report_utilization scan

# An unclocked register, an unconstrained endpoint or a loop stops the flow.
# Scan inputs are left out, since they are endpoints only once the chains are
# stitched after this stage.
check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks \
  > $report_dir/check_setup.txt
set handle [open $report_dir/check_setup.txt r]
set problems {}
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match */SI $line] \
      || [string match "Warning: There are * unconstrained endpoints." $line]} {
    continue
  }
  lappend problems $line
}
close $handle
if {[llength $problems]} {
  error "constraint check: [join [lrange $problems 0 9] {, }]"
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Synthesis buffers are taken out so that the placer and the resizer choose
# their own; every switching port then gets a buffer of its own.
remove_buffers
buffer_ports -inputs -outputs

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

set density [env_or PLACE_DENSITY 0.60]

# Cells of the halves that global placement puts into two different channels
# of the context block are joined by nets across the columns between them.
# M6 is the only horizontal layer over the macros, so global route takes many
# of these nets round the column ends, at two to three times the length that
# the placement estimate gives. Each column's channel therefore gets a soft
# blockage whose density leaves global placement room only for the cells on
# the macros' signal pins and the registers behind them, with a quarter to
# spare. The blockages are removed after global placement, and legalization
# ignores soft blockages in any case.
set channel_margin 1.25

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set registers [dict create]
foreach cell [all_registers -cells -edge_triggered] {
  dict set registers [sta::sta_to_db_inst $cell] 1
}

set bank_cells [get_cells -hierarchical -filter "ref_name == $bank_master"]
set macro_clock_pins [dict create]
foreach pin [get_pins -of_objects $bank_cells -filter "is_clock"] {
  dict set macro_clock_pins [sta::sta_to_db_pin $pin] 1
}

# Cells on the signal pins of a column's macros, and the registers on the
# other pins of those cells
proc channel_cells {macros} {
  global registers macro_clock_pins
  set cells [dict create]
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $macro_clock_pins $iterm]} {
        continue
      }
      foreach near [$net getITerms] {
        set inst [$near getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        dict set cells $inst 1
        if {[dict exists $registers $inst]} {
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || $other_net eq $net || [$other_net getSigType] ne "SIGNAL"} {
            continue
          }
          foreach far [$other_net getITerms] {
            if {[dict exists $registers [$far getInst]]} {
              dict set cells [$far getInst] 1
            }
          }
        }
      }
    }
  }
  return [dict keys $cells]
}

# A column is the two channels of one x range, between bank macros
set columns [dict create]
foreach region [floorplan_regions] {
  lassign $region name rect
  lassign $rect x1 y1 x2 y2
  set macros {}
  foreach cell $bank_cells {
    set inst [sta::sta_to_db_inst $cell]
    lassign [lmap value [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]] {expr {$value / double($dbu)}}] left right
    if {[string match channel_* $name] && (abs($right - $x1) < 0.01 || abs($left - $x2) < 0.01)} {
      lappend macros $inst
    }
  }
  if {[llength $macros] == 0} {
    continue
  }
  set key [format %.3f $x1]
  if {[dict exists $columns $key]} {
    lassign [dict get $columns $key] known_rect known_macros
    set rect [list $x1 [expr {min($y1, [lindex $known_rect 1])}] $x2 [expr {max($y2, [lindex $known_rect 3])}]]
    set macros [lsort -unique [concat $known_macros $macros]]
  }
  dict set columns $key [list $rect $macros]
}

set channel_blockages {}
dict for {key column} $columns {
  lassign $column rect macros
  lassign $rect x1 y1 x2 y2
  set x1 [expr {$x1 + $macro_halo}]
  set x2 [expr {$x2 - $macro_halo}]
  set cells [channel_cells $macros]
  set cell_area 0.0
  foreach inst $cells {
    set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
  }
  set channel_area [expr {($x2 - $x1) * ($y2 - $y1)}]
  set max_density [expr {min(100, int(ceil(100.0 * $channel_margin * $cell_area / ($density * $channel_area))))}]
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
  $blockage setMaxDensity $max_density
  lappend channel_blockages $blockage
  puts [format "PLACE channel %7.2f %7.2f %7.2f %7.2f  %4d cells %7.1f um2 of %7.1f um2  max density %3d%%" \
    $x1 $y1 $x2 $y2 [llength $cells] $cell_area $channel_area $max_density]
}

set start [clock seconds]
global_placement -timing_driven -routability_driven -density $density
puts "PLACE global placement [expr {[clock seconds] - $start}] s"

foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}

estimate_parasitics -placement
report_utilization gplace

puts [format "PLACE gplace ss setup WNS %.1f ps  TNS %.1f ps" \
  [sta::worst_slack -max -scene ss] [sta::total_negative_slack -max -scene ss]]

save_stage 3_1_gplace.odb
