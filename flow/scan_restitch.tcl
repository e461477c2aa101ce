# Scan chain re-stitch by clock leaf

# Each chain keeps its flops, its column and its pins. Only the order within
# the chain changes, so that a hop joins two flops of one leaf wherever it
# can. A hop between leaves gets OCV on both branches below their common
# buffer, and at the tree stage a third of the hops between sibling leaves
# needed a hold buffer, against none of the 2,342 hops within a leaf (run
# handoff). Between leaves the order prefers a sibling leaf, then a leaf that
# is clocked no later, and then a near one.

set block [ord::get_db_block]
set chain_file_name $build_dir/scan_chains.txt

# Read the chains of the placement stitch
set chains {}
set chain_in [open $build_dir/scan_chains_place.txt]
while {[gets $chain_in line] >= 0} {
  set fields [split [string trim $line]]
  if {[string match #* $line] || [llength $fields] != 3} {
    continue
  }
  lassign $fields chain position name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan_restitch: $name of chain $chain is not in the database"
  }
  dict lappend chains $chain $inst
}
close $chain_in

# Note each flop's clock arrival at SS
sta::worst_slack -max
array set arrival {}
foreach pin [all_registers -clock_pins] {
  set late [pin_clock_arrival $pin ss]
  set arrival([[[sta::sta_to_db_pin $pin] getInst] getName]) [expr {$late eq "" ? 0.0 : $late}]
}

# Find the clock net above a leaf net
proc parent_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      foreach input {A CLK} {
        set term [$driver findITerm $input]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} {
          return [[$term getNet] getName]
        }
      }
    }
  }
  return ""
}

proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Weigh a step to another leaf in um of wire
set foreign_leaf_cost [ord::microns_to_dbu 20.0]
set later_sibling_cost [ord::microns_to_dbu 2.0]
set later_foreign_cost [ord::microns_to_dbu 10.0]

set hops_within 0
set hops_sibling 0
set hops_other 0
set hops_later 0
set wire_before 0.0
set wire_after 0.0
set chain_out [open $chain_file_name w]
puts $chain_out "# chain position instance"
foreach chain [lsort -integer [dict keys $chains]] {
  set flops [dict get $chains $chain]

  # Group the chain's flops by leaf, and the leaves by parent
  set leaf_flops [dict create]
  set leaf_parent [dict create]
  set leaf_arrival [dict create]
  set flop_leaf [dict create]
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict set flop_leaf $inst $leaf
    dict lappend leaf_flops $leaf $inst
    if {![dict exists $leaf_parent $leaf]} {
      dict set leaf_parent $leaf [parent_net [[$inst findITerm CLK] getNet]]
    }
  }
  dict for {leaf members} $leaf_flops {
    set sum 0.0
    foreach inst $members {
      set sum [expr {$sum + $arrival([$inst getName])}]
    }
    dict set leaf_arrival $leaf [expr {$sum / [llength $members]}]
  }

  # Measure the placement order's wire
  set previous ""
  foreach inst $flops {
    lassign [flop_center $inst] x y
    if {$previous ne ""} {
      set wire_before [expr {$wire_before + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
  }

  # Start at the scan input pin
  set pin_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set here_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
  set here_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
  set here_leaf ""
  set order {}
  set left [dict create]
  foreach inst $flops {
    dict set left $inst [flop_center $inst]
  }
  while {[dict size $left]} {

    # Take the nearest flop of the same leaf, else the cheapest of another
    set candidates [dict keys $left]
    if {$here_leaf ne "" && [llength [dict get $leaf_flops $here_leaf]]} {
      set candidates [dict get $leaf_flops $here_leaf]
    }
    set best ""
    set best_cost 0.0
    foreach inst $candidates {
      lassign [dict get $left $inst] x y
      set leaf [dict get $flop_leaf $inst]
      set cost [expr {abs($x - $here_x) + abs($y - $here_y)}]
      if {$here_leaf ne "" && $leaf ne $here_leaf} {
        set later [expr {max(0.0, [dict get $leaf_arrival $leaf] - [dict get $leaf_arrival $here_leaf])}]
        if {[dict get $leaf_parent $leaf] ne [dict get $leaf_parent $here_leaf]} {
          set cost [expr {$cost + $foreign_leaf_cost + $later * $later_foreign_cost}]
        } else {
          set cost [expr {$cost + $later * $later_sibling_cost}]
        }
      }
      if {$best eq "" || $cost < $best_cost} {
        set best $inst
        set best_cost $cost
      }
    }

    # Count the kind of hop
    set leaf [dict get $flop_leaf $best]
    if {$here_leaf ne ""} {
      if {$leaf eq $here_leaf} {
        incr hops_within
      } elseif {[dict get $leaf_parent $leaf] eq [dict get $leaf_parent $here_leaf]} {
        incr hops_sibling
      } else {
        incr hops_other
      }
      if {$leaf ne $here_leaf && [dict get $leaf_arrival $leaf] > [dict get $leaf_arrival $here_leaf]} {
        incr hops_later
      }
      lassign [dict get $left $best] x y
      set wire_after [expr {$wire_after + abs($x - $here_x) + abs($y - $here_y)}]
    }
    lappend order $best
    lassign [dict get $left $best] here_x here_y
    set here_leaf $leaf
    dict unset left $best
    set members [dict get $leaf_flops $leaf]
    set index [lsearch -exact $members $best]
    dict set leaf_flops $leaf [lreplace $members $index $index]
  }
  dict set chains $chain $order

  # Keep the head net from the scan input, and find the term that the scan
  # output takes from the last flop, past any buffers that repair put there
  set head_net [[[lindex $flops 0] findITerm SI] getNet]
  set net $head_net
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "scan_restitch: the scan input of [[lindex $flops 0] getName] does not come from scan_in\[$chain\]"
    }
    set net [[$driver findITerm A] getNet]
  }
  set tail_term [$block findBTerm "scan_out\[$chain\]"]
  set net [$tail_term getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set tail_term [$driver findITerm A]
    set net [$tail_term getNet]
  }
  if {$driver ne [lindex $flops end]} {
    error "scan_restitch: scan_out\[$chain\] is not driven by [[lindex $flops end] getName]"
  }

  # Thread the new order
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  set net $head_net
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    puts $chain_out "$chain $position [$inst getName]"
    incr position
  }

  # Move the scan output to the new last flop
  $tail_term disconnect
  $tail_term connect $net
}
close $chain_out

# Remove buffers that only fed scan inputs of the old order
set removed 0
set dangling 1
while {$dangling} {
  set dangling 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      continue
    }
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$input_net ne "NULL" && [llength [$input_net getITerms]] == 0 && [llength [$input_net getBTerms]] == 0} {
      odb::dbNet_destroy $input_net
    }
    incr removed
    set dangling 1
  }
}

puts [format "scan_restitch: %d hops within a leaf, %d to a sibling leaf, %d to another leaf, %d to a later clock" \
  $hops_within $hops_sibling $hops_other $hops_later]
puts [format "scan_restitch: chain wire %.0f um before, %.0f um after (flop to flop, Manhattan), %d buffers removed" \
  [ord::dbu_to_microns [expr {round($wire_before)}]] [ord::dbu_to_microns [expr {round($wire_after)}]] $removed]
