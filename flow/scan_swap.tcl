# Scan flop swap

set build_dir build/flow
set_thread_count 8
read_db $build_dir/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Tie the scan inputs low until the chains are stitched after placement
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set tie_net [odb::dbNet_create $block scan_tie]
[$tie findITerm L] connect $tie_net

# Replace every flop by its scan twin. scan_replace crashes on ASAP7, so the
# instance is rebuilt under its own name with D, CLK and QN on the same nets.
set swapped 0
set unswapped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![string match DFF* $master_name]} {
    continue
  }
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge size vt]} {
    lappend unswapped "[$inst getName] ($master_name)"
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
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
  [$scan_inst findITerm SE] connect $tie_net
  [$scan_inst findITerm SI] connect $tie_net
  incr swapped
}
global_connect

# Stop on any flop without a scan twin
if {[llength $unswapped]} {
  puts "scan_swap: [llength $unswapped] flops have no scan twin:"
  foreach item [lrange $unswapped 0 19] {
    puts "  $item"
  }
  exit 1
}
puts "scan_swap: swapped $swapped flops for SDFH/SDFL"

write_db $build_dir/3_scan.odb
puts "scan_swap: wrote $build_dir/3_scan.odb"
