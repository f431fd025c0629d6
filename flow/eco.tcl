# ECO repair on the routed database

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
read_db [file join $build_dir 6_route.odb]
source [file join $flow_dir settings.tcl]
if {[info exists env(LAYOUT_HOOKS)]} {
  source $env(LAYOUT_HOOKS)
}
set ::clock_tree_built 1
read_sdc $env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
set block [ord::get_db_block]

set eco_rounds 3
set repair_options {}
if {[info exists eco_repair_hook_options]} {
  set repair_options $eco_repair_hook_options
}

# parasitics of the routed wires
# The extraction is written out and read back for each corner, so both
# corners time the same wires.
proc extract_routes {spef} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# misses left on the extracted routes
# Setup and hold count as missed below the ECO's own margins.
proc timing_misses {} {
  set misses 0
  if {[sta::worst_slack_cmd max] < 1e-12 * $::eco_setup_slack_margin} {
    incr misses
  }
  if {[sta::worst_slack_cmd min] < 1e-12 * $::eco_hold_slack_margin} {
    incr misses
  }
  incr misses [sta::max_slew_violation_count]
  incr misses [sta::max_capacitance_violation_count]
  return $misses
}

# nets named in the router's violation report
proc violating_nets {block report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set channel [open $report r]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend nets $net
        }
      }
    }
  }
  close $channel
  return [lsort -unique $nets]
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# instance masters and places before a round
proc placement_snapshot {block} {
  set snapshot {}
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $snapshot
}

set spef [file join $build_dir 6_eco.spef]
set report [file join $report_dir 6_eco.rpt]
set channel [open $report w]
puts $channel "round\tparasitics\tsetup_ps\thold_ps\tslew\tcapacitance\trouter_nets\tchanged_cells\trerouted_nets"
close $channel

# rounds
# Nets with router violations are routed again along with the repair.
# Extraction refuses a layout with shorts, and such a round times the
# global routes instead.
set drc_report [file join $report_dir 6_route_drc.rpt]
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set router_nets [violating_nets $block $drc_report]
  set parasitics extracted
  if {[catch {extract_routes $spef} message]} {
    puts "round $round times the global routes: $message"
    estimate_parasitics -global_routing
    set parasitics global
  }
  set misses [timing_misses]
  set channel [open $report a]
  puts -nonewline $channel [format "%d\t%s\t%.1f\t%.1f\t%d\t%d\t%d" $round $parasitics \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [llength $router_nets]]
  close $channel
  set stalled [expr {$round > 1 && $misses == 0 && [lmap net $router_nets {$net getName}] eq $previous_router_nets}]
  if {($misses == 0 && [llength $router_nets] == 0) || $stalled} {
    set channel [open $report a]
    puts $channel "\t0\t0"
    close $channel
    break
  }
  set previous_router_nets [lmap net $router_nets {$net getName}]

  # repair on the extracted wires
  set before [placement_snapshot $block]
  global_route -start_incremental
  if {$misses > 0} {
    repair_design -slew_margin $slew_margin -cap_margin $capacitance_margin
    repair_timing -setup -setup_margin $eco_setup_slack_margin {*}$repair_options
    repair_timing -hold -hold_margin $eco_hold_slack_margin {*}$repair_options
  }

  # Cells that kept their master and place are locked while the new and
  # resized ones are legalized, so the routed neighbourhood stays.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
      continue
    }
    if {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # wires of the nets whose pins changed or moved
  set touched $router_nets
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched $net
      }
    }
  }
  set touched [lsort -unique $touched]
  destroy_wires $touched
  global_route -end_incremental

  set channel [open $report a]
  puts $channel "\t$changed\t[llength $touched]"
  close $channel

  # detailed route
  # An ECO route can stop on a pin without an access point on a net that
  # was not touched (DRT-1231). Every signal wire is then taken up and the
  # whole block routed again from the global routes.
  set drc_report [file join $report_dir 6_eco_drc.rpt]
  set route_options [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -output_drc $drc_report -verbose 1]
  if {[catch {detailed_route {*}$route_options} message]} {
    puts "detailed route stopped: $message"
    set signal_nets {}
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        lappend signal_nets $net
      }
    }
    destroy_wires $signal_nets
    detailed_route {*}$route_options
  }
}

check_antennas -report_file [file join $report_dir 6_eco_antenna.rpt]
write_db [file join $build_dir 6_eco.odb]
write_def [file join $build_dir 6_eco.def]
write_verilog [file join $build_dir 6_eco.v]

# timing after the last round
if {[catch {extract_routes $spef} message]} {
  puts "timing on global routes: $message"
  estimate_parasitics -global_routing
}
set report [file join $report_dir 6_eco_timing.rpt]
report_checks -corner slow -path_delay max -format end -group_path_count 3 > $report
report_checks -corner fast -path_delay min -format end -group_path_count 3 >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
