# ------------------------------------------------------------------------------
# func.sdc
# Functional mode constraints, times in ps
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk  -period 1250  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode holds scan shift off and the reset synchronizers in the path
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM macros have a typical view only, so they get twice the cell derate
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 5  [all_outputs]
set_load 10 [get_ports {apb_prdata* apb_pready apb_pslverr irq scan_out*}]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival pclk]

# Context input and result output
set context_inputs  [get_ports {ctx_in_valid ctx_in_data* ctx_in_profile* ctx_in_last res_out_ready}]
set context_outputs [get_ports {ctx_in_ready res_out_valid res_out_data* res_out_last res_out_error}]
set_input_delay  {*}$core_outside -max 450 $context_inputs
set_input_delay  {*}$core_outside -min 0   $context_inputs
set_output_delay {*}$core_outside -max 450 $context_outputs
set_output_delay {*}$core_outside -min 0   $context_outputs

# Request and reply channels
set channel_inputs  [get_ports {req*_credit rpl*_valid rpl*_data* rpl*_mask* rpl*_hit rpl*_tag*}]
set channel_outputs [get_ports {req*_valid req*_data* req*_tag* rpl*_ready}]
set_input_delay  {*}$core_outside -max 650 $channel_inputs
set_input_delay  {*}$core_outside -min 0   $channel_inputs
set_output_delay {*}$core_outside -max 650 $channel_outputs
set_output_delay {*}$core_outside -min 0   $channel_outputs

# APB and interrupt
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay  {*}$apb_outside -max 4000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# Scan ports, idle in this mode, keep the core port budget so that their
# short paths to the chain ends stay timed. Chain 47 is in the APB domain.
set scan_core_inputs  {}
set scan_core_outputs {}
for {set chain 0} {$chain < 47} {incr chain} {
  lappend scan_core_inputs  [get_ports "scan_in\[$chain\]"]
  lappend scan_core_outputs [get_ports "scan_out\[$chain\]"]
}
set scan_apb_inputs   [get_ports {scan_in[47]}]
set scan_apb_outputs  [get_ports {scan_out[47]}]
set_input_delay  {*}$core_outside -max 450 $scan_core_inputs
set_input_delay  {*}$core_outside -min 0   $scan_core_inputs
set_output_delay {*}$core_outside -max 450 $scan_core_outputs
set_output_delay {*}$core_outside -min 0   $scan_core_outputs
set_input_delay  {*}$apb_outside  -max 450 $scan_apb_inputs
set_input_delay  {*}$apb_outside  -min 0   $scan_apb_inputs
set_output_delay {*}$apb_outside  -max 450 $scan_apb_outputs
set_output_delay {*}$apb_outside  -min 0   $scan_apb_outputs

# The case analysis above holds scan_en here. The flow lifts it, and these
# delays then time the scan enable tree for both clocks' chains, as in shift.
set_input_delay  {*}$core_outside -max 450 [get_ports scan_en]
set_input_delay  {*}$core_outside -min 0   [get_ports scan_en]
set_input_delay  {*}$apb_outside  -max 450 -add_delay [get_ports scan_en]
set_input_delay  {*}$apb_outside  -min 0   -add_delay [get_ports scan_en]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# rst_n and presetn are asynchronous to both clocks. Assertion reaches the
# reset synchronizers' clear pins, whose recovery is bounded to one core period
# from the pin. Removal is not timed because release is resynchronized.
set reset_ports [get_ports {rst_n presetn}]
set_max_delay 1250 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ------------------------------------------------------------------------------
# Crossings between clk and pclk
# ------------------------------------------------------------------------------

# APB requests reach the core through a four-phase handshake. The request level
# enters a two-flop synchronizer, and the address and write data are held
# stable while it is pending, so the core samples them two cycles later at the
# earliest. The bound of one core period keeps their skew below that margin.
# Hold has no meaning between the asynchronous clocks.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The acknowledge level and the interrupt enter two-flop synchronizers in the
# APB domain, and the read data is held while the acknowledge is high. The same
# bound of one core period applies, and hold again has no meaning.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
