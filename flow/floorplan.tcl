# Floorplan

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir scan.tcl]
set build_dir $env(BUILD_DIR)

proc read_list {path} {
  set channel [open $path r]
  set items [split [string trim [read $channel]] "\n"]
  close $channel
  return $items
}

# design
foreach lef [read_list [file join $env(PLATFORM_DIR) lef.txt]] {
  read_lef $lef
}
foreach liberty [read_list [file join $env(PLATFORM_DIR) liberty_slow.txt]] {
  read_liberty $liberty
}
read_verilog [file join $build_dir synth impu.v]
link_design impu
source [file join $flow_dir settings.tcl]
read_sdc $env(SDC_FUNC)

set block [ord::get_db_block]
set database [ord::get_db]
set tech [$database getTech]
set dbu [$tech getDbUnitsPerMicron]
set tap_master [$database findMaster $tap_cell]
set site [$tap_master getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# macros by kind, in instance name order
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc width_of {inst} {
  return [expr {double([[$inst getMaster] getWidth]) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

proc height_of {inst} {
  return [expr {double([[$inst getMaster] getHeight]) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

set region_tables [macros_of $block fakeram7_64x256]
set data_banks [macros_of $block fakeram_256x128]
set check_banks [macros_of $block fakeram_256x64]
set stream_table [macros_of $block fakeram7_256x32]
set fault_log [macros_of $block fakeram7_128x64]
foreach {kind count found} [list region 8 $region_tables data 8 $data_banks check 2 $check_banks stream 1 $stream_table log 1 $fault_log] {
  if {[llength $found] != $count} {
    error "floorplan: expected $count $kind SRAMs, found [llength $found]"
  }
}

# area of cells and macros
# Utilization counts cells, taps and macros over the core. The scan swap
# comes after the floorplan, so its extra area is added here.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getArea]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set scan_area [expr {double([scan_area_increase $block]) / ($dbu * $dbu)}]
set tap_area_each [expr {double([$tap_master getArea]) / ($dbu * $dbu)}]

# macro rows
set region_width [width_of [lindex $region_tables 0]]
set region_height [height_of [lindex $region_tables 0]]
set bank_width [width_of [lindex $data_banks 0]]
set bank_height [height_of [lindex $data_banks 0]]
set stream_width [width_of $stream_table]
set log_width [width_of $fault_log]
set log_height [height_of $fault_log]

set lane_channel 40.0
set row_channel 14.0
set halo 1.0
set least_gap 5.0

# Stacked macros keep apart by the two halos, so the pins at their facing
# corners get no M4 spacing fault and the slot between them gets no taps.
set stack_gap [expr {2 * $halo}]

# The buffer banks stack further apart. Only M6 crosses a bank column
# from west to east, and the write and read data of the banks cross every
# column there, so the blocked slot between the banks gives them M2 and
# M4 tracks at the height of the densest pins.
set bank_stack_gap 6.0

set south_row_width [expr {$stream_width + 5 * $bank_width + 3 * $row_channel}]

# SRAM pins on the M4 tracks
# Every SRAM has its signal pins on M4 at the pitch of the M4 tracks, one
# pin on each track for the region tables. A macro is moved up or down to
# the nearest y that lays them on the core's tracks, or the router finds
# no access to them. Only R0 and MY are used, so y is not mirrored.
set m4_track_offset 0.012
set m4_track_pitch 0.048

proc on_track {inst y rounding} {
  global m4_track_offset m4_track_pitch dbu
  set offset [expr {round($m4_track_offset * $dbu)}]
  set pitch [expr {round($m4_track_pitch * $dbu)}]
  set residues {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M4"} {
          error "floorplan: pin [$mterm getName] of [[$inst getMaster] getName] is not on M4"
        }
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set residue [expr {($centre - $offset) % $pitch}]
        if {$residue ni $residues} {
          lappend residues $residue
        }
      }
    }
  }
  if {[llength $residues] != 1} {
    error "floorplan: pins of [[$inst getMaster] getName] lie on [llength $residues] different M4 grids"
  }
  set steps [expr {double(round($y * $dbu) + [lindex $residues 0]) / $pitch}]
  set steps [expr {$rounding eq "up" ? ceil($steps) : floor($steps)}]
  return [expr {double(round($steps) * $pitch - [lindex $residues 0]) / $dbu}]
}

# outline
# Taps depend on the rows, so the outline is sized twice: first without
# taps, then with the taps that the first outline took.
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc cut_gap_rows {block box} {
  lassign $box gap_left gap_bottom gap_right gap_top
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= $gap_top || [$row_box yMax] <= $gap_bottom} {
      continue
    }
    if {[$row_box xMax] <= $gap_left || [$row_box xMin] >= $gap_right} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set site_width [$site getWidth]
    set origin_x [$row_box xMin]
    set origin_y [$row_box yMin]
    set row_end [$row_box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($gap_left - $origin_x) / $site_width}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left_sites $site_width
    }
    set right_start [expr {$origin_x + int(ceil(double($gap_right - $origin_x) / $site_width)) * $site_width}]
    set right_sites [expr {($row_end - $right_start) / $site_width}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_start $origin_y $orient HORIZONTAL $right_sites $site_width
    }
  }
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

set tap_area 0.0
for {set pass 0} {$pass < 2} {incr pass} {
  set core_area [expr {($cell_area + $scan_area + $macro_area + $tap_area) / $core_utilization}]
  set core_width [snap [expr {sqrt($core_area / $core_aspect_ratio)}] [expr {20 * $site_width}]]
  set core_height [snap [expr {$core_width * $core_aspect_ratio}] $row_height]

  # An east strip too narrow for tapped rows goes to the lane channels
  # instead, and the region tables then span the core.
  set lane_width $lane_channel
  set north_row_width [expr {4 * $region_width + 2 * $lane_width}]
  if {$core_width - $north_row_width < $row_channel} {
    set lane_width [expr {($core_width - 4 * $region_width) / 2}]
    set north_row_width $core_width
  }
  if {$lane_width < $lane_channel} {
    error [format "floorplan: a core %.1f um wide leaves lane channels of %.1f um, under %.1f um" $core_width $lane_width $lane_channel]
  }
  set south_row_end [expr {min($north_row_width, $core_width - $row_channel)}]
  set south_row_start [expr {$south_row_end - $south_row_width}]
  if {$south_row_start < $row_channel} {
    error [format "floorplan: the ingress strip is %.1f um wide, under %.1f um" $south_row_start $row_channel]
  }

  if {$pass > 0} {
    tapcell_ripup -tap_prefix TAP_ -endcap_prefix PHY_
    foreach inst [concat $region_tables $data_banks $check_banks $stream_table $fault_log] {
      $inst setPlacementStatus UNPLACED
    }
  }
  initialize_floorplan -die_area [list 0 0 $core_width $core_height] -core_area [list 0 0 $core_width $core_height] -site [$site getName]

  # region tables, north edge
  # Columns of two face each other across a lane channel. The pins are on
  # the west edge of each macro, so the west column of a pair is mirrored.
  set north_top [on_track [lindex $region_tables 0] [expr {$core_height - $region_height}] down]
  set north_bottom [on_track [lindex $region_tables 0] [expr {$north_top - $stack_gap - $region_height}] down]
  set column_x [list 0.0 \
    [expr {$region_width + $lane_width}] \
    [expr {2 * $region_width + $lane_width}] \
    [expr {3 * $region_width + 2 * $lane_width}]]
  set column_orientation {MY R0 MY R0}
  set stack_gaps {}
  foreach inst $region_tables index {0 1 2 3 4 5 6 7} {
    set column [expr {$index / 2}]
    set x [lindex $column_x $column]
    set y [expr {$index % 2 == 0 ? $north_top : $north_bottom}]
    place_at $inst $x $y [lindex $column_orientation $column]
    if {$index % 2 == 1} {
      lappend stack_gaps [list $x [expr {$north_bottom + $region_height}] [expr {$x + $region_width}] $north_top]
    }
  }

  # buffer banks and stream table, south edge
  # Data banks pair up across 14 um row channels with their pins facing
  # in. The check banks close the row and face the last channel. The stream
  # table backs onto the first bank column with its pins towards ingress.
  place_at $stream_table $south_row_start [on_track $stream_table 0.0 up] R0
  set x [expr {$south_row_start + $stream_width}]
  set south_top 0.0
  set bank_columns [list [lrange $data_banks 0 1] MY $row_channel \
    [lrange $data_banks 2 3] R0 0.0 \
    [lrange $data_banks 4 5] MY $row_channel \
    [lrange $data_banks 6 7] R0 $row_channel \
    $check_banks R0 0.0]
  foreach {pair orientation channel} $bank_columns {
    lassign $pair lower upper
    set lower_y [on_track $lower 0.0 up]
    set lower_top [expr {$lower_y + [height_of $lower]}]
    set upper_y [on_track $upper [expr {$lower_top + $bank_stack_gap}] up]
    place_at $lower $x $lower_y $orientation
    place_at $upper $x $upper_y $orientation
    lappend stack_gaps [list $x $lower_top [expr {$x + [width_of $lower]}] $upper_y]
    set south_top [expr {max($south_top, $upper_y + [height_of $upper])}]
    set x [expr {$x + $bank_width + $channel}]
  }
  set gap [expr {$north_bottom - $south_top}]
  if {$gap < $least_gap} {
    error [format "floorplan: the stacked macro rows leave %.1f um in a core %.1f um tall, less than the %.1f um needed; the outline cannot hold the stack" \
      $gap $core_height $least_gap]
  }

  # fault log, east edge, level with the top of the buffer
  set log_x [expr {$core_width - $log_width}]
  set log_y [on_track $fault_log [expr {$south_top - $log_height}] down]
  place_at $fault_log $log_x $log_y R0

  # routing gap between the macro rows
  # It reaches the east edge when the fault log lies under the region
  # tables, so that no short rows are left above the log.
  set gap_right [expr {$log_x < $north_row_width ? $core_width : $south_row_end}]
  set gap_box [list $south_row_start $south_top $gap_right $north_bottom]
  foreach box [concat [list $gap_box] $stack_gaps] {
    cut_gap_rows $block [lmap value $box {expr {round($value * $dbu)}}]
  }

  tapcell -distance $tap_distance -tapcell_master [$tap_master getName] -endcap_master [$tap_master getName] -halo_width_x $halo -halo_width_y $halo

  set taps 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
      incr taps
    }
  }
  set tap_area [expr {$taps * $tap_area_each}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
foreach box [concat [list $gap_box] $stack_gaps] {
  create_blockage -region $box
}

puts [format "floorplan: core %.3f x %.3f um, cells %.0f um2, scan %.0f um2, taps %.0f um2, macros %.0f um2, utilization %.2f%%, gap %.1f um" \
  $core_width $core_height $cell_area $scan_area $tap_area $macro_area \
  [expr {100 * ($cell_area + $scan_area + $tap_area + $macro_area) / ($core_width * $core_height)}] $gap]

# routing tracks
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset $m4_track_offset -y_pitch $m4_track_pitch
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064

# pins by interface
# Clocks, resets and scan go south. Every other port goes to the edge of
# its interface, found by its prefix.
set edge_ports [dict create rx_ {} tx_ {} cfg_ {} south {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match *_clk $name] || [string match *_rst_n $name] || [string match scan_* $name]} {
    dict lappend edge_ports south $name
  } elseif {[regexp {^(rx_|tx_|cfg_)} $name -> prefix]} {
    dict lappend edge_ports $prefix $name
  } else {
    error "floorplan: port $name belongs to no interface"
  }
}

set pin_margin 2.0
set rx_top [expr {$north_bottom - $pin_margin}]
set tx_top [expr {$log_y - $pin_margin}]
set cfg_left [expr {[lindex $column_x 2] + $region_width}]
set cfg_right [lindex $column_x 3]
set_io_pin_constraint -pin_names [dict get $edge_ports rx_] -region left:$pin_margin-$rx_top
set_io_pin_constraint -pin_names [dict get $edge_ports tx_] -region right:$pin_margin-$tx_top
set_io_pin_constraint -pin_names [dict get $edge_ports cfg_] -region top:$cfg_left-$cfg_right

# The south pins stay in the ingress and east strips. The row channels
# between the bank columns are full of row registers and their hold cells,
# and pins there overflowed global routing at the south edge.
set_io_pin_constraint -pin_names [dict get $edge_ports south] -region bottom:*
set excluded [list -exclude [format "bottom:%.3f-%.3f" $south_row_start $south_row_end]]

# The M5 straps reach the rails at the top and bottom core edges through
# via stacks with M3 pads, which an M3 pin beside them would touch, so the
# north and south pins keep clear of every strap pair.
# The grid's offset is the centre of the pair's first strap.
set strap_pair [expr {2 * $m5_strap_width + $m5_strap_spacing}]
for {set x $m5_strap_offset} {$x < $core_width} {set x [expr {$x + $m5_strap_pitch}]} {
  set from [expr {max(0.0, $x - $m5_strap_width / 2 - 0.2)}]
  set to [expr {min($core_width, $x - $m5_strap_width / 2 + $strap_pair + 0.2)}]
  foreach edge {top bottom} {
    lappend excluded -exclude [format "%s:%.3f-%.3f" $edge $from $to]
  }
}
# The grid has no M3 or M4 straps, and the macros block both layers, so
# pins on them are clear of the straps as long as they stay off the
# macros. The north pins keep to the lane channel east of the third
# region column, and the south pins to the two strips beside the banks.
place_pins -hor_layers M4 -ver_layers M3 -corner_avoidance $pin_margin {*}$excluded

# scan flops
# Every plain flop becomes its mux-D twin now. The chains are stitched by
# location after the first global placement.
set swapped [scan_swap $block scan_en]
puts "floorplan: $swapped flops swapped for scan flops"

write_db [file join $build_dir 2_floorplan.odb]
write_def [file join $build_dir 2_floorplan.def]
