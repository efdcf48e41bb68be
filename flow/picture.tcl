# Layout picture

source flow/config.tcl
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the cells, macros, halos and blockages without the metal layers
# In batch mode the display controls of the GUI have no effect, so the
# picture takes its options from save_image alone. At 3.2 um a pixel the
# file stays near 250 KB, and the macros are drawn clean (some finer scales
# fill them with a checkered pattern).
save_image -resolution 3.2 \
    -display_option {{Layers/*} false} \
    -display_option {Blockages/Placement true} \
    $::env(PICTURE_PNG)
