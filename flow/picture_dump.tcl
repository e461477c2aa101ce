# Layout dump for the README picture

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dump [open $::env(PICTURE_DUMP) w]

# Write the units and the die
set die [$block getDieArea]
puts $dump "units [$block getDefUnits]"
puts $dump "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Write the macros and the logic cells, without fill and taps
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "CORE_SPACER" || $type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    continue
  }
  set box [$inst getBBox]
  if {$type eq "BLOCK"} {
    set kind macro
    incr macros
  } else {
    set kind cell
    incr cells
  }
  puts $dump "$kind [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Write the pin shapes of the signal ports
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $dump "port [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      incr pins
    }
  }
}

close $dump
puts "picture_dump: $macros macros, $cells cells, $pins port shapes"
