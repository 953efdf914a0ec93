# ----------------------------------------------------------------------------
# route_fix.tcl: routing markers next to unconnected macro pins
# ----------------------------------------------------------------------------
# An output pin of an SRAM that the logic leaves unread has no net wire, and
# the detailed router keeps the end-of-line keep-out of its neighbours' wire
# ends against it poorly: on the pass, the same M4 Lef58EolKeepOut marker
# between such a pin (read_data[31] of one order-buffer bank) and the wire of
# its neighbour net stood after the route stage's ten iterations and after
# the ECO had routed both nets afresh. This stage takes the ECO's routed
# database and its marker report. Around each pin of an unwired net named by
# a marker it puts a routing obstruction on the pin's layer, the pin's shape
# grown by ROUTE_FIX_GROW um, so that no wire ends in the keep-out; the other
# nets of the markers lose their wires and are routed again, incrementally,
# with every other wire kept; the obstructions then go. The stage stops if
# a marker names no net that it can route again or obstruct, or if the new
# route leaves more markers than the report had.
source flow/common/setup.tcl

set input   $::env(ROUTE_FIX_INPUT)
set grow    $::env(ROUTE_FIX_GROW)
set reports $level_dir/reports
read_db $level_dir/$input.odb
# The constraints set the routing layers, as in the route and ECO stages.
read_constraints
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set margin [expr {round($grow * $units)}]

# Markers of the input's own route
proc read_markers {path} {
  if {![file exists $path]} {
    error "route_fix: no marker report $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  set markers {}
  foreach {all sources layer} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \([^)]*\) - \([^)]*\) on Layer (\S+)} $text] {
    set names {}
    foreach {all name} [regexp -all -inline {net:(\S+)} $sources] {
      lappend names $name
    }
    lappend markers [list $layer $names [string match *obstruction:* $sources]]
  }
  set count [regexp -all {violation type:} $text]
  if {$count != [llength $markers]} {
    error "route_fix: $path has $count markers, of which [llength $markers] were read"
  }
  return $markers
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "route_fix: no net $name"
  }
  return $net
}

set markers [read_markers $reports/${input}_route_drc.rpt]
puts "route_fix: [llength $markers] markers in ${input}_route_drc.rpt"

# With no marker the database and its parasitics pass on as they are: the
# detailed router would otherwise route every net of the level again.
if {[llength $markers] == 0} {
  write_db $level_dir/route_fix.odb
  file copy -force $level_dir/${input}_route.spef $level_dir/route_fix_route.spef
  puts "route_fix: 0 markers before, 0 after; the database passes on as routed"
  exit
}

set global_adjustments [list M2-$::env(MAX_LAYER) 0.25 M2 0.5]
foreach {layers adjustment} $global_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

set obstructions {}
set rerouted [dict create]
foreach marker $markers {
  lassign $marker layer_name names
  set acted 0
  foreach name $names {
    set net [find_net $name]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] eq "NULL" && [llength [$net getBTerms]] == 0 &&
        [llength [$net getITerms]] == 1} {
      set iterm [lindex [$net getITerms] 0]
      if {![[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getName] ne $layer_name} {
          continue
        }
        set box [odb::dbObstruction_create $block $layer \
          [expr {[$rect xMin] - $margin}] [expr {[$rect yMin] - $margin}] \
          [expr {[$rect xMax] + $margin}] [expr {[$rect yMax] + $margin}]]
        lappend obstructions $box
        puts "route_fix: obstruction on $layer_name around [$net getName] at\
          [format %.3f [expr {[$rect xMin] / double($units)}]]\
          [format %.3f [expr {[$rect yMin] / double($units)}]] um"
        set acted 1
      }
    } elseif {[$net getWire] ne "NULL"} {
      if {![dict exists $rerouted [$net getName]]} {
        dict set rerouted [$net getName] $net
        odb::dbWire_destroy [$net getWire]
        puts "route_fix: [$net getName] routed again"
      }
      set acted 1
    }
  }
  if {!$acted} {
    error "route_fix: a marker on $layer_name between $names names no net to route again or pin to obstruct"
  }
}
if {[dict size $rerouted] == 0 && [llength $markers] > 0} {
  error "route_fix: no net of the markers has a wire to route again"
}
global_route -end_incremental
detailed_route \
  -output_drc $reports/route_fix_route_drc.rpt \
  -droute_end_iter $::env(DROUTE_END_ITER) \
  -verbose 1
foreach box $obstructions {
  odb::dbObstruction_destroy $box
}
# The routed database is kept under a name of its own until the markers are
# judged. A marker against one of the obstructions goes with them.
write_db $level_dir/route_fix_unjudged.odb
set left 0
set against 0
foreach marker [read_markers $reports/route_fix_route_drc.rpt] {
  if {[lindex $marker 2]} {
    incr against
  } else {
    incr left
  }
}
puts "route_fix: [llength $markers] markers before, $left after, and $against against the obstructions, which are gone"
if {$left > [llength $markers]} {
  error "route_fix: the route left $left markers, more than the [llength $markers] it started from"
}
file rename -force $level_dir/route_fix_unjudged.odb $level_dir/route_fix.odb

# The finish stage reads the stage's parasitics for its slew swaps, in a
# process of its own as in the ECO.
exec env EXTRACT_STAGE=route_fix openroad -no_init -no_splash -exit -threads $::env(THREADS) \
  flow/common/extract.tcl >& $level_dir/logs/extract_route_fix.log
file rename -force $level_dir/route_fix.spef $level_dir/route_fix_route.spef
