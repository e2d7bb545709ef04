# lpm_cluster placement: global placement in the spine, scan chains, repair, legalisation

source flow/common.tcl
source flow/top/settings.tcl

load_stage pdn
set have_tile_timing [file exists $tile_liberty]
check_result tile_timing_view $have_tile_timing $tile_liberty
if {$have_tile_timing} {
  read_liberty $tile_liberty
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
foreach pattern [concat $dont_use $register_vt_dont_use] {
  set_dont_use [get_lib_cells $pattern]
}

# Constraints, with every name in them matched
tee -quiet -file $reports/sdc_read.log "read_sdc $::env(SDC_FILE)"
set handle [open $reports/sdc_read.log]
set sdc_warnings [regexp -all -line {^\[(WARNING|ERROR) STA-[0-9]+\].*$} [read $handle]]
close $handle
check_result sdc_read_clean [expr {$sdc_warnings == 0}] "$sdc_warnings warnings reading $::env(SDC_FILE)"

# The tile's timing model gives its pins no slew limit, and repair_design then
# leaves an 800 um wire from a south pin to a north tile unbuffered. The
# library's own limit is applied to every pin.
set_max_transition 320 [current_design]

# The spine is mostly empty, so a low target density would pull the port
# registers away from their pins. A high one keeps each group by its pins.
# The pins are placed in the floorplan and must pull on their logic here:
# with -skip_io the request ports' logic settled mid-spine, 350 ps of wire
# from its pins.
set_placement_padding -global -left 1 -right 1
global_placement -timing_driven -density $place_density

# the reset distribution registers beside their tiles' reset pins
source flow/top/tile_pin_registers.tcl
set distribution {}
set pins {}
set tiles [lsearch -all -inline -regexp [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] {^u_tile[0-9]+$}]
foreach {name pin} $tile_pin_registers {
  lappend pins $pin
  foreach tile $tiles {
    regexp {[0-9]+$} $tile index
    lappend distribution "$name\[$index\]_reg"
  }
}
check_result tile_instances [expr {[llength $tiles] == 8}] "[llength $tiles] tiles"
place_tile_pin_registers $pins $distribution

source flow/scan_stitch.tcl

foreach {cell port} [list $tie_low L $tie_high H] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# repair
# The functional SDC holds scan_enable and test_mode constant, which hides their
# nets from repair_design, so the case analysis is lifted while it runs.
estimate_parasitics -placement
buffer_ports
unset_case_analysis [get_ports {scan_enable test_mode}]
repair_design
read_sdc $::env(SDC_FILE)
repair_timing -setup -setup_margin $setup_margin_ps -skip_last_gasp
repair_design

# scan heads and tails
source flow/top/spine_repeaters.tcl
set planned [plan_spine_repeaters $spine_repeater_buffer $spine_repeater_spacing_um $spine_repeater_lane_um \
  $tile_scan_chains $first_tile_scan_chain]
set handle [open $reports/place_spine_repeaters.rpt w]
puts $handle [format "%-14s %9s %10s" port "length um" repeaters]
foreach {port length count} $planned {
  puts $handle [format "%-14s %9.1f %10d" $port $length $count]
}
close $handle
set repeaters [tcl::mathop::+ {*}[lmap {port length count} $planned {set count}]]
check_result spine_repeaters [expr {[llength $planned] / 3 == 2 * 8 * $tile_scan_chains}] \
  "[expr {[llength $planned] / 3}] scan heads and tails, $repeaters repeaters"

# Global placement stops early in a spine this sparse and can leave cells over
# the monitor, which has no rows. Legalisation moves them out.
detailed_placement
set failed [catch {check_placement -verbose -report_file_name $reports/place_legality.rpt} message]
check_result placement_legal [expr {!$failed}] [expr {$failed ? $message : "every cell on a legal site"}]
global_connect
check_supply_pins
puts "spine repeaters: [keep_spine_repeaters] kept from resizing"

# placed timing
estimate_parasitics -placement
report_tns > $reports/place_timing.rpt
report_wns >> $reports/place_timing.rpt
report_worst_slack -max >> $reports/place_timing.rpt
report_worst_slack -min >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/place_paths_summary.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1 > $reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
tee -quiet -file $reports/place_area.rpt "report_design_area"
report_vt_share $reports/place_vt.rpt

finish_checks place
write_db $build/place.odb

# layout picture
# The build machines have no display, and Qt aborts without one.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.5 $reports/place.png
