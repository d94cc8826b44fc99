# PORT REGISTERS
# A register that a port drives or that drives a port alone is moved next to its pin after global placement, so that
# the port's budget pays only for the pin's own wire. Legalization then packs them into the rows nearest the pin.
proc port_register {port} {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} {
        return ""
    }
    if {[get_property $port direction] eq "input"} {
        set pins [get_pins -quiet -of_objects $net -filter "direction == input"]
    } else {
        set pins [get_pins -quiet -of_objects $net -filter "direction == output"]
    }
    if {[llength $pins] != 1} {
        return ""
    }
    set cell [get_cells -of_objects $pins]
    if {![get_property [get_lib_cells -of_objects $cell] is_sequential]} {
        return ""
    }
    return $cell
}

proc port_register_nets {} {
    set nets {}
    foreach port [get_ports *] {
        if {[port_register $port] ne ""} {
            lappend nets [get_nets -of_objects $port]
        }
    }
    return $nets
}

proc place_port_registers {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set moved 0
    foreach port [get_ports *] {
        set cell [port_register $port]
        if {$cell eq ""} continue
        set term [$block findBTerm [get_full_name $port]]
        set pin_box [[lindex [$term getBPins] 0] getBBox]
        set inst [$block findInst [get_full_name $cell]]
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - $height / 2}]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
        $inst setLocation $x $y
        incr moved
    }
    puts "PORTS: $moved port registers moved to their pins"
}
