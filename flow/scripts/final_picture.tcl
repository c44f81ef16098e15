# Picture of the routed layout
source flow/lib/layout.tcl
source flow/propus_bme/setup.tcl

read_physical_libraries
read_def $layout_dir/final.def

# Fill and the supply mesh would hide the cells and signal wires, so they are left out.
save_image -width 2400 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $layout_dir/final_full.png
