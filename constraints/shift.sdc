# ------------------------------------------------------------------------------
# shift.sdc
# Scan shift mode constraints, times in ps
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Test mode takes the reset synchronizers out of the path. scan_en is left
# free, so that the switch between shift and capture is timed below.
set_case_analysis 1 [get_ports test_mode]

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

# Scan ports, chains 0 to 46 on clk and chain 47 on pclk
set scan_core_inputs  {}
set scan_core_outputs {}
for {set chain 0} {$chain < 47} {incr chain} {
  lappend scan_core_inputs  [get_ports "scan_in\[$chain\]"]
  lappend scan_core_outputs [get_ports "scan_out\[$chain\]"]
}
set scan_apb_inputs   [get_ports {scan_in[47]}]
set scan_apb_outputs  [get_ports {scan_out[47]}]
set_input_delay  {*}$core_outside -max 4000 $scan_core_inputs
set_input_delay  {*}$core_outside -min 0    $scan_core_inputs
set_output_delay {*}$core_outside -max 4000 $scan_core_outputs
set_output_delay {*}$core_outside -min 0    $scan_core_outputs
set_input_delay  {*}$apb_outside  -max 4000 $scan_apb_inputs
set_input_delay  {*}$apb_outside  -min 0    $scan_apb_inputs
set_output_delay {*}$apb_outside  -max 4000 $scan_apb_outputs
set_output_delay {*}$apb_outside  -min 0    $scan_apb_outputs

# Scan enable, timed against both clocks' chains with the core port budget
set_input_delay  {*}$core_outside -max 450 [get_ports scan_en]
set_input_delay  {*}$core_outside -min 0   [get_ports scan_en]
set_input_delay  {*}$apb_outside  -max 450 -add_delay [get_ports scan_en]
set_input_delay  {*}$apb_outside  -min 0   -add_delay [get_ports scan_en]

# Each delay above stands for the tester's timing against one test clock.
# Against the other clock's registers scan_en keeps one shift period, in
# place of the crossing bounds below, because the tester switches it only
# between a shift and a capture, a whole period ahead of either clock's edge.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk]  -through [get_ports scan_en] -to [get_clocks pclk]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# rst_n and presetn are asynchronous to both clocks. With the reset
# synchronizers bypassed they also reach the reset registers directly, and
# every path keeps the functional bound of one core period from the pin. Hold
# is not timed because release is resynchronized in the functional mode.
set reset_ports [get_ports {rst_n presetn}]
set_max_delay 1250 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ------------------------------------------------------------------------------
# Crossings between clk and pclk
# ------------------------------------------------------------------------------

# Chains never cross between the clocks, so only the handshake, acknowledge,
# read data and interrupt paths of the functional mode cross here. They keep
# the functional bound of one core period, and hold has no meaning between
# the asynchronous clocks.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The same bound in the other direction, for the same reason
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
