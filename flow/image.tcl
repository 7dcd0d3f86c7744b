source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def [file join $build_dir placed.def]

# cells and macros, without the supply grid
save_image -resolution 0.25 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  [file join $build_dir placed_full.png]
