# Floorplan and scan targets on the floorplan and placed DEFs
# usage: [DEF=...] PLATFORM_DIR=... openroad -no_init -exit tests/check_floorplan.tcl
# DEF defaults to BUILD_DIR/4_place.def, and 2_floorplan.def is read from beside it.

if {[info exists env(DEF)]} {
  set place_def $env(DEF)
} else {
  set place_def [file join $env(BUILD_DIR) 4_place.def]
}
set floorplan_def [file join [file dirname $place_def] 2_floorplan.def]

set utilization_tolerance 1.0
set aspect_tolerance 0.01
set lane_channel 40.0
set row_channel 14.0
set least_gap 5.0
set stack_gap_least 2.0
set stack_gap_most 6.1
set halo 1.0
set chain_count 32
set chain_tolerance 0.10

set passed 0
set failed 0
proc result {ok message} {
  global passed failed
  if {$ok} {
    puts "pass  $message"
    incr passed
  } else {
    puts "FAIL  $message"
    incr failed
  }
}

proc read_list {path} {
  set channel [open $path r]
  set items [split [string trim [read $channel]] "\n"]
  close $channel
  return $items
}

# libraries
foreach liberty [read_list [file join $env(PLATFORM_DIR) liberty_slow.txt]] {
  read_liberty $liberty
}
foreach lef [read_list [file join $env(PLATFORM_DIR) lef.txt]] {
  read_lef $lef
}
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# outline and utilization at the floorplan
read_def $floorplan_def
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set target_utilization [expr {100 * $core_utilization}]
set target_aspect $core_aspect_ratio
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
}
set utilization [expr {100 * $used / ($core_width * $core_height)}]
result [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "utilization of cells, taps and macros %.2f%% (target %.0f%% +- %.0f)" $utilization $target_utilization $utilization_tolerance]
foreach {name box} [list core $core die $die] {
  set aspect [expr {double([$box dy]) / [$box dx]}]
  result [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] [format "%s aspect %.4f (target %.2f +- %.2f)" $name $aspect $target_aspect $aspect_tolerance]
}

# placed design
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $place_def
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] == 20}] "[llength $macros] macros (20 planned)"

set grid [$tech getManufacturingGrid]
set wrong_orientation {}
set off_grid {}
foreach inst $macros {
  lassign [$inst getLocation] x y
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend wrong_orientation "[$inst getName] [$inst getOrient]"
  }
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend off_grid [$inst getName]
  }
}
result [expr {[llength $wrong_orientation] == 0}] "macros in R0, MY, MX or R180 [lrange $wrong_orientation 0 3]"
result [expr {[llength $off_grid] == 0}] "macros on the manufacturing grid [lrange $off_grid 0 3]"

# clear space from one side of a macro to the next macro or the core edge
proc clearance {inst side} {
  global macros core
  set box [$inst getBBox]
  switch $side {
    west {set space [expr {[$box xMin] - [$core xMin]}]}
    east {set space [expr {[$core xMax] - [$box xMax]}]}
    south {set space [expr {[$box yMin] - [$core yMin]}]}
    north {set space [expr {[$core yMax] - [$box yMax]}]}
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    set overlap_y [expr {min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])}]
    set overlap_x [expr {min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin])}]
    switch $side {
      west {if {$overlap_y && [$other_box xMax] <= [$box xMin]} {set space [expr {min($space, [$box xMin] - [$other_box xMax])}]}}
      east {if {$overlap_y && [$other_box xMin] >= [$box xMax]} {set space [expr {min($space, [$other_box xMin] - [$box xMax])}]}}
      south {if {$overlap_x && [$other_box yMax] <= [$box yMin]} {set space [expr {min($space, [$box yMin] - [$other_box yMax])}]}}
      north {if {$overlap_x && [$other_box yMin] >= [$box yMax]} {set space [expr {min($space, [$other_box yMin] - [$box yMax])}]}}
    }
  }
  return [microns $space]
}

proc pin_side {inst} {
  return [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
}

set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [$blockage getBBox]
}

proc blocked {x0 y0 x1 y1} {
  global blockages
  foreach box $blockages {
    if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
      return 1
    }
  }
  return 0
}

# Part of a macro's south or north side that faces macros at the given
# distance. The rest of that side faces rows.
proc facing_span {inst side reach} {
  global macros
  set box [$inst getBBox]
  set left {}
  set right {}
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} {
      continue
    }
    if {($side eq "south" && [$box yMin] - [$other_box yMax] == $reach) || ($side eq "north" && [$other_box yMin] - [$box yMax] == $reach)} {
      set other_left [expr {max([$box xMin], [$other_box xMin])}]
      set other_right [expr {min([$box xMax], [$other_box xMax])}]
      set left [expr {$left eq {} ? $other_left : min($left, $other_left)}]
      set right [expr {$right eq {} ? $other_right : max($right, $other_right)}]
    }
  }
  if {$left eq {}} {
    return [list [$box xMin] [$box xMax]]
  }
  return [list $left $right]
}

# the macro of the same kind and column stacked on this side, if any
proc stacked_with {inst side} {
  global macros
  set box [$inst getBBox]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other getMaster] ne [$inst getMaster] || [$other_box xMin] != [$box xMin]} {
      continue
    }
    if {($side eq "north" && [$other_box yMin] >= [$box yMax]) || ($side eq "south" && [$other_box yMax] <= [$box yMin])} {
      return 1
    }
  }
  return 0
}

# Each side is flush with the core edge or another macro, or leaves a
# channel wide enough for tapped rows. The exceptions hold no rows and must
# be blocked: the routing gap between the macro rows, and the slot between
# two stacked macros of one column. A sliver under one row height, left
# where a macro is moved onto the M4 tracks, counts as flush.
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set narrow {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  foreach side {west east south north} {
    set space [clearance $inst $side]
    if {$space < $row_height || $space >= $row_channel} {
      continue
    }
    if {$side in {south north} && [stacked_with $inst $side]} {
      set least $stack_gap_least
      set most $stack_gap_most
    } else {
      set least $least_gap
      set most $row_channel
    }
    set reach [expr {round($space * $dbu)}]
    lassign [facing_span $inst $side $reach] span_left span_right
    switch $side {
      south {set covered [blocked $span_left [expr {[$box yMin] - $reach}] $span_right [$box yMin]]}
      north {set covered [blocked $span_left [$box yMax] $span_right [expr {[$box yMax] + $reach}]]}
      default {set covered 0}
    }
    if {!$covered || $space < $least || $space > $most} {
      lappend narrow [format "%s %s %.2f um" $name $side $space]
    }
  }
}
result [expr {[llength $narrow] == 0}] "macros flush or with channels of $row_channel um, the blocked gaps aside [lrange $narrow 0 3]"

# SRAM pins on the tracks of their layer
set off_track {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    # Each pin is a single bar, so its box is the bar.
    set shapes [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry]
    set layer [[lindex $shapes 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      lappend off_track "[$inst getName]/[[$iterm getMTerm] getName] ([$layer getName], no tracks)"
      continue
    }
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set tracks [$grid getGridY]
    } else {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set tracks [$grid getGridX]
    }
    set first [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $first}]
    if {($centre - $first) % $pitch != 0} {
      lappend off_track "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {[llength $off_track] == 0}] "SRAM signal pins on the tracks of their layer: [llength $off_track] off [lrange $off_track 0 3]"

# macro rows
proc macros_of {master_name} {
  global macros
  return [lmap inst $macros {expr {[[$inst getMaster] getName] eq $master_name ? $inst : [continue]}}]
}

set region_tables [macros_of fakeram7_64x256]
set banks [concat [macros_of fakeram_256x128] [macros_of fakeram_256x64]]
set stream_table [macros_of fakeram7_256x32]
set fault_log [macros_of fakeram7_128x64]

set stack_reach [expr {round($stack_gap_most * $dbu)}]
set north_band [expr {[$core yMax] - 2 * [[[lindex $region_tables 0] getMaster] getHeight] - $stack_reach}]
set south_band [expr {[$core yMin] + 2 * [[[lindex [macros_of fakeram_256x128] 0] getMaster] getHeight] + $stack_reach}]
set bank_west [$core xMax]
foreach inst $banks {
  set bank_west [expr {min($bank_west, [[$inst getBBox] xMin])}]
}
set misplaced_macros {}
foreach inst $region_tables {
  set box [$inst getBBox]
  if {[$box yMin] < $north_band || [$box yMax] > [$core yMax]} {
    lappend misplaced_macros "[$inst getName] outside the north row"
  }
  if {[clearance $inst [pin_side $inst]] < $lane_channel - 0.001} {
    lappend misplaced_macros [format "%s pins face %.1f um" [$inst getName] [clearance $inst [pin_side $inst]]]
  }
}
foreach inst $banks {
  set box [$inst getBBox]
  if {[$box yMin] < [$core yMin] || [$box yMax] > $south_band} {
    lappend misplaced_macros "[$inst getName] outside the south row"
  }
  if {[clearance $inst [pin_side $inst]] < $row_channel - 0.001} {
    lappend misplaced_macros [format "%s pins face %.1f um" [$inst getName] [clearance $inst [pin_side $inst]]]
  }
}
foreach inst $stream_table {
  set box [$inst getBBox]
  if {[$box yMin] != [$core yMin] || [$box xMax] > $bank_west} {
    lappend misplaced_macros "[$inst getName] outside the ingress strip"
  }
}
foreach inst $fault_log {
  if {[[$inst getBBox] xMax] != [$core xMax]} {
    lappend misplaced_macros "[$inst getName] off the east edge"
  }
}
result [expr {[llength $misplaced_macros] == 0}] \
  "region tables north with pins on $lane_channel um lane channels, banks south with pins on $row_channel um row channels, stream table in the ingress strip, fault log east [lrange $misplaced_macros 0 3]"

# keep-outs
set lowest_region [$core yMax]
foreach inst $region_tables {
  set lowest_region [expr {min($lowest_region, [[$inst getBBox] yMin])}]
}
set south_top [$core yMin]
foreach inst $banks {
  set south_top [expr {max($south_top, [[$inst getBBox] yMax])}]
}
set gap_blocked 0
foreach box $blockages {
  if {[$box yMin] >= $south_top && [$box yMax] <= $lowest_region && [$box xMax] > [$box xMin]} {
    set gap_blocked 1
  }
}
result $gap_blocked "placement blockage over the gap between the macro rows"

set in_blockage 0
set in_halo 0
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach blockage $blockages {
    if {[$box xMax] > [$blockage xMin] && [$box xMin] < [$blockage xMax] && [$box yMax] > [$blockage yMin] && [$box yMin] < [$blockage yMax]} {
      incr in_blockage
    }
  }
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMax] > [$macro_box xMin] - $halo_dbu && [$box xMin] < [$macro_box xMax] + $halo_dbu &&
        [$box yMax] > [$macro_box yMin] - $halo_dbu && [$box yMin] < [$macro_box yMax] + $halo_dbu} {
      incr in_halo
    }
  }
}
result [expr {$in_blockage == 0}] "$in_blockage cells in placement blockages"
result [expr {$in_halo == 0}] "$in_halo cells within the $halo um macro halo"

# pins
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match *_clk $name] || [string match *_rst_n $name] || [string match scan_* $name]} {
    set expected bottom
  } elseif {[string match rx_* $name]} {
    set expected left
  } elseif {[string match tx_* $name]} {
    set expected right
  } elseif {[string match cfg_* $name]} {
    set expected top
  } else {
    set expected none
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      incr pin_count
      set layer [[$shape getTechLayer] getName]
      if {[$shape xMin] == [$die xMin]} {
        set side left
      } elseif {[$shape xMax] == [$die xMax]} {
        set side right
      } elseif {[$shape yMin] == [$die yMin]} {
        set side bottom
      } elseif {[$shape yMax] == [$die yMax]} {
        set side top
      } else {
        set side inside
      }
      set layers [expr {$side in {left right} ? {M4} : {M3 M5}}]
      set ok [expr {$side eq $expected && $layer in $layers}]
      if {$ok && $expected eq "left"} {
        set ok [expr {[$shape yMax] <= $lowest_region}]
      }
      if {$ok && $expected eq "top"} {
        set ok [expr {[$shape xMin] >= ([$die xMin] + [$die xMax]) / 2}]
      }
      if {!$ok} {
        lappend misplaced "$name ($side, $layer)"
      }
    }
  }
}
result [expr {[llength $misplaced] == 0}] "pins on their planned edges and layers: [llength $misplaced] of $pin_count misplaced [lrange $misplaced 0 4]"

# layers
set high_layers {}
foreach layer {M8 M9} {
  if {[$tech findLayer $layer] ne "NULL"} {
    lappend high_layers $layer
  }
}
result [expr {[llength $high_layers] == 0}] "technology without M8 and M9"
set routing_layers {M1 M2 M3 M4 M5 M6 M7}
set stray 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] ni $routing_layers} {
        incr stray
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] ni [lrange $routing_layers 1 end]} {
        incr stray
      }
    }
  }
}
result [expr {$stray == 0}] "$stray shapes outside M1 to M7 for supplies and M2 to M7 for signals"

# scan chains
# A chain is followed from its scan_in port through buffers to each flop's
# scan input and on from the flop's output to the next, ending at a
# scan_out port.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc scan_successors {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_successors [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set next NULL
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return {}
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL" && [$inst findITerm QN] ne "NULL"} {
    incr scan_flops
  }
}

set chains {}
set broken {}
set mixed {}
set bad_ends {}
set visited 0
foreach bterm [$block getBTerms] {
  if {![string match "scan_in\\\[*" [$bterm getName]]} {
    continue
  }
  set length 0
  set domains {}
  set next [scan_successors [$bterm getNet]]
  set last {}
  while {[llength $next] == 1 && [lindex $next 0 0] eq "flop"} {
    set flop [lindex $next 0 1]
    incr length
    set last $flop
    if {$length > $scan_flops} {
      break
    }
    set domain [clock_port $flop]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    set next [scan_successors [[$flop findITerm QN] getNet]]
  }
  incr visited $length
  if {[llength $next] != 1 || [lindex $next 0 0] ne "port"} {
    lappend broken "[$bterm getName] after $length flops"
    continue
  }
  if {[llength $domains] != 1} {
    lappend mixed "[$bterm getName] ([join $domains {, }])"
  }
  if {$last ne {} && [string match *first_stage* [$last getName]]} {
    lappend bad_ends "[$bterm getName] ends on [$last getName]"
  }
  lappend chains [list [$bterm getName] [lindex $domains 0] $length]
}
result [expr {[llength $chains] == $chain_count && [llength $broken] == 0}] \
  "[llength $chains] complete scan chains ($chain_count planned) [lrange $broken 0 3]"
result [expr {$visited == $scan_flops}] "$visited of $scan_flops scan flops on chains"
result [expr {[llength $mixed] == 0}] "chains within one clock domain [lrange $mixed 0 3]"
result [expr {[llength $bad_ends] == 0}] "no chain ends on a synchronizer's first stage [lrange $bad_ends 0 3]"

# Chains are balanced within each clock domain. A domain with fewer flops
# than a full chain gives a shorter chain, which costs no shift time, so
# across domains only the longest chain is held to the overall mean.
if {[llength $chains] > 0} {
  set total [tcl::mathop::+ {*}[lmap chain $chains {lindex $chain 2}]]
  set mean [expr {double($total) / [llength $chains]}]
  set longest [tcl::mathfunc::max {*}[lmap chain $chains {lindex $chain 2}]]
  result [expr {$longest <= (1 + $chain_tolerance) * $mean}] [format "longest chain %d flops, mean %.1f" $longest $mean]
  foreach domain [lsort -unique [lmap chain $chains {lindex $chain 1}]] {
    set lengths [lmap chain $chains {expr {[lindex $chain 1] eq $domain ? [lindex $chain 2] : [continue]}}]
    set domain_mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
    set spread [expr {max([tcl::mathfunc::max {*}$lengths] - $domain_mean, $domain_mean - [tcl::mathfunc::min {*}$lengths]) / $domain_mean}]
    result [expr {$spread <= $chain_tolerance}] [format "%s: %d chains of %d to %d flops, within %.1f%% of their mean" \
      $domain [llength $lengths] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [expr {100 * $spread}]]
  }
}

puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
