# Picture of the routed level

source flow/common.tcl

read_physical_views
read_db $build/final.odb

save_image -resolution 0.25 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Misc/Instances/Pins false} \
  $reports/final.png
