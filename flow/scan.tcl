# Scan flop swap and chain stitching on the database

# Each plain flop has a mux-D twin of the same drive with QN only, so the
# swap keeps the functional pins and adds SE and SI.
proc scan_twin {master_name} {
  if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive flavour]} {
    return {}
  }
  return "SDFHx${drive}_$flavour"
}

proc scan_area_increase {block} {
  set database [ord::get_db]
  set increase 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin_name [scan_twin [$master getName]]
    if {$twin_name eq {}} {
      continue
    }
    set twin [$database findMaster $twin_name]
    set increase [expr {$increase + [$twin getArea] - [$master getArea]}]
  }
  return $increase
}

proc scan_swap {block scan_enable_port} {
  set database [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin_name [scan_twin [[$inst getMaster] getName]]
    if {$twin_name eq {}} {
      continue
    }
    set twin [$database findMaster $twin_name]

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable_net
    if {$status ne "NONE"} {
      $flop setLocation {*}$location
      $flop setOrient $orientation
      $flop setPlacementStatus $status
    }
    incr swapped
  }
  return $swapped
}

# clock port of a flop, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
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
    set gate [$driver getInst]
    set next {}
    foreach input [$gate getITerms] {
      set pin [[$input getMTerm] getName]
      if {[$input isInputSignal] && $pin in {CLK A}} {
        set next [$input getNet]
      }
    }
    if {$next eq {}} {
      return {}
    }
    set net $next
  }
  return {}
}

# Scan outputs are tied low in the RTL until the chains exist. Their drivers
# are cut off here, and tie or buffer cells left with no load are removed.
proc release_scan_outputs {block prefix} {
  foreach bterm [$block getBTerms] {
    if {![string match "$prefix\\\[*" [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    foreach driver $drivers {
      remove_dead_driver [$driver getInst]
    }
  }
}

proc remove_dead_driver {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      lappend outputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  foreach net $inputs {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      remove_dead_driver [$driver getInst]
    }
  }
}

proc flop_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chains are cut from the flops of one domain sorted by x, so each chain
# covers a vertical stripe. It runs up the west half of its stripe and down
# the east half, so both ends lie near the south edge where its ports are.
proc order_stripe {flops} {
  set sorted [lsort -integer -index 1 $flops]
  set half [expr {[llength $sorted] / 2}]
  set west [lsort -integer -index 2 [lrange $sorted 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $sorted $half end]]
  return [concat $west $east]
}

proc stitch_chains {block chain_count scan_in_prefix scan_out_prefix last_stage_pattern} {
  set clock_ports {}
  set domains [dict create]
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL"} {
      continue
    }
    set port [clock_source [$inst findITerm CLK]]
    if {$port eq {}} {
      error "scan: no clock port found for [$inst getName]"
    }
    dict lappend domains $port [list $inst {*}[flop_centre $inst]]
  }

  # chains per domain in proportion to its flops, at least one each
  set total 0
  dict for {port flops} $domains {
    incr total [llength $flops]
  }
  set shares [dict create]
  set given 0
  foreach port [lsort [dict keys $domains]] {
    set share [expr {max(1, int(round(double($chain_count) * [llength [dict get $domains $port]] / $total)))}]
    dict set shares $port $share
    incr given $share
  }
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 $shares] 0]
  dict incr shares $largest [expr {$chain_count - $given}]

  # chains cut by location
  set chains {}
  foreach port [lsort [dict keys $domains]] {
    set flops [lsort -integer -index 1 [dict get $domains $port]]
    set count [dict get $shares $port]
    set length [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
      set first [expr {$chain * $length / $count}]
      set last [expr {($chain + 1) * $length / $count - 1}]
      set stripe [order_stripe [lrange $flops $first $last]]
      lappend chains [list $port [lsum_x $stripe] [lmap flop $stripe {lindex $flop 0}]]
    }
  }

  # chain ends
  set fixed {}
  foreach chain $chains {
    set members [lindex $chain 2]
    set index [expr {[llength $members] - 1}]
    while {$index > 0 && ![chain_end_allowed [lindex $members $index] $last_stage_pattern]} {
      incr index -1
    }
    if {$index != [llength $members] - 1} {
      set tail [lindex $members $index]
      set members [lreplace $members $index $index]
      lappend members $tail
    }
    lappend fixed [lreplace $chain 2 2 $members]
  }

  # input ports by position along the south edge, chains by the centre of their stripe
  set chains [lsort -real -index 1 $fixed]
  # Each chain ends on the scan output of its input's index, so that the
  # chain map is scan_in[i] to scan_out[i].
  set inputs [ports_by_x $block $scan_in_prefix]
  set outputs {}
  foreach input $inputs {
    regexp {\[(\d+)\]} [$input getName] -> index
    lappend outputs [$block findBTerm "${scan_out_prefix}\[$index\]"]
  }
  set lengths {}
  foreach chain $chains input [lrange $inputs 0 [expr {$chain_count - 1}]] output [lrange $outputs 0 [expr {$chain_count - 1}]] {
    set net [$input getNet]
    foreach flop [lindex $chain 2] {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$flop getName]_QN"]
        [$flop findITerm QN] connect $net
      }
    }
    set out_net [$output getNet]
    if {[llength [$out_net getITerms]] == 0} {
      # the last flop drives the port's own net
      set last_flop [lindex $chain 2 end]
      set old_net [[$last_flop findITerm QN] getNet]
      [$last_flop findITerm QN] disconnect
      [$last_flop findITerm QN] connect $out_net
      foreach load [$old_net getITerms] {
        $load disconnect
        $load connect $out_net
      }
      if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }
    lappend lengths [list [$input getName] [lindex $chain 0] [llength [lindex $chain 2]]]
  }
  return $lengths
}

# The last flop drives its scan output port directly, so it can be neither
# a synchronizer's first stage nor a flop that already drives a port.
proc chain_end_allowed {flop last_stage_pattern} {
  if {[string match $last_stage_pattern [$flop getName]]} {
    return 0
  }
  set net [[$flop findITerm QN] getNet]
  return [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}]
}

proc lsum_x {flops} {
  set sum 0.0
  foreach flop $flops {
    set sum [expr {$sum + [lindex $flop 1]}]
  }
  return [expr {$sum / max(1, [llength $flops])}]
}

proc ports_by_x {block prefix} {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[string match "$prefix\\\[*" [$bterm getName]]} {
      set box [$bterm getBBox]
      lappend ports [list $bterm [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  return [lmap port [lsort -integer -index 1 $ports] {lindex $port 0}]
}

# Reorder within each chain once the tree exists
# A shift path between flops of two leaf clusters carries the skew and the
# derate of the diverging branches and misses hold by a few ps, so nearly
# every scan input took a hold buffer. Each chain keeps its flops, its ends
# and the order in which its clusters first appear, and runs through the
# flops of one leaf net before it moves to the next.
proc scan_predecessor {si} {
  set net [$si getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      return [list flop $inst]
    }
    set next "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return {}
}

proc scan_chains {block} {
  set heads [dict create]
  set successor [dict create]
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL"} {
      continue
    }
    lassign [scan_predecessor $si] kind source
    if {$kind eq "port"} {
      dict set heads [$source getName] $inst
    } elseif {$kind eq "flop"} {
      dict set successor [$source getName] $inst
    }
  }
  set chains [dict create]
  dict for {port inst} $heads {
    set members {}
    while {1} {
      lappend members $inst
      if {![dict exists $successor [$inst getName]]} {
        break
      }
      set inst [dict get $successor [$inst getName]]
    }
    dict set chains $port $members
  }
  return $chains
}

proc reorder_chains_by_leaf {block} {
  set moved 0
  dict for {port members} [scan_chains $block] {
    set last [lindex $members end]
    set groups [dict create]
    foreach flop [lrange $members 0 end-1] {
      dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set order {}
    dict for {leaf flops} $groups {
      lappend order {*}$flops
    }
    lappend order $last

    # old shift wiring out, then the new order in
    # The chain starts from the net that fed its first flop, which is the
    # port buffer's output, not the port itself.
    set input_net [[[lindex $members 0] findITerm SI] getNet]
    foreach flop $order {
      [$flop findITerm SI] disconnect
    }
    set net $input_net
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$flop getName]_QN"]
        [$flop findITerm QN] connect $net
      }
    }
    incr moved [llength $order]
  }

  # buffers that only served the old shift paths
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] || [[$inst getMaster] isBlock]} {
        continue
      }
      set output "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [$iterm getNet]
        }
      }
      if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        set removed 1
      }
    }
  }
  return $moved
}
