# Layout picture from a DEF
# usage: DEF=... IMAGE=... PLATFORM_DIR=... QT_QPA_PLATFORM=offscreen openroad -exit scripts/picture.tcl

set channel [open [file join $env(PLATFORM_DIR) lef.txt] r]
set lefs [split [string trim [read $channel]] "\n"]
close $channel
foreach lef $lefs {
  read_lef $lef
}
read_def $env(DEF)

# Supply straps would cover the cells, so they are left out.
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $env(IMAGE)
