# ----------------------------------------------------------------------------
# bwt_frame.shift.sdc: frame partition constraints, scan shift mode
# ----------------------------------------------------------------------------

# ============================================================================
# core_clk
# ============================================================================

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# The top's tree reaches this pin 240 ps after the clock entry, so the sinks
# here are timed as if the top's part of the tree stood ahead of the pin.
set_clock_latency -source 240 [get_clocks core_clk]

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

# The macros ship one typical view, which is used at every corner, so they
# carry twice the cells' derate.
foreach macro {fakeram_256x128 fakeregfile_128x64} {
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
# Ports
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 4 [all_outputs]

# Shift budget
# The tester's 4 ns holds on every port, against the 10 ns shift clock.
set timed_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "test_mode"} {
        lappend timed_inputs $port
    }
}
set timed_outputs [all_outputs]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]

set_input_delay  {*}$core_reference -min 0    $timed_inputs
set_input_delay  {*}$core_reference -max 4000 $timed_inputs
set_output_delay {*}$core_reference -min 0    $timed_outputs
set_output_delay {*}$core_reference -max 4000 $timed_outputs
