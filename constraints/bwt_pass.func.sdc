# ----------------------------------------------------------------------------
# bwt_pass.func.sdc: pass partition constraints, functional mode
# ----------------------------------------------------------------------------

# ============================================================================
# core_clk
# ============================================================================

create_clock -name core_clk -period 888.8 [get_ports core_clk]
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
# paths, and under SDC_MODEL_VIEW, so that the timing views carry the test
# pins' arcs for the top's shift mode.
set model_view     [info exists ::env(SDC_MODEL_VIEW)]
set free_test_pins [expr {[info exists ::env(SDC_FREE_TEST_PINS)] || $model_view}]
if {!$free_test_pins} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# ============================================================================
# Ports
# ============================================================================

# The top's timing views are written without the driving cell, whose delay
# would otherwise count into every arc of the model.
if {![info exists ::env(SDC_MODEL_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
}
set_load 4 [all_outputs]

# Link budget
# Every link port is registered here and meets a station flop of the top at
# mid-hop. The period is split evenly between the two sides of the pin,
# since each side has a wire of about the same length. An input, in ps:
#
#   top side        station clock-to-output          50
#                   repeated wire, half of 260 um   110
#                   top flops against the window     30
#                   left over                       254
#                   budget                          444
#
#   partition side  pin to port flop, up to 140 um  110
#                   setup                            28
#                   uncertainty                      27
#                   left over                       279.8
#                   budget                          444.8
#
# An output is the mirror image, with the port flop launching here and the
# station capturing at the top.
set timed_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en test_mode ctx_sel[0] ctx_sel[1]}} {
        lappend timed_inputs $port
    }
}
set timed_outputs [all_outputs]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]

set_input_delay  {*}$core_reference -min 0   $timed_inputs
set_input_delay  {*}$core_reference -max 444 $timed_inputs
set_output_delay {*}$core_reference -min 0   $timed_outputs
set_output_delay {*}$core_reference -max 444 $timed_outputs

# Strap
# The top ties ctx_sel to tie cells beside the pin, so 50 ps covers its
# wire and nearly the whole period is left to the position adder behind it.
set_input_delay {*}$core_reference -min 0  [get_ports {ctx_sel[*]}]
set_input_delay {*}$core_reference -max 50 [get_ports {ctx_sel[*]}]

# Test pins left free
# The flow times only their hold here. The setup of scan_en is timed against
# the 10 ns shift clock in shift mode (bwt_pass.shift.sdc), where scan_en is free;
# test_mode is static for a whole test session and held at 1 there. A timing
# view keeps both setup and hold arcs of the two pins.
if {$free_test_pins} {
    set_input_delay {*}$core_reference -min 0 [get_ports {scan_en test_mode}]
    set_input_delay {*}$core_reference -max 0 [get_ports {scan_en test_mode}]
    if {!$model_view} {
        set_false_path -setup -from [get_ports {scan_en test_mode}]
    }
}
