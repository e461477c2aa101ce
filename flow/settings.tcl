# Layer and cell settings for every stage

source $platform_dir/setRC.tcl

# Route signals on M2 to M7 only, since M8 and M9 carry the supplies
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Keep the cells that the platform bars, and DFFHQx4, which has no scan twin.
# Scan flops and clock gates stay free, so that repair can size them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
