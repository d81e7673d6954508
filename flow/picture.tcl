# Layout picture from a DEF: cells and the upper routing layers, lower layers hidden

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lef [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}] {
  read_lef $lef
}
read_def $::env(IN_DEF)

set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 500}]
save_image -width $width \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} -display_option {Layers/M3 false} \
  $::env(OUT_PNG)
