# Functional ECO on the released final database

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
read_db $env(ECO_START)
source [file join $flow_dir settings.tcl]
if {[info exists env(LAYOUT_HOOKS)]} {
  source $env(LAYOUT_HOOKS)
}
set ::clock_tree_built 1
read_sdc $env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
set db [ord::get_db]
set block [ord::get_db_block]
set report [file join $report_dir 6_functional_eco.rpt]
set summary [open $report w]

# parasitics of the routed wires, both corners from one extraction
proc extract_routes {spef} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc slack_line {label} {
  return [format "%s: setup %.1f ps, hold %.1f ps, setup TNS %.1f ps" $label \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}] \
    [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
}

set spef [file join $build_dir 6_eco.spef]
extract_routes $spef
puts $summary [slack_line "released layout"]

# cells and places before the change
set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set fill_masters {}
foreach name $fill_cells {
  foreach flavour {L SL R} {
    lappend fill_masters [regsub {_[A-Z]+$} $name _$flavour]
  }
}

global_route -start_incremental

# cone cells and nets
# Added cells and nets take the synthesized names with a prefix, so they
# can't meet a name of the released layout.
set ::prefix eco1_
set added_cells {}
set cone_nets {}
set data_moves {}
foreach line [read_list $env(ECO_CONES)] {
  set words [split $line]
  switch -- [lindex $words 0] {
    cell {
      lassign $words - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "functional ECO: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master $prefix[string trim $name _]]
      dict set added_cells $name $inst
    }
    net {
      lassign $words - name kind instance_name pin_name
      switch -- $kind {
        new {
          dict set cone_nets $name [odb::dbNet_create $block $prefix[string trim $name _]]
        }
        instance {
          set inst [$block findInst $instance_name]
          if {$inst eq "NULL"} {
            error "functional ECO: the released layout has no instance $instance_name"
          }
          set iterm [$inst findITerm $pin_name]
          set net [$iterm getNet]
          if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $prefix[string trim $name _]]
            $iterm connect $net
          }
          dict set cone_nets $name $net
        }
        port {
          set bterm [$block findBTerm $instance_name]
          dict set cone_nets $name [$bterm getNet]
        }
      }
    }
    pin {
      lappend pin_lines $words
    }
    data {
      lappend data_moves [lrange $words 1 end]
    }
  }
}
foreach words $pin_lines {
  lassign $words - name pin_name net_name
  set iterm [[dict get $added_cells $name] findITerm $pin_name]
  $iterm connect [dict get $cone_nets $net_name]
}

# data pins of the changed registers
set released_data_nets {}
set released_data_net_names {}
foreach move $data_moves {
  lassign $move register pin_name net_name
  set iterm [[$block findInst $register] findITerm $pin_name]
  lappend released_data_nets [$iterm getNet]
  lappend released_data_net_names [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [dict get $cone_nets $net_name]
  puts $summary "register $register: $pin_name now on [[dict get $cone_nets $net_name] getName]"
}

# Gates of the released cones that now drive nothing are taken out, back
# to the registers, ports and clock tree.
set removed_cells {}
set pending $released_data_nets
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  foreach iterm $drivers {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
        lappend pending [$input getNet]
      }
    }
    lappend removed_cells "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
foreach cell $removed_cells {
  puts $summary "removed $cell"
}

# places of the new cells
# Each cell goes to the mean of the pins that it shares with placed cells
# and with the other new cells, found by a few rounds of averaging from the
# registers that the cone ends in.
proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_insts [dict values $added_cells]
set targets {}
set register_center [list 0 0]
foreach move $data_moves {
  lassign [pin_center [[$block findInst [lindex $move 0]] findITerm [lindex $move 1]]] x y
  set register_center [list [expr {[lindex $register_center 0] + $x / [llength $data_moves]}] \
    [expr {[lindex $register_center 1] + $y / [llength $data_moves]}]]
}
foreach inst $new_insts {
  dict set targets [$inst getName] $register_center
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $targets [$other_inst getName]]} {
          lassign [dict get $targets [$other_inst getName]] x y
        } else {
          lassign [pin_center $other] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set targets [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
}

# fill taken out around each new cell
# The released rows are full of filler and decap cells, so each new cell
# gets the fill of a window around its target, and the legalizer then
# moves only the new cells into those sites.
set ::window [ord::microns_to_dbu 2.0]
set ::fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    set box [$inst getBBox]
    dict set ::fill [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc clear_fill {block x y} {
  set removed 0
  dict for {name box} $::fill {
    lassign $box x_min y_min x_max y_max
    if {$x_max > $x - $::window && $x_min < $x + $::window && $y_max > $y - $::window && $y_min < $y + $::window} {
      odb::dbInst_destroy [$block findInst $name]
      dict unset ::fill $name
      incr removed
    }
  }
  return $removed
}

# Every cell but the new ones is locked while the new ones are legalized,
# and keeps its own status afterwards.
proc legalize_new {block new_names} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED FIRM} && ![dict exists $new_names [$inst getName]]} {
      lappend held [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach item $held {
    [lindex $item 0] setPlacementStatus [lindex $item 1]
  }
}

set removed_fill 0
set new_names {}
foreach inst $new_insts {
  lassign [dict get $targets [$inst getName]] x y
  incr removed_fill [clear_fill $block $x $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set new_names [$inst getName] 1
}
puts $summary "filler and decap cells taken out: $removed_fill"
legalize_new $block $new_names
foreach inst $new_insts {
  lassign [dict get $targets [$inst getName]] x y
  set location [$inst getLocation]
  puts $summary [format "added %s %s at (%.3f, %.3f) um, %.2f um from its target" [$inst getName] \
    [[$inst getMaster] getName] [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]] \
    [ord::dbu_to_microns [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]]]
}

# routes of the touched nets
set touched {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched $net
    }
  }
}
foreach name $released_data_net_names {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend touched $net
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts $summary "nets routed again: [llength $touched]"

set drc_report [file join $report_dir 6_functional_eco_drc.rpt]
set route_options [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -output_drc $drc_report -verbose 1]
detailed_route {*}$route_options

extract_routes $spef
puts $summary [slack_line "after the change"]

# slack of the paths through the new cells and the moved data pins, in ps
# as the constraints give time
proc cone_slack {which} {
  set pins [get_pins -of_objects [get_cells $::prefix*]]
  foreach move $::data_moves {
    lappend pins [get_pins "[lindex $move 0]/[lindex $move 1]"]
  }
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_$which]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc cone_slack_line {label} {
  return [format "%s, paths through the new cells: setup %.1f ps, hold %.1f ps" $label \
    [cone_slack max] [cone_slack min]]
}
puts $summary [cone_slack_line "after the change"]

# timing repair to the release's margins
# Only the paths through the new cells are repaired. Every released cell
# and every net that the change did not touch is held, so a miss is mended
# by new buffers or by resizing new cells.
if {[cone_slack max] < $eco_setup_slack_margin || [cone_slack min] < $eco_hold_slack_margin} {
  set repair_options {}
  if {[info exists eco_repair_hook_options]} {
    set repair_options $eco_repair_hook_options
  }
  set touched_names {}
  foreach net $touched {
    dict set touched_names [$net getName] 1
  }
  foreach net [$block getNets] {
    if {![dict exists $touched_names [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    if {![dict exists $new_names [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_slack_margin {*}$repair_options
  repair_timing -hold -hold_margin $eco_hold_slack_margin {*}$repair_options
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  set repair_names {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      dict set repair_names [$inst getName] 1
      lassign [$inst getLocation] x y
      puts $summary "filler and decap cells taken out for [$inst getName]: [clear_fill $block $x $y]"
    }
  }
  legalize_new $block $repair_names
  set repaired {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend repaired $inst
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          set wire [$net getWire]
          if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
          }
        }
      }
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_options
  puts $summary "repair cells added: [llength $repaired]"
  extract_routes $spef
  puts $summary [slack_line "after repair"]
  puts $summary [cone_slack_line "after repair"]
}

# released cells that moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name] && [[$inst getMaster] getName] ni $fill_masters
      && [lindex [dict get $released $name] 1] ne [$inst getLocation]} {
    puts $summary "moved $name"
    incr moved
  }
}
puts $summary "released cells moved: $moved"
close $summary
if {$moved > 0} {
  error "functional ECO: $moved released cells moved, see $report"
}

check_antennas -report_file [file join $report_dir 6_eco_antenna.rpt]
write_db [file join $build_dir 6_eco.odb]
write_def [file join $build_dir 6_eco.def]
write_verilog [file join $build_dir 6_eco.v]

set timing_report [file join $report_dir 6_eco_timing.rpt]
report_checks -corner slow -path_delay max -format end -group_path_count 3 > $timing_report
report_checks -corner fast -path_delay min -format end -group_path_count 3 >> $timing_report
report_worst_slack -max >> $timing_report
report_worst_slack -min >> $timing_report
report_tns >> $timing_report
report_checks -through [get_pins -of_objects [get_cells $prefix*]] -path_delay max -group_path_count 5 \
  -format full_clock_expanded >> $timing_report
report_checks -through [get_pins -of_objects [get_cells $prefix*]] -path_delay min -group_path_count 5 \
  -format full_clock_expanded >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
