# Read-back check of the hand-off views against the final layout
# usage: PART=abstract|layout|views [MODE=func|shift] HANDOFF_DIR=... CHECK_DIR=... DEF=... \
#   PLATFORM_DIR=... SDC_FUNC=... SDC_SHIFT=... (layout tool) tests/check_handoff.tcl

set handoff_dir $env(HANDOFF_DIR)
set check_dir $env(CHECK_DIR)
file mkdir $check_dir
set part $env(PART)
set corners {slow typical fast}

# The two sides' timing differs only by the rounding of the SPEF.
set slack_tolerance 0.5

set passed 0
set failed 0
proc result {ok text} {
  global passed failed
  if {$ok} {
    puts "pass  $text"
    incr passed
  } else {
    puts "FAIL  $text"
    incr failed
  }
}

proc finish {} {
  global passed failed part
  puts "handoff check, $part: $passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# A view that can't be read ends the part with a failure.
proc read_view {path args} {
  if {![file exists $path]} {
    result 0 "cannot read [file tail $path]: no such file"
    finish
  }
  if {[catch {{*}$args $path} message]} {
    result 0 "cannot read [file tail $path]: $message"
    finish
  }
}

proc read_list {path} {
  set channel [open $path r]
  set items [split [string trim [read $channel]] "\n"]
  close $channel
  return $items
}

proc read_libraries {} {
  global corners
  define_corners {*}$corners
  foreach corner $corners {
    foreach liberty [read_list [file join $::env(PLATFORM_DIR) liberty_$corner.txt]] {
      read_liberty -corner $corner $liberty
    }
  }
}

proc read_lefs {} {
  foreach lef [read_list [file join $::env(PLATFORM_DIR) lef.txt]] {
    read_lef $lef
  }
}

# worst slack of all paths, of paths from inputs and of paths to outputs
proc timing_figures {} {
  global corners
  set figures {}
  foreach corner $corners {
    foreach {side delay} {setup max hold min} {
      dict set figures $corner $side [worst_slack -$delay -scene $corner]
      foreach {name option ports} [list inputs -from [all_inputs -no_clocks] outputs -to [all_outputs]] {
        set worst INF
        foreach end [find_timing_paths $option $ports -path_delay $delay -scene $corner -group_path_count 1] {
          set slack [get_property $end slack]
          if {$worst eq "INF" || $slack < $worst} {
            set worst $slack
          }
        }
        dict set figures $corner ${side}_$name $worst
      }
    }
  }
  return $figures
}

proc read_timing {spef sdc} {
  global corners
  foreach corner $corners {
    read_view $spef read_spef -corner $corner
  }
  set ::clock_tree_built 1
  read_view $sdc read_sdc
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# abstract against the DEF
if {$part eq "abstract"} {
  read_lefs
  read_view [file join $handoff_dir impu.lef] read_lef
  read_def $env(DEF)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set master [[ord::get_db] findMaster impu]
  if {$master eq "NULL"} {
    result 0 "abstract: the LEF has no macro impu"
    finish
  }

  set size [format "%.3f x %.3f um" [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
  set die_size [format "%.3f x %.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
  result [expr {[$master getType] eq "BLOCK" && $size eq $die_size}] \
    "abstract: class [$master getType], $size, die $die_size"

  # Pin shapes are compared in the die's frame, whose corner is the
  # abstract's origin.
  set shift_x [$die xMin]
  set shift_y [$die yMin]
  set differ {}
  set checked 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    incr checked
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      lappend differ "$name: not in the LEF"
      continue
    }
    if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
      lappend differ "$name: [$mterm getIoType] [$mterm getSigType] in the LEF, [$bterm getIoType] [$bterm getSigType] in the DEF"
      continue
    }
    set def_shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend def_shapes [list [[$box getTechLayer] getName] \
          [expr {[$box xMin] - $shift_x}] [expr {[$box yMin] - $shift_y}] \
          [expr {[$box xMax] - $shift_x}] [expr {[$box yMax] - $shift_y}]]
      }
    }
    set lef_shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend lef_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set def_shapes [lsort $def_shapes]
    set lef_shapes [lsort $lef_shapes]
    if {$def_shapes ne $lef_shapes} {
      set first [lindex $lef_shapes 0]
      set expected [lindex $def_shapes 0]
      lappend differ [format "%s: %d shapes in the LEF, %d in the DEF, first %s at (%.3f %.3f) against %s at (%.3f %.3f)" \
        $name [llength $lef_shapes] [llength $def_shapes] \
        [lindex $first 0] [expr {[lindex $first 1] / double($dbu)}] [expr {[lindex $first 2] / double($dbu)}] \
        [lindex $expected 0] [expr {[lindex $expected 1] / double($dbu)}] [expr {[lindex $expected 2] / double($dbu)}]]
    }
  }
  set extra 0
  foreach mterm [$master getMTerms] {
    if {[$block findBTerm [$mterm getName]] eq "NULL"} {
      incr extra
    }
  }
  result [expr {[llength $differ] == 0 && $extra == 0}] \
    "abstract pins: [expr {$checked - [llength $differ]}] of $checked match the DEF in name, direction, use, layer and place, $extra more in the LEF[expr {[llength $differ] ? ", [join [lrange $differ 0 2] {; }]" : ""}]"

  # pin order, every signal pin once at the centre of its shape
  set order_file [file join $handoff_dir impu_pins.txt]
  if {![file exists $order_file]} {
    result 0 "cannot read impu_pins.txt: no such file"
    finish
  }
  set listed {}
  set differ {}
  foreach line [read_list $order_file] {
    if {[string match "#*" $line]} {
      continue
    }
    lassign $line edge along name layer x y
    dict incr listed $name
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend differ "$name not a pin"
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set own_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set own_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set own_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$layer ne $own_layer || abs($x - $own_x) > 0.001 || abs($y - $own_y) > 0.001} {
      lappend differ [format "%s %s (%.3f %.3f), DEF %s (%.3f %.3f)" $name $layer $x $y $own_layer $own_x $own_y]
    }
  }
  set signal_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr signal_pins
    set name [$bterm getName]
    if {![dict exists $listed $name]} {
      lappend differ "$name missing"
    } elseif {[dict get $listed $name] > 1} {
      lappend differ "$name listed [dict get $listed $name] times"
    }
  }
  result [expr {[llength $differ] == 0}] \
    "pin order: [dict size $listed] pins listed, $signal_pins signal pins in the DEF[expr {[llength $differ] ? ", [join [lrange $differ 0 2] {; }]" : ", same layers and places"}]"

  # Nothing may stand above M7, so that the top level's straps and wires
  # on M8 and M9 pass over the block.
  set allowed {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6}
  set above {}
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT} && [$layer getName] ni $allowed} {
      lappend above [$layer getName]
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ni $allowed} {
          lappend above [[$box getTechLayer] getName]
        }
      }
    }
  }
  set above [lsort -unique $above]
  result [expr {[llength $above] == 0}] "abstract layers: pins and routing obstructions on M1 to M7[expr {[llength $above] ? ", also on $above" : ""}]"
  finish
}

set mode $env(MODE)
set figure_file [file join $check_dir layout_$mode.txt]

# Timing of the final layout, from a fresh extraction of its wires and the
# committed constraints, is left in CHECK_DIR for the views part.
if {$part eq "layout"} {
  read_libraries
  read_lefs
  read_def $env(DEF)
  source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
  extract_parasitics -ext_model_file $extraction_rules
  set spef [file join $check_dir layout.spef]
  write_spef $spef
  read_timing $spef [dict get [dict create func $env(SDC_FUNC) shift $env(SDC_SHIFT)] $mode]
  set figures [timing_figures]
  set channel [open $figure_file w]
  puts $channel $figures
  close $channel
  file delete $spef
  dict for {corner values} $figures {
    result [expr {"INF" ni [dict values $values]}] [format "layout, %s, %s: setup %.2f ps, hold %.2f ps, from its own wires and the committed constraints" \
      $mode $corner [dict get $values setup] [dict get $values hold]]
  }
  finish
}

# netlist, parasitics and constraints of the hand-off
read_libraries
read_view [file join $handoff_dir impu.v] read_verilog
link_design impu
read_timing [file join $handoff_dir impu.spef] [file join $handoff_dir impu_$mode.sdc]

if {![file exists $figure_file]} {
  result 0 "timing: no figures of the layout ($figure_file)"
  finish
}
set channel [open $figure_file r]
set layout_figures [read $channel]
close $channel
set figures [timing_figures]
foreach corner $corners {
  set differ {}
  dict for {name value} [dict get $layout_figures $corner] {
    set own [dict get $figures $corner $name]
    if {$own eq "INF" || $value eq "INF"} {
      set same [expr {$own eq $value}]
    } else {
      set same [expr {abs($own - $value) <= $slack_tolerance}]
    }
    if {!$same} {
      lappend differ "$name $own against $value"
    }
  }
  set values [dict get $figures $corner]
  result [expr {[llength $differ] == 0}] [format "timing, %s, %s: setup %.2f ps, hold %.2f ps, ports %.2f / %.2f ps in and %.2f / %.2f ps out, %s" \
    $mode $corner [dict get $values setup] [dict get $values hold] \
    [dict get $values setup_inputs] [dict get $values hold_inputs] [dict get $values setup_outputs] [dict get $values hold_outputs] \
    [expr {[llength $differ] ? "unlike the layout: [join $differ {, }]" : "as the layout within $slack_tolerance ps"}]]
}

# Nets without loads (unused SRAM outputs, carry outputs) have no wires,
# so only a driver with loads must have parasitics.
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set bare 0
set unannotated 0
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  incr unannotated
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    incr bare
  }
}
result [expr {$bare == 0}] "parasitics: $unannotated drivers without parasitics, $bare of them with loads"

# timing views of the mode against the netlist's ports
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
set clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clocks [get_full_name $source]
  }
}
set clocks [lsort -unique $clocks]

# A data port is timed when it has a constrained path, that is a finite slack.
set timed_setup {}
set timed_hold {}
dict for {name direction} $ports {
  if {$name in $clocks} {
    continue
  }
  if {[get_property [get_ports $name] slack_max] ne "INF"} {
    lappend timed_setup $name
  }
  if {[get_property [get_ports $name] slack_min] ne "INF"} {
    lappend timed_hold $name
  }
}
set timed_setup [lsort $timed_setup]
set timed_hold [lsort $timed_hold]

foreach corner $corners {
  set library impu_${mode}_$corner
  read_view [file join $handoff_dir $library.lib] read_liberty -corner $corner
  set cell [get_lib_cells -quiet $library/impu]
  if {$cell eq ""} {
    result 0 "$library: no cell impu"
    continue
  }

  set differ {}
  set pins {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_property $pin name]
    set direction [get_property $pin direction]
    if {$direction in {power ground}} {
      continue
    }
    dict set pins $name $direction
    if {![dict exists $ports $name]} {
      lappend differ "$name not a port"
    } elseif {[dict get $ports $name] ne $direction} {
      lappend differ "$name $direction, port [dict get $ports $name]"
    } elseif {[get_property $pin is_clock] != ($name in $clocks)} {
      lappend differ "$name clock [get_property $pin is_clock]"
    }
  }
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      lappend differ "$name missing"
    }
  }
  result [expr {[llength $differ] == 0}] "$library pins: [dict size $pins] against [dict size $ports] ports[expr {[llength $differ] ? ", [join [lrange $differ 0 4] {; }]" : ", same names, directions and clocks"}]"

  # Checks and clock-to-output arcs hang on a clock pin, and a data port
  # has an arc exactly when the netlist times a path through it.
  set setup_ports {}
  set hold_ports {}
  set strange {}
  set arc_count 0
  set clock_arcs {}
  foreach arc_set [get_timing_edges -of_objects $cell] {
    set from [get_property [$arc_set from] name]
    set to [get_property [$arc_set to] name]
    set role [$arc_set role]
    incr arc_count
    dict incr clock_arcs $from
    switch -- $role {
      setup - recovery {
        lappend setup_ports $to
        if {$from ni $clocks} { lappend strange "$role $from to $to" }
      }
      hold - removal {
        lappend hold_ports $to
        if {$from ni $clocks} { lappend strange "$role $from to $to" }
      }
      "Reg Clk to Q" {
        lappend setup_ports $to
        lappend hold_ports $to
        if {$from ni $clocks} { lappend strange "$role $from to $to" }
      }
      combinational {
        lappend setup_ports $from $to
        lappend hold_ports $from $to
      }
    }
  }
  set setup_ports [lsort -unique $setup_ports]
  set hold_ports [lsort -unique $hold_ports]
  foreach clock $clocks {
    if {![dict exists $clock_arcs $clock]} {
      lappend strange "no arc from clock pin $clock"
    }
  }
  foreach {side model netlist} [list setup $setup_ports $timed_setup hold $hold_ports $timed_hold] {
    set only_model [lmap name $model {if {$name in $netlist} continue; set name}]
    set only_netlist [lmap name $netlist {if {$name in $model} continue; set name}]
    if {[llength $only_model]} {
      lappend strange "$side arcs on [llength $only_model] ports the netlist doesn't time ([join [lrange $only_model 0 2] {, }])"
    }
    if {[llength $only_netlist]} {
      lappend strange "no $side arc on [llength $only_netlist] timed ports ([join [lrange $only_netlist 0 2] {, }])"
    }
  }
  result [expr {[llength $strange] == 0}] "$library arcs: $arc_count, setup on [llength $setup_ports] and hold on [llength $hold_ports] data ports[expr {[llength $strange] ? ", [join [lrange $strange 0 3] {; }]" : ", as the netlist times them"}]"
}

finish
