# Kit Liberty of one corner

# Read the standard cells of every flavor, then the SRAMs, whose views are typical only
proc read_corner_libs {corner} {
  set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
      lassign [split $group _] kind release
      read_liberty $liberty_dir/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_$release
    }
  }
  foreach macro {fakeram7_256x32 fakeram7_64x256 fakeram_256x128} {
    read_liberty $liberty_dir/$macro.lib
  }
}
