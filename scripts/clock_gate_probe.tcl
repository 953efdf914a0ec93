# ----------------------------------------------------------------------------
# clock_gate_probe.tcl: capture edge behind the kit's clock gate
# ----------------------------------------------------------------------------

# Liberty and netlist
if {![info exists ::env(PROBE_LIBS)] || [string trim $::env(PROBE_LIBS)] eq ""} {
  puts "clock-gate-probe: FAIL no Liberty file is named"
  exit 1
}
foreach lib $::env(PROBE_LIBS) {
  read_liberty $lib
}
read_verilog tests/cases/clock_gate_shift.v
if {![link_design clock_gate_shift]} {
  puts "clock-gate-probe: FAIL the case does not link"
  exit 1
}

# Constraints
create_clock -name core_clk -period 10000 [get_ports clock]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock core_clk [get_ports {enable data}]
set_output_delay 0 -clock core_clk [get_ports result]

# Capture edge at the flop
proc timed {} {
  return [llength [find_timing_paths -to [get_pins u_flop/D] -path_delay min]]
}

set free [timed]
set_case_analysis 1 [get_ports scan_en]
set held [timed]
suppress_msg 1521
set_logic_dc [get_pins u_icg/SE]
set unknown [timed]

set words {0 "no capture edge" 1 "timed"}
puts "clock-gate-probe: SE free: [dict get $words $free]"
puts "clock-gate-probe: SE held at 1: [dict get $words $held]"
puts "clock-gate-probe: SE held at 1, unknown at the gate: [dict get $words $unknown]"
if {!$free || !$unknown} {
  puts "clock-gate-probe: FAIL the flop behind the gate is not timed with SE free or unknown"
  exit 1
}
if {$held} {
  puts "clock-gate-probe: PASS, the timer keeps the capture edge with SE constant"
} else {
  puts "clock-gate-probe: PASS, the timer drops the capture edge with SE constant, and SE unknown at the gate restores it"
}
