# ============================================================================
# layout_picture.tcl : routed layout picture with macros and notch
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_64x256 fakeram7_256x34} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(DEF)

# Supply straps, signal wires and fill are hidden, so that the macros, the
# clock tree and the empty notch stand out at this size.
save_image -width 640 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(IMAGE)
