# Layout picture from a DEF, drawn by the open OpenROAD build

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

save_image -width 1200 \
  -display_option {Misc/Instances/names false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_PNG)
