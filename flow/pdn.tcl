# Power grid: rails, straps and the M7 pairs under the bumps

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
# checkerboard, so each bump column carries both nets. Its VDD and VSS M7
# straps run as a pair 2 um either side of the column's centre. Three more
# pairs run between the columns, every 10 um, without feed points: with a
# pair only every 20 um, the grids of the row channels and of some bank
# columns reached M7 only through 170 um of M5 and dropped over 200 mV.
# Every channel and bank column is now crossed by a pair.
set bump_pitch 40.0
set bump_first 20.0
set pair_offset 2.0
set m7_width 0.544
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width \
  -spacing [expr {2 * $pair_offset - $m7_width}] \
  -pitch [expr {$bump_pitch / 4}] \
  -offset [expr {$bump_first - $pair_offset}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The generated V6 arrays stand closer than the via spacing rule allows,
# so the cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# buffer banks
# The east-west data crosses the bank columns on M6 alone, so the banks
# get their own grid with M6 straps at three times the core pitch. They
# draw 1.5 mW each over 1,400 um2, about 1 uW/um2.
define_pdn_grid -name buffer -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid buffer -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid buffer -layer M6 -width 0.288 -spacing 0.096 -pitch 16.2 -offset 0.513
add_pdn_connect -grid buffer -layers {M4 M5}
add_pdn_connect -grid buffer -layers {M5 M6}
add_pdn_connect -grid buffer -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs
# Their supply pins are horizontal M4 bars; the core's M5 straps cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db [file join $build_dir 3_pdn.odb]
