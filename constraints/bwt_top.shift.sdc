# ----------------------------------------------------------------------------
# bwt_top.shift.sdc: top-level constraints, scan shift mode
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks reg_clk]
set_clock_uncertainty -hold  8  [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros inside the partitions ship one typical view, which is used at
# every corner, so they carry twice the cells' derate when the partitions
# are read as netlists.
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
    set views [get_lib_cells -quiet */$macro]
    if {[llength $views]} {
        set_timing_derate -early 0.90 -cell_delay $views
        set_timing_derate -late  1.10 -cell_delay $views
    }
}

# ============================================================================
# Mode
# ============================================================================

# Shift mode loads the chains and keeps every macro enable off. test_mode is
# static for a whole test session, so it is held at 1 here and its own paths
# are timed in no mode. scan_en is free: its fall at the end of shift and its
# rise after capture are timed against the shift clock with the tester's
# budget, and so is the capture cycle that lies between them.
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Crossings
# ============================================================================

# Register port handshake
# The register port's synchronizers stay in place while the chains shift,
# and keep the functional bound of one core period. The bound starts at the
# registers of each clock, so that a tester input timed against one clock
# and captured by the other keeps its own budget.
set_max_delay 888.8 -ignore_clock_latency -from [all_registers -clock reg_clk -clock_pins] -to [get_clocks core_clk]
set_max_delay 888.8 -ignore_clock_latency -from [all_registers -clock core_clk -clock_pins] -to [get_clocks reg_clk]

# The two clocks have no phase relation, so a hold check between them has
# no meaning.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Raw resets
# Each raw reset is asynchronous and enters a two-flop synchronizer in every
# domain that uses it, so it is bounded like a crossing rather than timed to
# a clock.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]

# An asynchronous input has no edge to hold against.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# ============================================================================
# Ports
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set reg_reference  [at_mean_arrival reg_clk]

# Shift budget
# The tester's 4 ns holds on every port, against the 10 ns shift clocks.
set core_inputs  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set reg_inputs   [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs  [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$core_reference -min 0    $core_inputs
set_input_delay  {*}$core_reference -max 4000 $core_inputs
set_output_delay {*}$core_reference -min 0    $core_outputs
set_output_delay {*}$core_reference -max 4000 $core_outputs
set_input_delay  {*}$reg_reference  -min 0    $reg_inputs
set_input_delay  {*}$reg_reference  -max 4000 $reg_inputs
set_output_delay {*}$reg_reference  -min 0    $reg_outputs
set_output_delay {*}$reg_reference  -max 4000 $reg_outputs

# Scan chains
# Chains 0 to 7 run through the partitions on core_clk and chain 8 through
# the register port on reg_clk.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set reg_scan_inputs   [get_ports {scan_in[8]}]
set reg_scan_outputs  [get_ports {scan_out[8]}]
set_input_delay  {*}$core_reference -min 0    $core_scan_inputs
set_input_delay  {*}$core_reference -max 4000 $core_scan_inputs
set_output_delay {*}$core_reference -min 0    $core_scan_outputs
set_output_delay {*}$core_reference -max 4000 $core_scan_outputs
set_input_delay  {*}$reg_reference  -min 0    $reg_scan_inputs
set_input_delay  {*}$reg_reference  -max 4000 $reg_scan_inputs
set_output_delay {*}$reg_reference  -min 0    $reg_scan_outputs
set_output_delay {*}$reg_reference  -max 4000 $reg_scan_outputs

# Scan enable
# scan_en reaches the scan flops and clock gates of both clocks, so it holds
# the tester's budget against each.
set_input_delay  {*}$core_reference -min 0    [get_ports scan_en]
set_input_delay  {*}$core_reference -max 4000 [get_ports scan_en]
set_input_delay  {*}$reg_reference  -min 0    [get_ports scan_en] -add_delay
set_input_delay  {*}$reg_reference  -max 4000 [get_ports scan_en] -add_delay
