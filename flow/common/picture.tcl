read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# PLACEMENT VIEW
# Cells, macros and pins only: the rails and straps would cover the core at this scale.
gui::show {
    gui::fit
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE)
} false
