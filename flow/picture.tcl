set level $::env(LEVEL)
source flow/$level.cfg.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}
foreach partition $blocks {
  read_lef build/$partition/$partition.lef
}
read_def $::env(DEF_IN)

# VIEW
# Cells, macros, blockages and rails, without signal wires, pin shapes and the TopMetal1 straps.
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {"Nets/Signal" false} \
  -display_option {"Nets/Clock" false} \
  -display_option {"Shape Types/Pins" false} \
  -display_option {"Layers/TopMetal1" false} \
  -display_option {"Misc/Scale bar" true} \
  $::env(IMAGE_OUT)
