# Power grid

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $env(BUILD_DIR)

set channel [open [file join $env(PLATFORM_DIR) liberty_slow.txt] r]
foreach liberty [split [string trim [read $channel]] "\n"] {
  read_liberty $liberty
}
close $channel
read_db [file join $build_dir 2_floorplan.odb]
source [file join $flow_dir settings.tcl]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and straps
# Bumps sit on a 40 um grid from (20, 20) um, VDD and VSS alternating in a
# checkerboard, so each bump column carries both nets. The deck allows M6
# and M7 wires of at most 0.64 um, so each strap is a bundle of 0.544 um
# wires on a 0.8 um pitch. Under each bump column a five-wire VSS strap runs
# 2 um west of the centre and a five-wire VDD strap 2 um east, and a bump
# lands on every wire of its own net's strap. Three-wire pairs run between
# the columns every 10 um. One M6 and M7 mesh covers the cells and the
# SRAMs alike. A separate grid over the buffer banks left the row channel
# between them tied to M7 only at the banks' far ends (over 200 mV of drop).
set bump_pitch 40.0
set bump_first 20.0
set pair_offset 2.0
set wire_width 0.544
set wire_pitch 0.8
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 bundles, by their distance from the bump column and their wire count
foreach {distance wires} {0 5 10 3 20 3 30 3} {
  for {set wire 0} {$wire < $wires} {incr wire} {
    set shift [expr {($wire - ($wires - 1) / 2.0) * $wire_pitch}]
    set ground_x [expr {$bump_first + $distance - $pair_offset - $shift}]
    set power_x [expr {$bump_first + $distance + $pair_offset + $shift}]
    add_pdn_stripe -grid core -layer M7 -width $wire_width -pitch $bump_pitch -offset $ground_x -nets VSS
    add_pdn_stripe -grid core -layer M7 -width $wire_width -pitch $bump_pitch -offset $power_x -nets VDD
  }
}

# At the east edge the last column's +20 VDD bundle falls past the die,
# which left the egress corner with 19 mV of VDD drop against 14 mV of VSS
# (full-rate workload). That bundle moves inside, 3 um west of its VSS one.
set core_width [expr {[[[ord::get_db_block] getCoreArea] dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set edge_column [expr {$bump_first + floor(($core_width - $bump_first) / $bump_pitch) * $bump_pitch}]
foreach distance {10 20 30} {
  set ground_x [expr {$edge_column + $distance - $pair_offset}]
  set power_x [expr {$edge_column + $distance + $pair_offset}]
  if {$ground_x + 1.5 * $wire_pitch < $core_width && $power_x + 1.5 * $wire_pitch >= $core_width} {
    for {set wire 0} {$wire < 3} {incr wire} {
      set x [expr {$ground_x - 3.0 + ($wire - 1) * $wire_pitch}]
      add_pdn_stripe -grid core -layer M7 -width $wire_width -pitch $bump_pitch -number_of_straps 1 -offset $x -nets VDD
    }
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The generated V6 arrays stand closer than the via spacing rule allows,
# so the cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs
# Their supply pins are horizontal M4 bars, which the core's M5 straps cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db [file join $build_dir 3_pdn.odb]
