# Cell counts of a database

read_db $::env(CHECK_DB)

# Count the instances of each master with its LEF class
array set count {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  incr count([list [$master getName] [$master getType]])
}
foreach key [lsort [array names count]] {
  lassign $key name type
  puts "cell_count $name $type $count($key)"
}
