# SLVT swapped into a database

read_db $::env(BAD_SOURCE)
set db [ord::get_db]
set block [ord::get_db_block]

# Swap every third LVT logic cell for its SLVT twin
set swapped 0
set seen 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr seen
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$seen % 3 == 0 && $twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "swap_slvt: swapped $swapped of $seen LVT cells for SLVT"

write_db $::env(BAD_OUTPUT)
puts "swap_slvt: wrote $::env(BAD_OUTPUT)"
