# Spare cell groups of the 32-lane tape-out base (release 2.1)
#
# Sourced by the placement stage of impu32-spare only, after the first
# global placement and after the scan chains are stitched, so that the
# chains hold exactly the flops of release 2.0 and no spare flop is swapped
# or stitched. Everything is found by query: the SRAMs are the block
# instances, the channels are the gaps between their columns, and the open
# strips are the standard-cell area west and east of them.
#
# A group is two plain flops of the kind synthesis uses, twelve small gates
# and one tie-low cell. Groups within reach of an SRAM's pin edge also get
# four hold-delay cells. Every spare input, the flops' clock pins included,
# is tied to the group's tie cell, never to a rail, so that a metal-only
# change cuts only metal. Outputs stay open. Every spare cell is placed on
# legal sites and LOCKED. The gates and tie cells are also dont_touch; the
# flops are not, because a dont_touch flop stops the clock tree builder.

# masters, the kinds and drives that the 2.0 netlist uses most (see the
# specification, section "Release 2.1: spare cells"), in three rows a group
set spare_rows {
  {{dff0 DFFHQNx1_ASAP7_75t_L} {dff1 DFFHQNx1_ASAP7_75t_L} {tie TIELOx1_ASAP7_75t_L}
   {inv0 INVx1_ASAP7_75t_L} {inv1 INVx1_ASAP7_75t_L} {buf BUFx2_ASAP7_75t_L}}
  {{nand2 NAND2x1_ASAP7_75t_L} {nor2 NOR2x1_ASAP7_75t_L} {and2 AND2x2_ASAP7_75t_L}
   {or2 OR2x2_ASAP7_75t_L} {xor2 XOR2x2_ASAP7_75t_L} {ao21 AO21x1_ASAP7_75t_L}
   {oa211 OA211x2_ASAP7_75t_L}}
  {{aoi22 AOI22x1_ASAP7_75t_L} {oai22 OAI22x1_ASAP7_75t_L} {ao22 AO22x1_ASAP7_75t_L}}
}
set spare_delay_cells {{dly0 HB1xp67_ASAP7_75t_L} {dly1 HB1xp67_ASAP7_75t_L}
  {dly2 HB1xp67_ASAP7_75t_L} {dly3 HB1xp67_ASAP7_75t_L}}
set spare_flop_master DFFHQNx1_ASAP7_75t_L

# places, in um
# Along every column a group every 24 um or so. A channel up to 20 um wide
# (a row channel between bank columns) gets one column down its middle,
# a wider one (a lane channel between region tables) two columns 10 um in
# from its sides. Channels are gaps of at most 45 um between SRAM columns.
set spare_pitch 24.0
set spare_narrow_channel 20.0
set spare_widest_channel 45.0
set spare_side_inset 10.0
# The open strips take the area that the outline rule leaves once the
# channels are served (0.62 x 72,734 - 44,944 = 151 um2 of spare cells):
# an even grid of columns x rows in each.
set spare_strip_grid {west {3 7} east {1 15}}
set spare_area_limit 151.0
# A group with its centre this close to an SRAM's signal pins gets the
# delay cells.
set spare_delay_reach 12.0
# Groups keep this far from SRAMs and from the die edges.
set spare_macro_clearance 1.0
set spare_edge_clearance 5.0

proc spare_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc spare_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# SRAM columns: block instances with the same x extent, with the union of
# their y extents
proc spare_macro_columns {block} {
  set columns [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set key [list [$box xMin] [$box xMax]]
    if {[dict exists $columns $key]} {
      lassign [dict get $columns $key] y0 y1
      dict set columns $key [list [expr {min($y0, [$box yMin])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set columns $key [list [$box yMin] [$box yMax]]
    }
  }
  set result {}
  dict for {key span} $columns {
    lappend result [concat $key $span]
  }
  return [lsort -integer -index 0 $result]
}

# channels between neighbouring SRAM columns that share rows, over the
# rows of the taller column
proc spare_channels {block} {
  global spare_widest_channel
  set columns [spare_macro_columns $block]
  set channels {}
  foreach west $columns {
    lassign $west wx0 wx1 wy0 wy1
    set nearest {}
    foreach east $columns {
      lassign $east ex0 ex1 ey0 ey1
      if {$ex0 < $wx1 || $ey0 >= $wy1 || $ey1 <= $wy0} {
        continue
      }
      if {$nearest eq {} || $ex0 < [lindex $nearest 0]} {
        set nearest $east
      }
    }
    if {$nearest eq {}} {
      continue
    }
    lassign $nearest ex0 ex1 ey0 ey1
    set gap [expr {$ex0 - $wx1}]
    if {$gap > 0 && $gap <= [spare_dbu $spare_widest_channel]} {
      lappend channels [list $wx1 [expr {min($wy0, $ey0)}] $ex0 [expr {max($wy1, $ey1)}]]
    }
  }
  return $channels
}

# centres along a span: n even steps of about the pitch
proc spare_steps {low high count} {
  set step [expr {double($high - $low) / $count}]
  set points {}
  for {set i 0} {$i < $count} {incr i} {
    lappend points [expr {round($low + ($i + 0.5) * $step)}]
  }
  return $points
}

proc spare_targets {block} {
  global spare_pitch spare_narrow_channel spare_side_inset spare_strip_grid
  set targets {}
  set pitch [spare_dbu $spare_pitch]
  set row_index 0
  set lane_index 0
  foreach channel [spare_channels $block] {
    lassign $channel x0 y0 x1 y1
    set count [expr {max(1, round(double($y1 - $y0) / $pitch))}]
    if {$x1 - $x0 <= [spare_dbu $spare_narrow_channel]} {
      set kind row[incr row_index]
      set xs [list [expr {($x0 + $x1) / 2}]]
    } else {
      set kind lane[incr lane_index]
      set xs [list [expr {$x0 + [spare_dbu $spare_side_inset]}] [expr {$x1 - [spare_dbu $spare_side_inset]}]]
    }
    foreach x $xs {
      foreach y [spare_steps $y0 $y1 $count] {
        lappend targets [list $kind $x $y]
      }
    }
  }

  # open strips: west of the SRAM columns that start at the core's bottom,
  # below those that end at its top, and east of every column that stops
  # short of the core's east edge
  set core [$block getCoreArea]
  set west_x1 [$core xMax]
  set west_y1 [$core yMax]
  set east_x0 [$core xMin]
  foreach column [spare_macro_columns $block] {
    lassign $column cx0 cx1 cy0 cy1
    if {$cy0 == [$core yMin]} {
      set west_x1 [expr {min($west_x1, $cx0)}]
    }
    if {$cy1 >= [$core yMax] - [spare_dbu 1.0]} {
      set west_y1 [expr {min($west_y1, $cy0)}]
    }
    if {$cx1 < [$core xMax]} {
      set east_x0 [expr {max($east_x0, $cx1)}]
    }
  }
  # The first bank column beside the stream table bounds the west strip,
  # so that the cells above the stream table belong to it.
  foreach channel [spare_channels $block] {
    lassign $channel x0 y0 x1 y1
    if {$y0 == [$core yMin] && $x1 - $x0 <= [spare_dbu $spare_narrow_channel]} {
      foreach column [spare_macro_columns $block] {
        lassign $column cx0 cx1
        if {$cx1 == $x0 && $cx0 > $west_x1} {
          set west_x1 $cx0
        }
      }
      break
    }
  }
  set strips [dict create \
    west [list [$core xMin] [$core yMin] $west_x1 $west_y1] \
    east [list $east_x0 [$core yMin] [$core xMax] [$core yMax]]]
  dict for {name box} $strips {
    if {![dict exists $spare_strip_grid $name]} {
      error "spares: no grid for the open strip $name"
    }
  }
  dict for {name grid} $spare_strip_grid {
    if {![dict exists $strips $name]} {
      error "spares: no open strip $name"
    }
    lassign [dict get $strips $name] x0 y0 x1 y1
    lassign $grid columns rows
    foreach x [spare_steps $x0 $x1 $columns] {
      foreach y [spare_steps $y0 $y1 $rows] {
        lappend targets [list $name $x $y]
      }
    }
  }
  return $targets
}

# signal-pin boxes of the SRAMs
proc spare_sram_pin_boxes {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set x0 {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      if {$x0 eq {}} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      } else {
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
      }
    }
    if {$x0 ne {}} {
      lappend boxes [list [$inst getName] $x0 $y0 $x1 $y1]
    }
  }
  return $boxes
}

proc spare_box_distance {x y box} {
  lassign $box x0 y0 x1 y1
  set dx [expr {max(0, max($x0 - $x, $x - $x1))}]
  set dy [expr {max(0, max($y0 - $y, $y - $y1))}]
  return [expr {hypot($dx, $dy)}]
}

# legal sites: rows by height, and what a group may not overlap
proc spare_rows_by_y {block} {
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  return $rows
}

proc spare_obstacles {block} {
  global spare_macro_clearance
  set clearance [spare_dbu $spare_macro_clearance]
  set boxes {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    } elseif {$status in {FIRM LOCKED COVER}} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc spare_overlaps {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 1
    }
  }
  return 0
}

# A row segment at height y that holds [x0, x1), or {}
proc spare_segment {rows y x0 x1} {
  if {![dict exists $rows $y]} {
    return {}
  }
  foreach segment [dict get $rows $y] {
    lassign $segment sx0 sx1
    if {$x0 >= $sx0 && $x1 <= $sx1} {
      return $segment
    }
  }
  return {}
}

# Places a group's rows of cells with their left ends at x on the rows
# starting at height y. Returns the cell places, or {} if any overlaps.
proc spare_try_place {rows obstacles row_height x y cell_rows} {
  global spare_edge_clearance
  set places {}
  set edge [spare_dbu $spare_edge_clearance]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set line 0
  foreach cells $cell_rows {
    set row_y [expr {$y + $line * $row_height}]
    set width 0
    foreach cell $cells {
      set width [expr {$width + [[lindex $cell 1] getWidth]}]
    }
    set segment [spare_segment $rows $row_y $x [expr {$x + $width}]]
    if {$segment eq {}} {
      return {}
    }
    lassign $segment sx0 sx1 orient site
    if {($x - $sx0) % $site != 0} {
      return {}
    }
    if {$x < [$core xMin] + $edge || $x + $width > [$core xMax] - $edge
        || $row_y < [$core yMin] + $edge || $row_y + $row_height > [$core yMax] - $edge} {
      return {}
    }
    if {[spare_overlaps $x $row_y [expr {$x + $width}] [expr {$row_y + $row_height}] $obstacles]} {
      return {}
    }
    set cell_x $x
    foreach cell $cells {
      lappend places [list [lindex $cell 0] [lindex $cell 1] $cell_x $row_y $orient]
      set cell_x [expr {$cell_x + [[lindex $cell 1] getWidth]}]
    }
    incr line
  }
  return $places
}

proc spare_place_group {rows obstacles target cell_rows} {
  lassign $target kind cx cy
  set ys [lsort -integer [dict keys $rows]]
  set row_height [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set site [lindex [lindex [dict get $rows [lindex $ys 0]] 0] 3]
  set width 0
  foreach cells $cell_rows {
    set row_width 0
    foreach cell $cells {
      set row_width [expr {$row_width + [[lindex $cell 1] getWidth]}]
    }
    set width [expr {max($width, $row_width)}]
  }
  set height [expr {[llength $cell_rows] * $row_height}]
  # bottom row nearest the centre less half the group
  set want_y [expr {$cy - $height / 2}]
  set base 0
  set best {}
  foreach y $ys {
    if {$best eq {} || abs($y - $want_y) < $best} {
      set best [expr {abs($y - $want_y)}]
      set base [lsearch -exact $ys $y]
    }
  }
  set want_x [expr {$cx - $width / 2}]
  # nearest legal start: rows outward, then sites outward, up to 20 rows
  # and 400 sites each way
  for {set row_step 0} {$row_step <= 40} {incr row_step} {
    set offset [expr {($row_step % 2 == 0) ? $row_step / 2 : -($row_step + 1) / 2}]
    set index [expr {$base + $offset}]
    if {$index < 0 || $index >= [llength $ys]} {
      continue
    }
    set y [lindex $ys $index]
    foreach segment [dict get $rows $y] {
      set origin [lindex $segment 0]
      break
    }
    set start [expr {$origin + round(double($want_x - $origin) / $site) * $site}]
    for {set step 0} {$step <= 800} {incr step} {
      set shift [expr {($step % 2 == 0) ? $step / 2 : -($step + 1) / 2}]
      set x [expr {$start + $shift * $site}]
      set places [spare_try_place $rows $obstacles $row_height $x $y $cell_rows]
      if {$places ne {}} {
        return $places
      }
    }
  }
  return {}
}

proc spare_create_groups {block report_path} {
  global spare_rows spare_delay_cells spare_flop_master spare_delay_reach spare_area_limit
  set database [ord::get_db]
  set rows [spare_rows_by_y $block]
  set obstacles [spare_obstacles $block]
  set pin_boxes [spare_sram_pin_boxes $block]
  set counts [dict create]
  set groups {}
  set area 0
  set report [open $report_path w]
  puts $report "# spare groups of the placement stage: group, region, centre x y (um), cells as name master x y orient"
  foreach target [spare_targets $block] {
    lassign $target kind cx cy
    set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    dict set counts $kind [expr {$index + 1}]
    set group [format "spare_%s_%02d" $kind $index]

    set delay 0
    foreach box $pin_boxes {
      if {[spare_box_distance $cx $cy [lrange $box 1 4]] <= [spare_dbu $spare_delay_reach]} {
        set delay 1
      }
    }
    set cell_rows {}
    set row_number 0
    foreach cells $spare_rows {
      set masters {}
      if {$delay && $row_number == [llength $spare_rows] - 1} {
        set cells [concat $cells $spare_delay_cells]
      }
      foreach cell $cells {
        lassign $cell role master_name
        set master [$database findMaster $master_name]
        if {$master eq "NULL"} {
          error "spares: no master $master_name"
        }
        lappend masters [list $role $master]
      }
      lappend cell_rows $masters
      incr row_number
    }
    set places [spare_place_group $rows $obstacles $target $cell_rows]
    if {$places eq {}} {
      error "spares: no legal place for $group near ([spare_microns $cx], [spare_microns $cy]) um"
    }

    # cells, then the tie net to every input
    set tie_net [odb::dbNet_create $block ${group}_low]
    set tie {}
    set cells {}
    foreach place $places {
      lassign $place role master x y orient
      set inst [odb::dbInst_create $block $master ${group}_$role]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set area [expr {$area + [spare_microns [$master getWidth]] * [spare_microns [$master getHeight]]}]
      if {$role eq "tie"} {
        set tie $inst
      }
      lappend cells $inst
    }
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {($inst eq $tie && [$iterm isOutputSignal]) || [$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
    }
    puts -nonewline $report [format "%s\t%s\t%.3f\t%.3f" $group $kind [spare_microns $cx] [spare_microns $cy]]
    foreach inst $cells {
      set location [$inst getLocation]
      puts -nonewline $report [format "\t%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [spare_microns [lindex $location 0]] [spare_microns [lindex $location 1]] [$inst getOrient]]
    }
    puts $report ""
    lappend groups $group
  }
  close $report
  if {$area > $spare_area_limit} {
    error [format "spares: %.2f um2 of spare cells, over the %.2f um2 that the outline rule leaves" $area $spare_area_limit]
  }
  return [list [llength $groups] $area]
}

# groups, ties, supply pins and the dont_touch marks
lassign [spare_create_groups $block [file join $report_dir 4_place_spares.rpt]] spare_group_count spare_area
global_connect
set spare_gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && [[$inst getMaster] getName] ne $spare_flop_master} {
    lappend spare_gates $name
  }
}
set_dont_touch [get_cells $spare_gates]
puts [format "spares: %d groups, %.2f um2, %d gates and tie cells set dont_touch" \
  $spare_group_count $spare_area [llength $spare_gates]]
