# Hand-off timing model of one mode and corner, or the constraints of one mode

set build_dir $env(BUILD_DIR)
set handoff_dir [file join $build_dir handoff]
set work_dir [file join $build_dir handoff_work]
file mkdir $handoff_dir $work_dir
set mode $env(MODE)
set view $env(VIEW)

# A timing view is written with its corner alone, because with several
# corners loaded every model gets the slow clock-to-output. The constraints
# take the reference register of the port budgets that lies nearest the
# mean clock arrival at all three corners, as the final layout's timing
# does.
if {$view eq "timing"} {
  set corner $env(CORNER)
  set corners [list $corner]
} else {
  set corners {slow typical fast}
}
define_corners {*}$corners
foreach corner $corners {
  set channel [open [file join $env(PLATFORM_DIR) liberty_$corner.txt] r]
  foreach liberty [split [string trim [read $channel]] "\n"] {
    read_liberty -corner $corner $liberty
  }
  close $channel
}
read_db [file join $build_dir final impu.odb]
source [file join [file dirname [file normalize [info script]]] settings.tcl]

# constraints of the mode
set sdc [dict get [dict create func $env(SDC_FUNC) shift $env(SDC_SHIFT)] $mode]

# The timing model counts the port driver of set_driving_cell into every
# arc, which the top level then counts again, so the model is written from a
# copy of the constraints without it.
# The model also relates every arc of a clock to the first of its pins, and
# leaves the others unmarked, so a clock on several pins (scan_clk on
# core_clk and cfg_clk) becomes one clock a pin in the copy, with the same
# period.
if {$view eq "timing"} {
  set channel [open $sdc r]
  set lines [split [read $channel] "\n"]
  close $channel
  set sdc [file join $work_dir impu_${mode}_model.sdc]
  set channel [open $sdc w]
  foreach line $lines {
    if {[string match "set_driving_cell*" [string trim $line]]} {
      continue
    }
    if {[regexp {^create_clock -name (\S+) (.*)\[get_ports \{([^\}]+)\}\]\s*$} $line -> name options ports] && [llength $ports] > 1} {
      puts $channel "create_clock -name $name $options\[get_ports [lindex $ports 0]\]"
      foreach port [lrange $ports 1 end] {
        puts $channel "create_clock -name ${name}_$port $options\[get_ports $port\]"
      }
      continue
    }
    puts $channel $line
  }
  close $channel
}

# The port budgets take their reference register from the clock arrivals,
# so the parasitics come first. The loads of the constraints need the SPEF
# read once more.
set spef [file join $build_dir final impu.spef]
foreach corner $corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $sdc
foreach corner $corners {
  read_spef -corner $corner $spef
}

if {$view eq "timing"} {
  set corner [lindex $corners 0]
  write_timing_model -library_name impu_${mode}_$corner [file join $handoff_dir impu_${mode}_$corner.lib]
} else {
  write_sdc [file join $handoff_dir impu_$mode.sdc]
}
