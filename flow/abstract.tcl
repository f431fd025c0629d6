# Abstract and pin order of the final layout

set build_dir $env(BUILD_DIR)
set handoff_dir [file join $build_dir handoff]
file mkdir $handoff_dir

read_db [file join $build_dir final impu.odb]

write_abstract_lef -bloat_occupied_layers [file join $handoff_dir impu.lef]

# pin order, edge by edge
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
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
