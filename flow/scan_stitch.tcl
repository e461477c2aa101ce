# Scan chain stitch

set block [ord::get_db_block]
set chain_count 8

# Collect the scan flops at their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend flops [list $x $y $inst]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan_stitch: only $flop_count scan flops"
}

# Cut the die into eight columns of equal flop count, west to east
set flops [lsort -integer -index 0 $flops]
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]

# Walk each column from north to south in bands of 5 um, turning at each band,
# so that a chain starts near the scan inputs and ends near the scan outputs.
set band [ord::microns_to_dbu 5.0]
set start 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set column [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
  set keyed {}
  foreach flop $column {
    lassign $flop x y inst
    set row [expr {-($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $flop 2]
  }
  lappend chains $ordered
}

# Drop the temporary tie of the scan inputs
set tie [$block findInst scan_tie]
set tie_net [$block findNet scan_tie]
foreach iterm [$tie_net getITerms] {
  if {[$iterm getInst] ne $tie} {
    $iterm disconnect
  }
}
odb::dbInst_destroy $tie
odb::dbNet_destroy $tie_net

# Enable the scan muxes from scan_en
set enable_net [[$block findBTerm scan_en] getNet]
foreach chain $chains {
  foreach inst $chain {
    [$inst findITerm SE] connect $enable_net
  }
}

# Thread each chain from scan_in[i] through SI and QN to scan_out[i]
set chain_file [open $build_dir/scan_chains_place.txt w]
puts $chain_file "# chain position instance"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }
  set position 0
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SI] connect $net
    set output_term [$inst findITerm QN]
    set net [$output_term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output_term connect $net
    }
    puts $chain_file "$chain $position [$inst getName]"
    incr position
  }

  # Replace the tie-low of the scan output from the RTL
  set old_net [$output getNet]
  $output disconnect
  $output connect $net
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach inst $ties {
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $old_net
    }
  }
  puts "scan_stitch: chain $chain has $position flops"
}
close $chain_file

# Start the chain list that the clock tree stage rewrites
file copy -force $build_dir/scan_chains_place.txt $build_dir/scan_chains.txt
puts "scan_stitch: $flop_count flops in $chain_count chains, order in $build_dir/scan_chains.txt"
