# Layout picture from a DEF
# usage: DEF=... IMAGE=... PLATFORM_DIR=... [RESOLUTION=um per pixel] QT_QPA_PLATFORM=offscreen openroad -exit scripts/picture.tcl

set channel [open [file join $env(PLATFORM_DIR) lef.txt] r]
set lefs [split [string trim [read $channel]] "\n"]
close $channel
foreach lef $lefs {
  read_lef $lef
}
read_def $env(DEF)

# Supply straps would cover the cells, so they are left out.
set resolution 0.5
if {[info exists env(RESOLUTION)]} {
  set resolution $env(RESOLUTION)
}
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $env(IMAGE)
