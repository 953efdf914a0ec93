# ----------------------------------------------------------------------------
# scan.tcl: replace plain flops by scan flops
# ----------------------------------------------------------------------------
# SDFH has only QN, like the DFFHQN flops that synthesis maps to, so D, CLK
# and QN move over unchanged and every chain inverts at each flop. Until the
# chains are stitched by location after placement, each SI takes its own
# flop's QN. That keeps the pin driven and short, and gives hold repair a
# path to time once scan_en is left free.
set block    [ord::get_db_block]
set db       [ord::get_db]
set scan_en  [[$block findBTerm scan_en] getNet]
set swapped  0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(SL|L|R)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name        [$inst getName]
  set location    [$inst getLocation]
  set status      [$inst getPlacementStatus]
  set nets        [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  if {[dict get $nets QN] ne "NULL"} {
    [$scan_inst findITerm SI] connect [dict get $nets QN]
  }
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  incr swapped
}

set plain [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
puts "scan: $swapped flops replaced by SDFH, $plain plain flops left"
if {$swapped == 0 || $plain > 0} {
  error "scan: the netlist is not fully scanned"
}
