set report [open $::env(RESET_REPORT) w]
set path_limit $::env(RESET_PATH_LIMIT)

# LIBRARIES AND NETLIST
foreach lib $::env(RESET_LIBS) {
    read_liberty $lib
}
read_verilog $::env(RESET_NETLIST)
link_design $::env(RESET_TOP)

# FUNCTIONAL MODE
# In test mode each synchronizer passes rst_n straight to its output, which is not the functional hazard.
foreach port $::env(RESET_HELD) {
    set held [get_ports -quiet $port]
    if {$held eq ""} {
        puts "RESET missing_port $port"
        continue
    }
    set_case_analysis 0 $held
    puts "RESET held $port"
}
set reset [get_ports -quiet $::env(RESET_PORT)]
if {$reset eq ""} {
    puts "RESET missing_port $::env(RESET_PORT)"
}

# The timer leaves the clear and preset arcs of registers out of its paths unless told.
set sta_preset_clear_arcs_enabled 1

# TABLE MACROS
set instances {}
foreach cell [get_cells *] {
    dict set instances [get_full_name $cell] $cell
}
set functional {}
foreach entry $::env(RESET_MACROS) {
    lassign [split $entry =] name master
    if {![dict exists $instances $name]} {
        puts "RESET missing_macro $name"
        continue
    }
    set cell [dict get $instances $name]
    set linked [expr {[get_lib_cells -quiet -of_objects $cell] ni {"" NULL}}]
    puts "RESET macro $name [get_property $cell ref_name] $linked"
    foreach pin [get_pins -of_objects $cell] {
        set port [get_property $pin lib_pin_name]
        if {![regexp {^[AB]_(MEN|WEN|REN|ADDR|DIN|BM)(\[\d+\])?$} $port]} continue
        set net [get_nets -quiet -of_objects $pin]
        set connected [expr {$net ni {"" NULL}}]
        puts "RESET pin $name $port [get_property $pin direction] $connected"
        lappend functional $pin
    }
}

# Registers in the path are found where two points in a row lie on one sequential cell.
proc sequential {cell} {
    global sequential_cells
    set name [get_full_name $cell]
    if {![info exists sequential_cells($name)]} {
        set lib_cell [get_lib_cells -quiet -of_objects $cell]
        set sequential_cells($name) [expr {$lib_cell ni {"" NULL} && [get_property $lib_cell is_sequential]}]
    }
    return $sequential_cells($name)
}

proc crossings {path_end} {
    set found {}
    set previous {"" ""}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        set name [expr {$cell in {"" NULL} ? "" : [get_full_name $cell]}]
        lassign $previous previous_pin previous_name
        if {$name ne "" && $name eq $previous_name && [sequential $cell]} {
            lappend found [list $name [get_property $previous_pin lib_pin_name]]
        }
        set previous [list $pin $name]
    }
    return $found
}

proc write_path {file path_end} {
    foreach point [get_property $path_end points] {
        puts $file [format "    %10.3f  %s" [get_property $point arrival] [get_full_name [get_property $point pin]]]
    }
}

# TRACING
# A path from rst_n through the output of any register with an asynchronous pin must cross a clear or preset arc,
# which shows that the timer follows them in this netlist.
set cleared [get_cells -quiet -of_objects [all_registers -async_pins]]
set outputs [get_pins -quiet -of_objects $cleared -filter "direction == output"]
set probe {}
if {$reset ne "" && $outputs ne ""} {
    set probe [find_timing_paths -from $reset -through $outputs -unconstrained -group_path_count 1]
}
if {$probe ne "" && [crossings [lindex $probe 0]] ne ""} {
    lassign [lindex [crossings [lindex $probe 0]] 0] register pin
    puts "RESET traced $register $pin"
    puts $report "Tracing: rst_n through the $pin arc of $register"
    write_path $report [lindex $probe 0]
    puts $report ""
} else {
    puts "RESET traced none"
}

# PATHS
if {$reset ne "" && $functional ne ""} {
    set ends [find_timing_paths -from $reset -to $functional -unconstrained -unique_paths_to_endpoint \
        -endpoint_path_count $path_limit -group_path_count [expr {$path_limit * [llength $functional]}]]
    set count 0
    foreach path_end $ends {
        incr count
        set endpoint [get_full_name [get_property $path_end endpoint]]
        set crossed [crossings $path_end]
        if {$crossed eq ""} {
            puts "RESET path $count - - $endpoint"
            puts $report "Path $count: rst_n to $endpoint through no register"
        } else {
            lassign [lindex $crossed end] register pin
            puts "RESET path $count $register $pin $endpoint"
            puts $report "Path $count: rst_n through the $pin arc of $register to $endpoint"
        }
        write_path $report $path_end
        puts $report ""
    }
}
close $report
puts "RESET done"
