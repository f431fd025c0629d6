# Synthesis at the slow corner with gatesyn, from the variables that tools/flow.mk exports

set platform_dir $env(PLATFORM_DIR)
set output_dir $env(SYNTH_DIR)
set top $env(DESIGN_TOP)
file mkdir $output_dir

proc read_list {path} {
  set channel [open $path r]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return $lines
}

set_thread_count $env(NUM_THREADS)

# libraries and technology
# The list holds LVT first, which sets the units, then SLVT, the RVT
# sequential and buffer libraries, and the SRAMs last.
foreach library [read_list [file join $platform_dir liberty_slow.txt]] {
  read_liberty $library
}
set lef_files [read_list [file join $platform_dir lef.txt]]
read_lef -tech [lindex $lef_files 0]
read_lef -library {*}[lrange $lef_files 1 end]

# cells
# Fractional-drive cells are barred as in the kit's own flow, because their
# pins are hard to reach. RVT is read only for the clock gates that the RTL
# instantiates and for the port driver of the constraints. Flops are the
# DFFHQN kinds only, whose scan twins (SDFH) the layout swaps in.
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  *_ASAP7_75t_R
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers as written
# Registers keep their names and their stored polarity, and constant or
# equal ones stay, so that the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The descriptor and lookup queues are flop arrays by design, and some
# exceed the default bound that guards against memories built as flops.
set_memory_limit 65536

# The lane count is the RTL default unless a trial asks for another.
set parameters {}
if {[info exists env(LANES)] && $env(LANES) ne {}} {
  lappend parameters -parameter LANES=$env(LANES)
}
read_rtl -top $top {*}$parameters {*}$env(RTL_FILES)

# The ICG cells are kept even where an enable is tied on.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $env(SDC_FUNC)

# The inner stages guide the equivalence check.
synthesize -stages [file join $output_dir stages]
write_netlist $output_dir/$top.v

# reports
report_results > $output_dir/results.rpt
report_cell_usage > $output_dir/cell_usage.rpt
report_checks -path_count 20 > $output_dir/timing.rpt

set cells 0
set area 0.0
set flops 0
set clock_gate_count 0
set flavours {L 0 SL 0 R 0}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    continue
  }
  incr cells
  set area [expr {$area + [get_property $cell area]}]
  if {[string match DFF* $master]} {
    incr flops
  }
  if {[string match ICG* $master]} {
    incr clock_gate_count
  }
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
    dict incr flavours $flavour
  }
}

set summary [open $output_dir/summary.txt w]
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $area]"
puts $summary "flops $flops"
puts $summary "clock_gates $clock_gate_count"
puts $summary "lvt [dict get $flavours L]"
puts $summary "slvt [dict get $flavours SL]"
puts $summary "rvt [dict get $flavours R]"
puts $summary "slvt_pct [format %.1f [expr {$cells ? 100.0 * [dict get $flavours SL] / $cells : 0}]]"
close $summary
