# ----------------------------------------------------------------------------
# clock_gate_probe.tcl: capture edge behind the kit's clock gate
# ----------------------------------------------------------------------------

proc stop {message} {
  puts "clock-gate-probe: FAIL $message"
  exit 1
}

# Liberty and netlist
# Without PROBE_LEVEL the case of one gate and one flop is read, with it
# that level's final netlist and its shift constraints.
if {![info exists ::env(PROBE_LIBS)] || [string trim $::env(PROBE_LIBS)] eq ""} {
  stop "no Liberty file is named"
}
set level [expr {[info exists ::env(PROBE_LEVEL)] ? $::env(PROBE_LEVEL) : ""}]
suppress_msg 1212 1140
foreach lib $::env(PROBE_LIBS) {
  if {![file exists $lib]} {
    stop "$lib does not exist"
  }
  read_liberty $lib
}
if {$level eq ""} {
  read_verilog tests/cases/clock_gate_shift.v
  set top clock_gate_shift
} else {
  set netlist $::env(FLAT_BUILD)/$level/final.v
  if {![file exists $netlist]} {
    stop "$netlist does not exist"
  }
  read_verilog $netlist
  set top $level
}
if {![link_design $top]} {
  stop "$top does not link"
}

# Constraints
if {$level eq ""} {
  create_clock -name core_clk -period 10000 [get_ports clock]
  set_propagated_clock [all_clocks]
  set_input_delay 0 -clock core_clk [get_ports {enable data}]
  set_output_delay 0 -clock core_clk [get_ports result]
} else {
  set ::clock_tree_built 1
  read_sdc constraints/$level.shift.sdc
}

# Register clock pins without a rising clock edge
# The case's one flop counts as the register. Clock gates and macros are no
# registers here.
proc unclocked {} {
  sta::worst_slack_cmd max
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set ref [get_property [$pin instance] ref_name]
    if {[string match ICG* $ref] || ![string match *_ASAP7_* $ref]} {
      continue
    }
    set found 0
    if {[dict size [::clock_arrival::edges [lindex [$pin vertices] 0] rise min]]} {
      set found 1
    }
    if {!$found} {
      lappend pins $pin
    }
  }
  return [llength $pins]
}

source /opt/signoff/sdc.tcl
set registers 0
foreach pin [all_registers -clock_pins] {
  set ref [get_property [$pin instance] ref_name]
  if {![string match ICG* $ref] && [string match *_ASAP7_* $ref]} {
    incr registers
  }
}
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {!$registers || ![llength $gates]} {
  stop "$top has $registers registers and [llength $gates] clock gates"
}

set free [unclocked]
set_case_analysis 1 [get_ports scan_en]
set held [unclocked]
suppress_msg 1521
set_logic_dc [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
set unknown [unclocked]

puts "clock-gate-probe: $top, $registers registers, [llength $gates] clock gates"
puts "clock-gate-probe: SE free: $free registers without a capture edge"
puts "clock-gate-probe: SE held at 1: $held registers without a capture edge"
puts "clock-gate-probe: SE held at 1, unknown at every gate: $unknown registers without a capture edge"
if {$unknown || $free} {
  stop "registers stay without a capture edge with SE free or unknown"
}
if {$held} {
  puts "clock-gate-probe: PASS, the timer drops the capture edge behind the gates with SE constant, and SE unknown at the gates restores it"
} else {
  puts "clock-gate-probe: PASS, the timer keeps the capture edge with SE constant"
}
