# Placement

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir scan.tcl]
set build_dir $env(BUILD_DIR)
set report_dir [file join $build_dir reports]
file mkdir $report_dir

# design at the slow corner
set channel [open [file join $env(PLATFORM_DIR) liberty_slow.txt] r]
set libraries [split [string trim [read $channel]] "\n"]
close $channel
foreach liberty $libraries {
  read_liberty $liberty
}
read_db [file join $build_dir 3_pdn.odb]
source [file join $flow_dir settings.tcl]
if {[info exists env(LAYOUT_HOOKS)]} {
  source $env(LAYOUT_HOOKS)
}
read_sdc $env(SDC_FUNC)
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers

# first global placement
global_placement -timing_driven -routability_driven -density 0.60

# scan chains
# 32 chains by location, each within one clock domain. scan_out is tied
# low in the RTL, so its ties go first.
release_scan_outputs $block scan_out
set chains [stitch_chains $block 32 scan_in scan_out {*first_stage*}]
set report [open [file join $report_dir 4_place_scan.rpt] w]
foreach chain $chains {
  puts $report [join $chain "\t"]
}
close $report

# repair
# scan_en reaches every flop, and repair_design builds its buffer tree
# along with the other long nets.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin $slew_margin -cap_margin $capacitance_margin
repair_timing -setup -setup_margin $setup_slack_margin

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# timing at the slow corner
estimate_parasitics -placement
set report [file join $report_dir 4_place_timing.rpt]
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# channel density
# A channel is the space between a macro and the next macro east of it in
# the same row: the lane channels between region tables and the row
# channels between bank columns.
proc channel_boxes {block} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set boxes {}
  foreach west $macros {
    lassign $west west_name west_x0 west_y0 west_x1 west_y1
    set nearest {}
    foreach east $macros {
      lassign $east east_name east_x0 east_y0 east_x1 east_y1
      if {$east_y0 != $west_y0 || $east_x0 < $west_x1} {
        continue
      }
      if {$nearest eq {} || $east_x0 < [lindex $nearest 1]} {
        set nearest $east
      }
    }
    if {$nearest ne {} && [lindex $nearest 1] > $west_x1} {
      lassign $nearest east_name east_x0 east_y0 east_x1 east_y1
      lappend boxes [list "$west_name | $east_name" $west_x1 $west_y0 $east_x0 [expr {min($west_y1, $east_y1)}]]
    }
  }
  return $boxes
}

proc cell_density {block x0 y0 x1 y1} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set overlap_x [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set overlap_y [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      set used [expr {$used + double($overlap_x) * $overlap_y}]
    }
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set overlap_x [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set overlap_y [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      set rows [expr {$rows + double($overlap_x) * $overlap_y}]
    }
  }
  return [expr {$rows > 0 ? $used / $rows : 0.0}]
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open [file join $report_dir 4_place_channels.rpt] w]
puts $report "channel\twidth_um\theight_um\tcell_density"
foreach box [channel_boxes $block] {
  lassign $box name x0 y0 x1 y1
  puts $report [format "%s\t%.1f\t%.1f\t%.3f" $name [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}] [cell_density $block $x0 $y0 $x1 $y1]]
}
close $report

write_db [file join $build_dir 4_place.odb]
write_def [file join $build_dir 4_place.def]
