# ------------------------------------------------------------------------------
# config.tcl
# Kit paths, libraries and layers for every stage
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Run settings
# ------------------------------------------------------------------------------

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design        ferrara_lks
set build_dir     [env_or BUILD_DIR build/flow]
set report_dir    $build_dir/reports
set num_threads   [env_or NUM_THREADS 4]
file mkdir $report_dir

set_thread_count $num_threads

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

set platform_dir  [env_or PLATFORM_DIR [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set lib_dir       $platform_dir/lib/NLDM
set lef_dir       $platform_dir/lef

set tech_lef      $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $lef_dir/fakeregfile_128x64.lef \
  $lef_dir/fakeram_256x64.lef]

set site          asap7sc7p5t
set row_height    0.270
set site_width    0.054
set supply_volts  0.63

# ------------------------------------------------------------------------------
# Liberty by corner
# ------------------------------------------------------------------------------

# Corner name and the kit's process tag
set vt_tags {RVT LVT SLVT}
set corner_process {ss SS ff FF tt TT}

# The macros have a single typical view, read at every corner and derated in
# the SDC.
set macro_libs [list \
  $lib_dir/fakeregfile_128x64.lib \
  $lib_dir/fakeram_256x64.lib]

proc corner_libs {corner} {
  global lib_dir vt_tags corner_process
  set process [dict get $corner_process $corner]
  set libs {}
  foreach vt $vt_tags {
    lappend libs \
      $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  return $libs
}

# Setup at ss with max RC, hold at ff with min RC; tt only for power. The
# kit has one RC set, so both corners share it.
proc read_corners {corners} {
  global macro_libs build_dir
  suppress_message STA 1212

  # The kit's FF RVT SIMPLE file is a later release whose XOR and half-adder
  # arcs differ from the other corners; STA-1111 lists each difference.
  suppress_message STA 1111

  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }

    # The macros' one typical view serves every corner. STA keeps a library
    # name once, so each corner reads a copy renamed after the corner.
    foreach lib $macro_libs {
      set handle [open $lib r]
      set text [read $handle]
      close $handle
      set copy $build_dir/lib/[file rootname [file tail $lib]]_$corner.lib
      file mkdir [file dirname $copy]
      set handle [open $copy w]
      puts -nonewline $handle [regsub {library\s*\(\s*([A-Za-z0-9_]+)\s*\)} $text "library(\\1_$corner)"]
      close $handle
      read_liberty -corner $corner $copy
    }
  }
}

# The clock tree clocks the macro clock pins 40 to 60 ps ahead of the
# registers that drive them, which gives the macro inputs their 50 ps of hold.
# Until the tree exists the ideal clock carries that offset, so placement
# does not repair those paths with buffers that the tree makes unnecessary.
set macro_clock_advance 50

proc set_macro_clock_advance {} {
  global macro_clock_advance bank_master profile_master
  set pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter \
    "ref_name == $bank_master || ref_name == $profile_master"] -filter "is_clock"]
  if {[llength $pins] == 0} {
    error "no macro clock pins found"
  }
  set_clock_latency -[expr {$macro_clock_advance}] $pins
  puts "Macro clock pins [llength $pins] at -$macro_clock_advance ps ideal latency"
}

proc read_physical {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set tap_cell      TAPCELL_ASAP7_75t_R
set tie_hi_cell   TIEHIx1_ASAP7_75t_R
set tie_lo_cell   TIELOx1_ASAP7_75t_R
set scan_flop     SDFHx1_ASAP7_75t_R

# Fractional drives crowd M1 pins; DFFHQx4 has no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set bank_master     fakeregfile_128x64
set profile_master  fakeram_256x64
set macro_halo      2.0

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set signal_layers      M2-M7
set clock_layers       M4-M7
set top_signal_layer   M7
set pin_layers_vertical   {M3 M5}

# Extraction-rule resistance for the supply layers above M7, which the kit's
# technology LEF leaves at zero (the drop analysis refuses a zero layer).
set supply_layer_rc {M8 8.4e-3 M9 8.9e-3}

proc set_flow_rc {} {
  global platform_dir supply_layer_rc
  source $platform_dir/setRC.tcl
  foreach {layer resistance} $supply_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
  }
}

proc set_flow_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers 0.25
}

# ------------------------------------------------------------------------------
# Design inputs
# ------------------------------------------------------------------------------

set netlist       [env_or NETLIST $build_dir/1_synth.v]
set func_sdc      [env_or FUNC_SDC constraints/func.sdc]

proc load_stage {odb} {
  global build_dir
  read_db $build_dir/$odb
}

# Every stage that legalizes keeps one placement site free on each side of
# every cell. Without it the router's first iteration left 50,904 violations
# on M2, most of them end-of-line keep-outs and shorts between abutting
# cells' pins (runs/pin_density_trial.rst). The padding lives in the session,
# not in the database, so each stage sets it after loading; fillers are
# placed without it.
set cell_pad_sites [env_or CELL_PAD_SITES 1]
proc set_cell_padding {} {
  global cell_pad_sites
  set_placement_padding -global -left $cell_pad_sites -right $cell_pad_sites
}
proc clear_cell_padding {} {
  set_placement_padding -global -left 0 -right 0
}

# A whole global route, as the global-route stage makes it and as the repair
# stage makes it again after legalization. Layer assignment weighs each
# layer's resistance, so that long nets, the clock tree's among them, leave
# M2 and M3 for the upper layers. On an earlier pass's tree this took setup
# at global route from -474 to -445 ps and the clock skew from 193 to 142 ps,
# with the same overflow. FastRoute spends two to three minutes on each extra
# congestion iteration, so the route stops after 15 and leaves any overflow
# to the detailed router.
proc route_global {congestion_report} {
  file delete -force $congestion_report
  global_route -congestion_iterations 15 -congestion_report_file $congestion_report -verbose \
    -allow_congestion -resistance_aware
}

# Cells that a stage added (repair buffers, hold buffers, ties) get their
# supplies from the grid's connection rules before the database is written
proc save_stage {odb} {
  global build_dir
  if {[llength [[ord::get_db_block] getGlobalConnects]]} {
    global_connect
  }
  write_db $build_dir/$odb
  puts "Wrote $build_dir/$odb"
}
