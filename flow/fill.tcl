# ------------------------------------------------------------------------------
# fill.tcl
# Filler cells in every row gap
# ------------------------------------------------------------------------------

source flow/config.tcl

load_stage 5_3_route.odb

# Plain fillers only: decap cells placed after routing can break spacing to
# the wires already routed over them. Each Vt's implant needs its own.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
check_placement -verbose
global_connect

set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    incr fillers
  }
}
puts "FILL filler cells $fillers"

save_stage 5_4_fill.odb
