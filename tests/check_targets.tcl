# Targets that the sign-off command does not measure
# usage: DEF=... PLATFORM_DIR=... [OUTLINE=1] openroad -no_init -exit tests/check_targets.tcl

# The outline is sized at 62% utilization from the synthesized netlist with
# its scan flops, so OUTLINE=1 holds a floorplan to that figure. On a later
# layout, where repair and the clock tree have raised it, the utilization is
# only printed.

set aspect_target 1.2
set aspect_tolerance 0.01
set utilization_target 62.0
set utilization_tolerance 1.0
set slvt_limit 28.0

set channel [open [file join $env(PLATFORM_DIR) lef.txt] r]
foreach lef [split [string trim [read $channel]] "\n"] {
  read_lef $lef
}
close $channel
read_def $env(DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set failed 0
proc result {ok text} {
  global failed
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failed
  }
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set aspect [expr {$height / $width}]
result [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] \
  [format "die %.2f x %.2f um, aspect %.4f (target %.2f)" $width $height $aspect $aspect_target]

# Utilization counts cells, taps and macros over the core, and leaves out
# fill and decap, which only take up what is left.
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
set logic 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  incr logic
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set utilization [expr {100.0 * $used / $core_area}]
if {[info exists env(OUTLINE)] && $env(OUTLINE)} {
  result [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "utilization %.2f%% (target %.0f%% +- %.0f)" $utilization $utilization_target $utilization_tolerance]
} else {
  puts [format "note  utilization %.2f%% after repair and the clock tree" $utilization]
}

set share [expr {$logic ? 100.0 * $slvt / $logic : 0.0}]
result [expr {$logic > 0 && $share <= $slvt_limit}] \
  [format "SLVT %d of %d instances, %.1f%% (at most %.0f%%)" $slvt $logic $share $slvt_limit]

puts "check_targets: $failed failed"
exit [expr {$failed ? 1 : 0}]
