source [file join [file dirname [info script]] settings.tcl]

# the placed design unless a stage's DEF is named
set image_stage placed
if {[info exists ::env(IMAGE_STAGE)]} {
    set image_stage $::env(IMAGE_STAGE)
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def [file join $build_dir ${image_stage}.def]

# cells, macros and signal wires, without the supply grid
save_image -resolution 0.25 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  [file join $build_dir ${image_stage}_full.png]
