# Clock tree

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
read_db [file join $build_dir 4_place.odb]
source [file join $flow_dir settings.tcl]
if {[info exists env(LAYOUT_HOOKS)]} {
  source $env(LAYOUT_HOOKS)
}
read_sdc $env(SDC_FUNC)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well
# before the registers. Their pins are taken off here and each gets a leaf
# buffer on the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  lappend sram_clocks [list $iterm [$iterm getNet]]
  $iterm disconnect
}

# trees
set tree_options {}
if {[info exists clock_tree_hook_options]} {
  set tree_options $clock_tree_hook_options
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_sink_cluster_size {*}$tree_options

# clocks that got no tree
# The tree builder may leave a clock of a few registers on its port net,
# which then gets one root buffer.
set buffer_masters [lmap name $clock_buffers {[ord::get_db] findMaster $name}]
foreach clock_port {core_clk cfg_clk} {
  set loads [lmap iterm [[[$block findBTerm $clock_port] getNet] getITerms] {[$iterm getInst] getMaster}]
  if {[llength $loads] != 1 || [lindex $loads 0] ni $buffer_masters} {
    insert_buffer -net $clock_port -buffer_cell $clock_root_buffer \
      -buffer_name ${clock_port}_root -net_name ${clock_port}_root
  }
}

# leaf nets of a tree
# Walks down from a net through the buffers and inverters of the tree and
# returns the nets that drive only registers.
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set registers 0
    set buffers 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]} {
        incr buffers
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[$master isSequential] && ![$master isBlock]} {
        incr registers
      }
    }
    if {$registers > 0 && $buffers == 0} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM clocks onto the register tree
# Each SRAM gets a buffer of its own beside its pin, fed from the input
# net of the nearest leaf buffer, so the macro sees the same number of
# stages as the registers beside it. Its clock pin loads as much as a
# whole leaf cluster, so that buffer is the strongest of the tree.
set report [open [file join $report_dir 5_cts_sram_clocks.rpt] w]
puts $report "sram\tleaf_net\tdistance_um"
foreach entry $sram_clocks {
  lassign $entry iterm root_net
  lassign [pin_centre $iterm] pin_x pin_y
  set best {}
  set best_distance {}
  foreach leaf [leaf_nets $root_net] {
    set driver [driver_of $leaf]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [pin_centre $driver] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set sram [[$iterm getInst] getName]
  if {$best eq {}} {
    $iterm connect $root_net
    puts $report "$sram\t[$root_net getName]\t-"
    continue
  }
  set leaf_buffer [$best getInst]
  set feed_net {}
  foreach input [$leaf_buffer getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set feed_net [$input getNet]
    }
  }
  set name [string map {/ _ . _} $sram]_clk
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $feed_net
    } elseif {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  $iterm connect $net
  $buffer setLocation [expr {$pin_x - [[$buffer getMaster] getWidth]}] $pin_y
  $buffer setPlacementStatus PLACED
  puts $report [format "%s\t%s\t%.1f" $sram [[$best getNet] getName] [expr {double($best_distance) / $dbu}]]
}
close $report

# shift order within each chain by leaf clock net
source [file join $flow_dir scan.tcl]
set reordered [reorder_chains_by_leaf $block]
puts "scan: $reordered flops reordered by leaf clock net"

global_connect
detailed_placement

# constraints behind the tree
# Port delays now count from the tree's mean arrival, so the SDC is read
# again. Scan enable is left free in the flow so that the shift paths
# between chained flops get hold repair along with the functional ones.
set ::clock_tree_built 1
read_sdc $env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# cfg_clk tree lengthened to the core_clk tree
# The two clocks have aligned edges at the pins, and shift mode drives one
# clock onto both, but the cfg_clk tree has a tenth of the sinks and came
# out about 100 ps shorter, which broke hold at the cfg_ outputs in shift
# mode. Buffers go in at its root until the mean arrivals meet.
set cfg_root_net [[[ord::get_db_block] findBTerm cfg_clk] getNet]
set balance_buffers 0
while {$balance_buffers < 12} {
  set gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival cfg_clk slow]}]
  if {$gap < $clock_balance_tolerance} {
    break
  }
  incr balance_buffers
  insert_buffer -net [$cfg_root_net getName] -buffer_cell $clock_balance_buffer \
    -buffer_name cfg_clk_balance_$balance_buffers -net_name cfg_clk_balance_$balance_buffers
  estimate_parasitics -placement
}
puts [format "cfg_clk tree: %d balance buffers, mean arrival %.1f ps against %.1f ps for core_clk" \
  $balance_buffers [mean_clock_arrival cfg_clk slow] [mean_clock_arrival core_clk slow]]

# port budgets against the balanced trees
read_sdc $env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]

# Shift mode times the cfg_ inputs against the mean arrival of both trees,
# which at the fast corner lies a few ps before the cfg_clk tree's own, and
# sign-off found their hold 14 ps short there. The repair here guards their
# hold by 20 ps more than the functional budget asks.
set cfg_hold_inputs [get_ports -filter "direction == input" {cfg_aw* cfg_w* cfg_b* cfg_ar* cfg_rready}]
set_input_delay {*}[at_mean_arrival cfg_clk] -min -20 $cfg_hold_inputs
estimate_parasitics -placement

set report [file join $report_dir 5_cts_clock.rpt]
report_clock_skew > $report
report_clock_latency >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

# repair at the slow and fast corners
repair_design -slew_margin $slew_margin -cap_margin $capacitance_margin
repair_timing -setup -setup_margin $setup_slack_margin
# The kit's delay cells are barred with its other fractional cells, but one
# of them buys the hold that takes three buffers, and they sit on short
# nets inside the rows.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin $hold_slack_margin
detailed_placement
check_placement -verbose

# timing at both corners
estimate_parasitics -placement
set report [file join $report_dir 5_cts_timing.rpt]
report_checks -corner slow -path_delay max -format end -group_path_count 3 > $report
report_checks -corner fast -path_delay min -format end -group_path_count 3 >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_clock_skew >> $report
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

write_db [file join $build_dir 5_cts.odb]
