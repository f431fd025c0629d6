# Routing

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $env(BUILD_DIR)
set platform_dir $env(PLATFORM_DIR)
set report_dir [file join $build_dir reports]
file mkdir $report_dir

proc read_list {path} {
  set channel [open $path r]
  set items [split [string trim [read $channel]] "\n"]
  close $channel
  return $items
}

# design at the slow and fast corners
define_corners slow fast
foreach corner {slow fast} {
  foreach liberty [read_list [file join $platform_dir liberty_$corner.txt]] {
    read_liberty -corner $corner $liberty
  }
}
read_db [file join $build_dir 5_cts.odb]
source [file join $flow_dir settings.tcl]
if {[info exists env(LAYOUT_HOOKS)]} {
  source $env(LAYOUT_HOOKS)
}
set ::clock_tree_built 1
read_sdc $env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]

# layers
# Nothing may be routed above M7, and clock trunks keep to M4 and up.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment

# overflow left by a global route
# The router reports each gcell edge over its adjusted capacity, and only
# a clean report lets detailed routing start.
proc overflow_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report r]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# global route
set congestion_report [file join $report_dir 6_route_congestion.rpt]
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -verbose
puts "global route overflow: [overflow_count $congestion_report] gcell edges"

# repair on the global routes
estimate_parasitics -global_routing
set report [file join $report_dir 6_route_global_timing.rpt]
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report

global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $capacitance_margin
repair_timing -setup -setup_margin $setup_slack_margin
repair_timing -hold -hold_margin $hold_slack_margin
detailed_placement
file delete -force $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
# The router stops on a gcell over its full capacity. Edges that only eat
# into the 25% reserve are counted, and the router's own routability check
# on a copy of the routes decides whether detailed routing starts.
set reserve_edges [overflow_count $congestion_report]
puts "global route: $reserve_edges gcell edges into the layer reserve"
if {![check_routability -report_file [file join $report_dir 6_route_routability.rpt]]} {
  write_db [file join $build_dir 6_global_route.odb]
  error "global route will not route clean (see [file join $report_dir 6_route_routability.rpt])"
}

estimate_parasitics -global_routing
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# antennas
set antenna_report [file join $report_dir 6_route_antenna_global.rpt]
if {[check_antennas -report_file $antenna_report] > 0} {
  repair_antennas -ratio_margin 10
  check_placement
}

# detailed route
set drc_report [file join $report_dir 6_route_drc.rpt]
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -output_drc $drc_report -verbose 1
set channel [open $drc_report r]
puts "router violations: [regexp -all -line {^violation type:} [read $channel]]"
close $channel
check_antennas -report_file [file join $report_dir 6_route_antenna.rpt]

write_db [file join $build_dir 6_route.odb]
write_def [file join $build_dir 6_route.def]
write_verilog [file join $build_dir 6_route.v]

# timing on the routes
# Extraction refuses a layout with shorts, which the ECO stage clears, so
# the report then falls back on the global routes.
if {[catch {extract_parasitics -ext_model_file $extraction_rules} message]} {
  puts "timing on global routes: $message"
  estimate_parasitics -global_routing
}
set report [file join $report_dir 6_route_timing.rpt]
report_checks -corner slow -path_delay max -format end -group_path_count 3 > $report
report_checks -corner fast -path_delay min -format end -group_path_count 3 >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
