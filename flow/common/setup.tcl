# ----------------------------------------------------------------------------
# setup.tcl: timing views and settings shared by every stage
# ----------------------------------------------------------------------------
set level     $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set top       $::env(DESIGN_TOP)
file mkdir $level_dir/reports

# The kit's Liberty has timing groups on output pins, which STA reports for
# every file. They carry no arcs that the flow uses.
suppress_message STA 1212

# Views
# Up to placement every stage reads the slow corner alone. From the clock
# tree on, the fast corner is loaded too, so that hold is repaired where it
# binds.
set stage_corners [expr {[info exists ::env(STAGE_CORNERS)] ? $::env(STAGE_CORNERS) : "slow"}]
if {$stage_corners eq "slow"} {
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
  }
} else {
  define_corners {*}$stage_corners
  set corner_libs [dict create \
    slow    [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] \
    fast    [concat $::env(FAST_LIB_FILES) $::env(MACRO_FAST_LIB_FILES)] \
    typical [concat $::env(TYPICAL_LIB_FILES) $::env(MACRO_TYPICAL_LIB_FILES)]]
  foreach corner $stage_corners {
    foreach lib [dict get $corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_physical_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
    read_lef $lef
  }
}

proc read_constraints {} {
  read_sdc $::env(FUNC_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The platform's file resets the clock wires, so a stage's own clock layer
  # is applied again.
  if {[info exists ::clock_wire_layer]} {
    set_wire_rc -clock -layer $::clock_wire_layer
  }
  set_routing_layers -signal M2-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
  set_dont_use $::env(DONT_USE_CELLS)
}

proc die_size {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [expr {[$core xMin] / 1000.0}] [expr {[$core yMin] / 1000.0}] \
    [expr {[$core xMax] / 1000.0}] [expr {[$core yMax] / 1000.0}]]
}

proc snap_to_track {layer coordinate} {
  set block [ord::get_db_block]
  set grid  [$block findTrackGrid [[$block getTech] findLayer $layer]]
  set units [$block getDbUnitsPerMicron]
  if {[[[$block getTech] findLayer $layer] getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set target [expr {round($coordinate * $units)}]
  set best   [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [expr {double($best) / $units}]
}

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string map {\\ {}} [$inst getName]] eq $pattern} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "find_macro: $pattern matches [llength $found] macros"
  }
  return [lindex $found 0]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}

proc snap {value step {rounding round}} {
  return [expr {[tcl::mathfunc::$rounding [expr {$value / $step + 1e-9}]] * $step}]
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}
