# ------------------------------------------------------------------------------
# eco_common.tcl
# Procedures of an ECO edit stage on a routed database
# ------------------------------------------------------------------------------
#
# Sourced by flow/eco_size.tcl. flow/eco.tcl and flow/eco_swap.tcl hold their
# own copies of footprint, net_signatures and the locked legalization, which
# they keep until their rounds are built again, so that the databases built
# from them stay up to date.

# The extracted parasitics of the source database, read for each corner
proc read_extraction {spef} {
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

proc report_slack {tag step} {
  puts [format "%s %-14s ss setup WNS %8.1f ps  TNS %10.1f ps  ff hold WNS %8.1f ps  TNS %10.1f ps" \
    $tag $step [sta::worst_slack -max -scene ss] [sta::total_negative_slack -max -scene ss] \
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

# The footprint of every placed cell, before the edits
proc placed_footprints {} {
  set footprints [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set footprints [$inst getName] [footprint [$inst getMaster]]
    }
  }
  return $footprints
}

# Legalization in which only new and resized cells move: every cell that
# keeps its footprint is locked (flow/eco.tcl gives the reasons). Where a
# new or resized cell finds no free site among the locked ones, every cell
# is let move. The placement is then checked without padding, as the final
# check sees it.
proc legalize_changed {tag footprints} {
  set block [ord::get_db_block]
  set locked {}
  dict for {name master} $footprints {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[footprint [$inst getMaster]] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "$tag cells locked [llength $locked], free [expr {[dict size $footprints] - [llength $locked]}] resized or removed"
  set legalized [expr {![catch {detailed_placement} message]}]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {!$legalized} {
    puts "$tag legalization with locked cells failed ($message), retried with every cell free"
    detailed_placement
  }
  clear_cell_padding
  check_placement -verbose
}

# A net whose pins changed or moved keeps no old wire, so that the router
# builds it afresh from the new guides; then the incremental global route
# ends and writes those guides.
proc reroute_changed {tag before congestion_report} {
  set block [ord::get_db_block]
  set changed 0
  dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
  puts "$tag nets changed $changed"
  global_route -end_incremental -congestion_report_file $congestion_report
}
