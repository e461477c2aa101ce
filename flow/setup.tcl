# Kit set-up for every stage

set build_dir build/flow
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform_dir/lib/NLDM
set_thread_count 8
source $platform_dir/liberty_suppressions.tcl

# The kit's fast RVT SIMPLE view is a later release whose XOR and half-adder
# arcs are grouped apart from the slow view. OpenSTA warns once per arc.
suppress_message STA 1111

# Read the slow and fast corners, standard cells first so that times stay in ps
define_corners ss ff
foreach {corner kit_corner} {ss SS ff FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
      lassign [split $group _] kind release
      read_liberty -corner $corner $liberty_dir/asap7sc7p5t_${kind}_${vt}_${kit_corner}_nldm_$release
    }
  }
  foreach macro {fakeram7_256x32 fakeram7_64x256 fakeram_256x128} {
    read_liberty -corner $corner $liberty_dir/$macro.lib
  }
}

# Find one SRAM by master and instance name
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}
