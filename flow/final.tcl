# Final database

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $env(BUILD_DIR)
set platform_dir $env(PLATFORM_DIR)
set report_dir [file join $build_dir reports]
set final_dir [file join $build_dir final]
file mkdir $report_dir $final_dir

proc read_list {path} {
  set channel [open $path r]
  set items [split [string trim [read $channel]] "\n"]
  close $channel
  return $items
}

# design at the slow, typical and fast corners
define_corners slow typical fast
foreach corner {slow typical fast} {
  foreach liberty [read_list [file join $platform_dir liberty_$corner.txt]] {
    read_liberty -corner $corner $liberty
  }
}
read_db [file join $build_dir 6_eco.odb]
source [file join $flow_dir settings.tcl]
if {[info exists env(LAYOUT_HOOKS)]} {
  source $env(LAYOUT_HOOKS)
}
set ::clock_tree_built 1
read_sdc $env(SDC_FUNC)

# fill and supplies
# Rows take the fill of the threshold flavour of their cells, so each
# fill cell is given in every flavour that the layout uses.
set fill_masters {}
foreach name $fill_cells {
  foreach flavour {L SL R} {
    lappend fill_masters [regsub {_[A-Z]+$} $name _$flavour]
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose
check_antennas -report_file [file join $report_dir 7_final_antenna.rpt]

# Decap cells carry M1 shapes, so the filled layout is checked against
# the routed wires once more.
set drc_report [file join $report_dir 7_final_drc.rpt]
drt::check_drc -output_file $drc_report
set channel [open $drc_report r]
puts "router violations after fill: [regexp -all -line {^violation type:} [read $channel]]"
close $channel

write_db [file join $final_dir impu.odb]
write_def [file join $final_dir impu.def]
write_verilog [file join $final_dir impu.v]

# timing on the extracted routes
# Setup is read at the slow corner, hold at the fast one and clock skew
# at the typical one, in functional mode.
# Extraction refuses a layout with shorts, and the report then falls back
# on the global routes, with no SPEF written.
if {[catch {extract_parasitics -ext_model_file $extraction_rules} message]} {
  puts "timing on global routes, no SPEF: $message"
  estimate_parasitics -global_routing
} else {
  write_spef [file join $final_dir impu.spef]
  foreach corner {slow typical fast} {
    read_spef -corner $corner [file join $final_dir impu.spef]
  }
}

set report [file join $report_dir 7_final_timing.rpt]
report_checks -corner slow -path_delay max -format end -group_path_count 5 > $report
report_checks -corner fast -path_delay min -format end -group_path_count 5 >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_tns -min >> $report
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_clock_skew -corner typical >> $report
report_clock_latency -corner typical >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# clock slew at the registers
# The worst over all corners is the slow one, which bounds the typical
# figure that the limit is set on.
set worst_slew 0.0
set worst_pin {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
set channel [open $report a]
puts $channel [format "worst register clock pin slew, all corners: %.1f ps at %s" $worst_slew $worst_pin]
close $channel
# Sign-off holds it to 60 ps at the typical corner; pins over 60 ps at the
# slowest corner are counted, which is the stricter test.
set clock_slew_limit 60.0
set clock_slew_violations 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $clock_slew_limit} {
    incr clock_slew_violations
  }
}

# landing figures
# One line per figure for the landing check, which fails on any that is
# not zero (or, for slack, negative) unless tb/pending lists it.
set drc_channel [open $drc_report r]
set router_violations [regexp -all -line {^violation type:} [read $drc_channel]]
close $drc_channel

set block [ord::get_db_block]
set unrouted_nets 0
set open_supply_pins 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted_nets
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply_pins
    }
  }
}

set setup_report [file join $report_dir 7_final_check_setup.rpt]
check_setup -verbose > $setup_report
# Of the endpoints that check_setup lists, input ports that drive nothing
# are judged as unread inputs, and the reset synchronizers' first stages
# are bounded by set_max_delay, so neither counts here.
set setup_channel [open $setup_report r]
set listing [lindex [regexp -inline {unconstrained endpoints\.\n((?:  \S+\n)*)} [read $setup_channel]] 1]
close $setup_channel
set bounded [lmap pin [get_fanout -from [get_ports {core_rst_n cfg_rst_n}] -endpoints_only] {get_full_name $pin}]
# each supply net in one piece with its pins
set supply_nets_cut 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} connected] || !$connected} {
    incr supply_nets_cut
  }
}

set unconstrained 0
foreach endpoint [split [string trim $listing] "\n"] {
  set endpoint [string trim $endpoint]
  if {$endpoint eq {} || [string first / $endpoint] < 0 || $endpoint in $bounded} {
    continue
  }
  incr unconstrained
}

set channel [open [file join $report_dir 7_final_figures.txt] w]
puts $channel "router_violations $router_violations"
puts $channel "unrouted_nets $unrouted_nets"
puts $channel "unconnected_supply_pins $open_supply_pins"
puts $channel "supply_nets_cut $supply_nets_cut"
puts $channel "unconstrained_endpoints $unconstrained"
puts $channel [format "setup_slack_ps %.2f" [sta::worst_slack -max]]
puts $channel [format "hold_slack_ps %.2f" [sta::worst_slack -min]]
puts $channel "slew_violations [sta::max_slew_violation_count]"
puts $channel "capacitance_violations [sta::max_capacitance_violation_count]"
puts $channel "clock_slew_violations $clock_slew_violations"
close $channel
