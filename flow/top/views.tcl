# Timing view and parasitics of the finished cluster at one corner

source flow/common.tcl
source flow/top/settings.tcl

set corner $::env(VIEW_CORNER)
load_stage final [list $corner]
read_liberty -corner $corner $::env(TILE_VIEW_LIBERTY)
set views $build/views
file mkdir $views

# parasitics
extract_parasitics -ext_model_file $rcx_rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# The functional constraints as the finish stage reads them, without the input
# driving cells, which would add the driver's delay to every arc of the model.
set model_sdc $build/views_$corner.sdc
set output [open $model_sdc w]
foreach file [list $::env(SDC_FILE) constraints/lpm_cluster.func_scan.sdc constraints/lpm_cluster.tile_ties.sdc] {
  set input [open $file]
  foreach line [split [read $input] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
      puts $output $line
    }
  }
  close $input
}
close $output
set ::clock_tree_built 1
read_sdc $model_sdc

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
report_worst_slack -max > $reports/views_$corner.rpt
report_worst_slack -min >> $reports/views_$corner.rpt
