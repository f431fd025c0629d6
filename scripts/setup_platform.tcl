#!/usr/bin/env tclsh
# Seven-metal ASAP7 platform for this block, written into the build folder.
# usage: tclsh scripts/setup_platform.tcl OUTPUT_DIR

package require json

if {[llength $argv] != 1} {
  puts stderr "usage: setup_platform.tcl OUTPUT_DIR"
  exit 2
}
set output_dir [file normalize [lindex $argv 0]]
set kit_dir [file join $env(FLOW_HOME) platforms asap7]
set lib_dir [file join $kit_dir lib NLDM]
set lef_dir [file join $kit_dir lef]
file mkdir $output_dir

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path.tmp w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.tmp $path
}

# technology LEF without M8, M9, V7 and V8
# Layers go by name, vias and via rules by any layer they use. V9 joins M9
# to the pad layer, so it goes with M9, and the pad layer above is then
# joined to nothing. The router refuses a stack with a cut layer that has
# no via, so both go. Everything else is kept as the kit has it, so its
# decks apply.
set removed_layers {M8 M9 V7 V8 V9 Pad}
set tech_source [file join $lef_dir asap7_tech_1x_201209.lef]
set kept {}
set block {}
set block_name {}
set block_dropped 0
set dropped_blocks {}

foreach line [split [read_file $tech_source] "\n"] {
  if {$block_name eq {}} {
    if {[regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
      set block_name $name
      set block [list $line]
      set block_dropped [expr {$kind eq "LAYER" && $name in $removed_layers}]
      continue
    }
    lappend kept $line
    continue
  }

  lappend block $line
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> used] && $used in $removed_layers} {
    set block_dropped 1
  }
  if {[regexp "^END\\s+[string map {. \\.} $block_name]\\s*$" $line]} {
    if {$block_dropped} {
      lappend dropped_blocks $block_name
    } else {
      lappend kept {*}$block
    }
    set block_name {}
  }
}

if {$block_name ne {}} {
  puts stderr "setup_platform: $tech_source ends inside $block_name"
  exit 1
}

set expected {M8 M9 V7 V8 V9 Pad VIA9Pad VIA89 VIA78 Pad_M9 M9_M8 M8_M7}
if {[lsort $dropped_blocks] ne [lsort $expected]} {
  puts stderr "setup_platform: removed [lsort $dropped_blocks], expected [lsort $expected]"
  exit 1
}

set tech_lef [file join $output_dir asap7_tech_7m.lef]
write_file $tech_lef [join $kept "\n"]

# macros from the design description
set design [json::json2dict [read_file design.json]]
set macros [dict get $design macros]

# LEF list, technology first
set lef_files [list $tech_lef]
foreach flavour {L SL R} {
  lappend lef_files [file join $lef_dir asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
foreach macro $macros {
  lappend lef_files [file join $lef_dir $macro.lef]
}

# Liberty lists by corner
# LVT comes first and sets the units. RVT is there only for the port driver
# that the constraints name (BUFx4_ASAP7_75t_R).
set corners {slow SS 211120 220122 220123 typical TT 211120 220122 220123 fast FF 211120 220122 220123}
foreach {role corner logic_date buffer_date sequential_date} $corners {
  set libraries {}
  foreach flavour {LVT SLVT} {
    lappend libraries \
      [file join $lib_dir asap7sc7p5t_AO_${flavour}_${corner}_nldm_${logic_date}.lib.gz] \
      [file join $lib_dir asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_${buffer_date}.lib.gz] \
      [file join $lib_dir asap7sc7p5t_OA_${flavour}_${corner}_nldm_${logic_date}.lib.gz] \
      [file join $lib_dir asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_${logic_date}.lib.gz] \
      [file join $lib_dir asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_${sequential_date}.lib]
  }
  lappend libraries \
    [file join $lib_dir asap7sc7p5t_SEQ_RVT_${corner}_nldm_${sequential_date}.lib] \
    [file join $lib_dir asap7sc7p5t_INVBUF_RVT_${corner}_nldm_${buffer_date}.lib.gz]

  # the SRAMs have only a typical view, which every corner reads
  foreach macro $macros {
    lappend libraries [file join $lib_dir $macro.lib]
  }
  write_file [file join $output_dir liberty_$role.txt] "[join $libraries \n]\n"
}

# cell GDS for the merge
# The kit ships no layout for its fakeram macros, so they stay empty.
set gds_files {}
foreach flavour {L SL R} {
  lappend gds_files [file join $kit_dir gds asap7sc7p5t_28_${flavour}_220121a.gds]
}

# KLayout technology pointing at the seven-metal LEF
set layout_tech [read_file [file join $kit_dir KLayout asap7.lyt]]
set lef_entries {}
foreach lef $lef_files {
  append lef_entries "<lef-files>$lef</lef-files>"
}
regsub {<lef-files>[^<]*</lef-files>} $layout_tech $lef_entries layout_tech
write_file [file join $output_dir asap7.lyt] $layout_tech
file copy -force [file join $kit_dir KLayout asap7.lyp] [file join $output_dir asap7.lyp]

write_file [file join $output_dir lef.txt] "[join $lef_files \n]\n"
write_file [file join $output_dir gds.txt] "[join $gds_files \n]\n"

# every listed file must exist
foreach list {lef.txt gds.txt liberty_slow.txt liberty_typical.txt liberty_fast.txt} {
  foreach path [split [string trim [read_file [file join $output_dir $list]]] "\n"] {
    if {![file exists $path]} {
      puts stderr "setup_platform: $list names a missing file $path"
      exit 1
    }
  }
}

puts "setup_platform: wrote $output_dir, removed [join [lsort $dropped_blocks] {, }]"
