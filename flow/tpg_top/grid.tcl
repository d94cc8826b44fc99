# SUPPLY NETS
foreach {net patterns} $supply_pins {
    foreach pattern $patterns {
        add_global_connection -net $net -pin_pattern $pattern {*}[expr {$net eq "VDD" ? "-power" : "-ground"}]
    }
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 straps cross the whole die, and the pad ring feeds both of their ends. In the strip they reach the rails
# through Metal4 stripes.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal4 -width $stripe_width -pitch $stripe_pitch -offset [expr {$stripe_pitch / 4}] \
    -spacing [expr {$stripe_pitch / 2 - $stripe_width}]
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}] \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers [list Metal4 $strap_layer]

# PARTITIONS
# A partition brings its supplies up as TopMetal1 stripes, which the straps cross.
define_pdn_grid -name partitions -macro -cells $partition -voltage_domains CORE
add_pdn_connect -grid partitions -layers [list TopMetal1 $strap_layer]

# SRAMS
# An SRAM has its supply pins on Metal4 only. Metal5 stripes cross them, and TopMetal1 stripes over the macro take
# those up to the straps, so that TopMetal1 stays free for signals elsewhere.
define_pdn_grid -name srams -macro -cells [list $ring_table $prim_buffer] -voltage_domains CORE
add_pdn_stripe -grid srams -layer $macro_strap_layer -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset $macro_strap_offset
add_pdn_stripe -grid srams -layer TopMetal1 -width $macro_strap_width -pitch [expr {5 * $macro_strap_pitch}] \
    -offset $macro_strap_offset
add_pdn_connect -grid srams -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid srams -layers [list $macro_strap_layer TopMetal1]
add_pdn_connect -grid srams -layers [list TopMetal1 $strap_layer]

pdngen
