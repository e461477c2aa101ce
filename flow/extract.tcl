# Parasitics of a routed database

set build_dir build/flow
read_db $build_dir/$::env(EXTRACT_DB).odb
source flow/setup.tcl
source flow/settings.tcl

# Extract with the kit's one set of rules, which serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$::env(EXTRACT_DB).spef
file delete basecaller.totCap
puts "extract: wrote $build_dir/$::env(EXTRACT_DB).spef"
