# Abstract of the finished cluster

source flow/common.tcl
source flow/top/settings.tcl

load_stage final
set views $build/views
file mkdir $views

write_abstract_lef -bloat_occupied_layers $views/$design.lef
