# Abstract, netlist and constraints of the routed tile

source flow/common.tcl
source flow/final_checks.tcl

load_stage final
set views $build/views
file mkdir $views

write_abstract_lef -bloat_occupied_layers $views/$design.lef
write_verilog -remove_cells $all_fill_cells $views/$design.v
file copy -force $::env(SDC_FILE) $views/$design.sdc
