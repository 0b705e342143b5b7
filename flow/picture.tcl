# Picture of a layout from its DEF: memories and cells, without the grid
foreach lef $::env(FLOW_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} { set width $::env(PICTURE_WIDTH) }
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_PNG)
