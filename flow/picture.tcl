# Layout picture from a DEF, for the documents

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lef [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}] {
  read_lef $lef
}
read_def $::env(IN_DEF)

gui::set_display_controls "*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Layers/M7" visible true
gui::set_display_controls "Layers/M8" visible true
gui::set_display_controls "Layers/M9" visible true
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 800}] $::env(OUT_PNG)
