read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# PLACEMENT VIEW
# The supply straps cover the whole die at this scale, so the picture shows cells, macros and pins only.
gui::show {
    gui::fit
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/names" visible true
    save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE)
} false
