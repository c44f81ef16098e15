# Picture of the placed layout
source flow/lib/layout.tcl
source flow/propus_bme/setup.tcl

read_physical_libraries
read_def $layout_dir/place.def

save_image -width 2000 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Instances/Physical/* false} \
  $layout_dir/place_full.png
