# ----------------------------------------------------------------------------
# bwt_top.func.sdc: top-level constraints, functional mode
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 888.8 [get_ports core_clk]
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

# Functional mode holds scan shift and the macro test gating off. The test
# pins are left free under SDC_FREE_TEST_PINS, which the flow's repair stages
# set from the clock tree on so that they also repair hold on the shift
# paths.
set free_test_pins [info exists ::env(SDC_FREE_TEST_PINS)]
if {!$free_test_pins} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# ============================================================================
# Crossings
# ============================================================================

# Register port handshake
# Requests cross from reg_clk to core_clk and acknowledges back through
# two-flop synchronizers, with the held fields and read data qualified by
# those levels. Each crossing is held to one core period, so the held fields
# settle before the qualifying level leaves its synchronizer.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]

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

# Ingest stream
set ingest_beat  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set ingest_ready [get_ports s_axis_tready]
set_input_delay  {*}$core_reference -min 0   $ingest_beat
set_input_delay  {*}$core_reference -max 444 $ingest_beat
set_output_delay {*}$core_reference -min 0   $ingest_ready
set_output_delay {*}$core_reference -max 444 $ingest_ready

# Output stream
set output_ready [get_ports m_axis_tready]
set output_beat  [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_input_delay  {*}$core_reference -min 0   $output_ready
set_input_delay  {*}$core_reference -max 311 $output_ready
set_output_delay {*}$core_reference -min 0   $output_beat
set_output_delay {*}$core_reference -max 311 $output_beat

# Register port
set register_request [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_answer  [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg_reference -min 0    $register_request
set_input_delay  {*}$reg_reference -max 4000 $register_request
set_output_delay {*}$reg_reference -min 0    $register_answer
set_output_delay {*}$reg_reference -max 4000 $register_answer

# Scan chains
# Chains 0 to 7 run through the partitions on core_clk and chain 8 through
# the register port on reg_clk. Functional mode leaves them idle and the
# tester's 4 ns budget belongs to shift mode, so here they only need a
# budget that keeps every port timed. 100 ps is well inside what the lockup
# latches ahead of scan_out leave.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set reg_scan_inputs   [get_ports {scan_in[8]}]
set reg_scan_outputs  [get_ports {scan_out[8]}]
set_input_delay  {*}$core_reference -min 0   $core_scan_inputs
set_input_delay  {*}$core_reference -max 100 $core_scan_inputs
set_output_delay {*}$core_reference -min 0   $core_scan_outputs
set_output_delay {*}$core_reference -max 100 $core_scan_outputs
set_input_delay  {*}$reg_reference  -min 0   $reg_scan_inputs
set_input_delay  {*}$reg_reference  -max 100 $reg_scan_inputs
set_output_delay {*}$reg_reference  -min 0   $reg_scan_outputs
set_output_delay {*}$reg_reference  -max 100 $reg_scan_outputs

# Test pins left free
# The flow times only their hold here. The setup of scan_en is timed against
# the 10 ns shift clocks in shift mode (bwt_top.shift.sdc), where scan_en is free;
# test_mode is static for a whole test session and held at 1 there.
if {$free_test_pins} {
    set_input_delay {*}$core_reference -min 0 [get_ports {scan_en test_mode}]
    set_input_delay {*}$core_reference -max 0 [get_ports {scan_en test_mode}]
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}
