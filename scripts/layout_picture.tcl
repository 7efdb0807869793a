# Layout picture

source flow/settings.tcl

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(LAYOUT_DEF)

# Draw the macros and the wiring on M4 to M7, without fill, supplies or the lower layers
save_image -width 400 \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    -display_option {Layers/M3 false} \
    -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} \
    $::env(LAYOUT_PICTURE)
puts "picture: wrote $::env(LAYOUT_PICTURE)"
