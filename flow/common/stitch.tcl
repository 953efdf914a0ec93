# ----------------------------------------------------------------------------
# stitch.tcl: scan chains stitched by location
# ----------------------------------------------------------------------------
# Flops are ordered along a serpentine over rows of bins and cut into equal
# segments, one for each chain. Each SDFH has only QN, so a chain inverts at
# every flop.
set block      [ord::get_db_block]
set units      [$block getDbUnitsPerMicron]
set bin_height [expr {10 * $units}]

proc serpentine {insts bin_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $bin_height}]
    set key [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc split_even {items count} {
  set segments {}
  set total [llength $items]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last  [expr {($index + 1) * $total / $count - 1}]
    lappend segments [lrange $items $first $last]
  }
  return $segments
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set block [$inst getBlock]
    set net [odb::dbNet_create $block "scan_[string map {/ _ . _ \[ _ \] _ \\ {}} [$inst getName]]_qn"]
    $iterm connect $net
  }
  return $net
}

# A synchronizer's first stage never ends a segment, so the chain's next cell
# is always another flop of the same segment.
proc keep_first_stage_inside {segment} {
  set last [lindex $segment end]
  if {[llength $segment] > 1 && [string match *first_stage* [$last getName]]} {
    set segment [lreplace $segment end-1 end $last [lindex $segment end-1]]
  }
  return $segment
}

# Joins the segment between a source net and a sink, which is either an
# instance pin or a port. Returns the chain's line for the report.
proc stitch_segment {name source_net segment sink} {
  set net $source_net
  foreach inst $segment {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [output_net $inst]
  }
  if {[string match *dbBTerm* $sink]} {
    set old_net [$sink getNet]
    $sink disconnect
    $sink connect $net
    remove_tie_net $old_net
  } else {
    $sink disconnect
    $sink connect $net
  }
  set names {}
  foreach inst $segment {
    lappend names [$inst getName]
  }
  return "$name [llength $segment] $names"
}

# The RTL ties unused scan outputs low; the tie cell and its net go once the
# port is stitched.
proc remove_tie_net {net} {
  if {$net eq "NULL"} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      set others 0
      foreach other [$inst getITerms] {
        if {[$other getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
          incr others
        }
      }
      if {$others == 0 && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
      }
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

proc scan_flops {clock} {
  set insts {}
  foreach cell [all_registers -edge_triggered -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend insts $inst
    }
  }
  return $insts
}

set chain_lines {}
set total_flops [llength [get_cells -quiet -filter "ref_name =~ SDF*"]]

if {$level ne "bwt_top"} {
  # Partition: scan_in[c] to its segment to scan_out[c]
  set flops    [serpentine [scan_flops core_clk] $bin_height]
  set segments [split_even $flops 8]
  for {set chain 0} {$chain < 8} {incr chain} {
    set segment  [keep_first_stage_inside [lindex $segments $chain]]
    set scan_in  [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    lappend chain_lines [stitch_segment "chain$chain" $scan_in $segment $scan_out]
  }
} else {
  # Top: the RTL carries chain c from scan_in[c] through the frame and the
  # passes to the lockup latch behind pass 3. The top's own core flops follow
  # that latch, from east to west, so each chain ends on a flop near the
  # scan ports and no latch drives a port.
  set flops    [serpentine [scan_flops core_clk] $bin_height]
  set segments [split_even $flops 8]
  for {set chain 0} {$chain < 8} {incr chain} {
    set keyed {}
    foreach inst [lindex $segments $chain] {
      lappend keyed [list [lindex [$inst getLocation] 0] $inst]
    }
    set segment {}
    foreach item [lsort -integer -decreasing -index 0 $keyed] {
      lappend segment [lindex $item 1]
    }
    set segment  [keep_first_stage_inside $segment]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    lappend chain_lines [stitch_segment "chain$chain" [$scan_out getNet] $segment $scan_out]
  }

  # Chain 8: the register clock's flops ahead of the last lockup latch
  set latch    [$block findInst u_lockup_register_chain.u_latch]
  if {$latch eq "NULL"} {
    set latch [$block findInst "u_lockup_register_chain/u_latch"]
  }
  set sink     [$latch findITerm D]
  set flops    [keep_first_stage_inside [serpentine [scan_flops reg_clk] $bin_height]]
  lappend chain_lines [stitch_segment "chain8" [$sink getNet] $flops $sink]
}

set stitched 0
set report [open $level_dir/reports/scan_chains.txt w]
foreach line $chain_lines {
  puts $report $line
  incr stitched [lindex $line 1]
  puts "stitch: [lindex $line 0] [lindex $line 1] flops"
}
close $report
if {$stitched != $total_flops} {
  error "stitch: $stitched of $total_flops scan flops are on a chain"
}
