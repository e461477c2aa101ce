# Outline and cell areas of a database

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Print a box in microns
proc box_microns {box} {
  set corners {}
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend corners [format %.4f [ord::dbu_to_microns $value]]
  }
  return $corners
}
puts "area_box die [box_microns [$block getDieArea]]"
puts "area_box core [box_microns [$block getCoreArea]]"

# Sum the master areas by kind. Taps, fill and decap are physical cells.
array set area {macro 0.0 logic 0.0 physical 0.0}
array set count {macro 0 logic 0 physical 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP|CORE_ANTENNACELL)} $type] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set kind physical
  } else {
    set kind logic
  }
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set area($kind) [expr {$area($kind) + $cell_area}]
  incr count($kind)
}
foreach kind {macro logic physical} {
  puts [format "area_sum %s %.4f %d" $kind $area($kind) $count($kind)]
}
