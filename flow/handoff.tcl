# Hand-off views of the final layout: abstract, timing model of one corner,
# constraints, and the pin order
# The flow runs this once per corner (CORNER = slow, typical or fast),
# because with several corners loaded every model gets the slow
# clock-to-output. The constraints read here have no set_driving_cell, which
# the model would otherwise count into every arc.

set build_dir $env(BUILD_DIR)
set platform_dir $env(PLATFORM_DIR)
set handoff_dir [file join $build_dir handoff]
file mkdir $handoff_dir
set corner $env(CORNER)

set channel [open [file join $platform_dir liberty_$corner.txt] r]
foreach liberty [split [string trim [read $channel]] "\n"] {
  read_liberty $liberty
}
close $channel
read_db [file join $build_dir final impu.odb]
source [file join [file dirname [file normalize [info script]]] settings.tcl]

# constraints without the drivers
set channel [open $env(SDC_FUNC) r]
set lines [split [read $channel] "\n"]
close $channel
set model_sdc [file join $handoff_dir impu_model.sdc]
set channel [open $model_sdc w]
foreach line $lines {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $channel $line
  }
}
close $channel
set ::clock_tree_built 1
read_sdc $model_sdc
read_spef [file join $build_dir final impu.spef]

write_timing_model -library_name impu_$corner [file join $handoff_dir impu_$corner.lib]

# abstract, constraints and pin order, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $handoff_dir impu.lef]
  write_sdc [file join $handoff_dir impu.sdc]

  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} {
        set edge west
        set along $y
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set along $y
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
        set along $x
      } else {
        set edge north
        set along $x
      }
      lappend pins [list $edge $along [$bterm getName] $layer $x $y]
    }
  }
  set channel [open [file join $handoff_dir impu_pins.txt] w]
  puts $channel "# edge position_um pin layer x_um y_um"
  foreach pin [lsort -index 0 [lsort -real -index 1 $pins]] {
    puts $channel [format "%s %.3f %s %s %.3f %.3f" {*}$pin]
  }
  close $channel
}
