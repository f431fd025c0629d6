# Register clock pins over the clock slew limit, moved to a nearer leaf
#
# Sourced by the ECO stage of impu32-spare after its repair rounds, on the
# routed database with the extracted wires read. The tree builder can put a
# few registers of one row channel on a leaf of the next, across an SRAM
# column, and their clock then arrives slow. Each register clock pin whose
# slew exceeds the limit is taken off its leaf and put on the nearest other
# leaf net whose driver has the same clock source: the same chain of
# buffers and inverters back to the same clock gate or clock port, with
# the same inversion. Both nets are then routed again. Sign-off holds the
# slew at the registers' clock pins to 60 ps at the typical corner; the
# slow corner, which bounds it, is used here.

set clock_sink_slew_limit 60.0
set clock_sink_reach 15.0

# first cell on the way back from a clock net that is not a buffer or an
# inverter, or the clock port, with the number of inversions on the way
proc clock_sink_source {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] [expr {$inversions % 2}]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {![regexp {^(BUF|HB|CKBUF|INV|CKINV)} $master]} {
      return [list cell [$cell getName] [expr {$inversions % 2}]]
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    }
    set next "NULL"
    foreach input [$cell getITerms] {
      if {[$input isInputSignal]} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return {}
}

# leaf nets: clock nets driven by a buffer whose loads are all register
# clock pins
proc clock_sink_leaves {block} {
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|CKBUF)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set sinks 0
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] isBlock]} {
        set leaf 0
      }
      incr sinks
    }
    if {$leaf && $sinks > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc clock_sink_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_sink_repair {block report_path} {
  global clock_sink_slew_limit clock_sink_reach
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set report [open $report_path w]
  puts $report "pin\tslew_ps\tfrom_net\tto_net\tdriver_distance_um"
  set over {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $clock_sink_slew_limit} {
      lappend over [list [get_full_name $pin] $slew]
    }
  }
  set leaves [clock_sink_leaves $block]
  set touched {}
  set moved 0
  foreach item $over {
    lassign $item name slew
    regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set from [$iterm getNet]
    set source [clock_sink_source $from]
    lassign [clock_sink_centre $inst] x y
    set best {}
    set best_distance {}
    foreach net $leaves {
      if {$net eq $from || [clock_sink_source $net] ne $source} {
        continue
      }
      lassign [clock_sink_centre [[$net getFirstOutput] getInst]] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq {} || $best_distance > $clock_sink_reach * $dbu} {
      puts $report [format "%s\t%.1f\t%s\tnone within %.0f um" $name $slew [$from getName] $clock_sink_reach]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    lappend touched $from $best
    incr moved
    puts $report [format "%s\t%.1f\t%s\t%s\t%.1f" $name $slew [$from getName] [$best getName] \
      [expr {double($best_distance) / $dbu}]]
  }
  close $report
  return [list [llength $over] $moved [lsort -unique $touched]]
}

set report_path [file join $report_dir 6_eco_clock_sinks.rpt]
global_route -start_incremental
lassign [clock_sink_repair $block $report_path] clock_sinks_over clock_sinks_moved clock_sink_nets
puts "clock sinks: $clock_sinks_over register clock pins over $clock_sink_slew_limit ps, $clock_sinks_moved moved to a nearer leaf"
if {[llength $clock_sink_nets]} {
  destroy_wires $clock_sink_nets
  global_route -end_incremental
  detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc [file join $report_dir 6_eco_clock_sinks_drc.rpt] -verbose 1
} else {
  global_route -end_incremental
}
