# Parasitics of the routed tile, extracted in a session that saves no database

source flow/common.tcl
source flow/final_checks.tcl

load_stage route
rename_instance_nets
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/route.spef
