# Layout picture

source flow/config.tcl
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the cells, macros, pins and grid
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Pins/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Blockages/*" visible true
save_image -resolution 1.0 $::env(PICTURE_PNG)
