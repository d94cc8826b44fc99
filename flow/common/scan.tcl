# Swaps every flop for its scan twin, with the scan enable on SCE. The scan data pins stay open until stitching.
proc scan_swap {} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]
    set flops [lmap inst [$block getInsts] {
        if {![dict exists $::scan_flops [[$inst getMaster] getName]]} continue
        set inst
    }]
    foreach inst $flops {
        set master [[ord::get_db] findMaster [dict get $::scan_flops [[$inst getMaster] getName]]]
        set name [$inst getName]
        set group [$inst getGroup]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $master $name]
        foreach {pin net} $pins {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SCE] connect $enable
        if {$group ne "NULL"} {
            $group addInst $flop
        }
    }
    puts "SCAN: [llength $flops] flops swapped"
}

proc chain_end_allowed {flop} {
    if {[string match $::scan_first_stages [string map {\\ {}} [$flop getName]]]} {
        return 0
    }
    set reset [[$flop findITerm RESET_B] getNet]
    if {$reset eq "NULL"} {
        return 0
    }
    foreach iterm [$reset getITerms] {
        if {[$iterm isOutputSignal] && [dict exists $::tie_outputs [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# Orders the scan flops into chains by place and joins them from scan_in to scan_out. Each chain takes one column of
# the core with an even share of the flops, runs north through the column's west half and back south through its
# east half, so that both of its ends lie at the south edge near the test pins.
proc scan_stitch {} {
    set block [ord::get_db_block]
    set masters [dict values $::scan_flops]
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set count [llength $flops]
    set chains $::scan_chains
    set first [expr {[info exists ::scan_first_chain] ? $::scan_first_chain : 0}]
    set length [expr {int(ceil(double($count) / $chains))}]
    if {$length > $::scan_chain_limit} {
        error "$count scan flops make chains of $length, over the limit of $::scan_chain_limit"
    }
    if {$length > $::scan_chain_aim} {
        puts "SCAN: chains of $length flops pass the aim of $::scan_chain_aim"
    }

    file mkdir $::build/reports
    set listing [open $::build/reports/scan_chains.txt w]
    set by_x [lsort -integer -index 1 $flops]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set column [lrange $by_x [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        set half [expr {[llength $column] / 2}]
        set column [lsort -integer -index 1 $column]
        set north [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]]
        set south [lsort -integer -decreasing -index 2 [lrange $column $half end]]
        set order [lmap flop [concat $north $south] { lindex $flop 0 }]

        # A chain ends on the nearest flop that is neither the first stage of a synchronizer nor a register without a
        # reset, so that scan_out holds a known value after reset in functional mode.
        for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
            if {[chain_end_allowed [lindex $order $index]]} break
        }
        if {$index < 0} {
            error "chain $chain has no flop that may end it"
        }
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

        set port [expr {$first + $chain}]
        set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
        foreach flop $order {
            [$flop findITerm SCD] connect $previous
            set output [$flop findITerm Q]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_[$flop getName]"]
                $output connect $previous
            }
            puts $listing "$port [string map {\\ {}} [$flop getName]]"
        }
        connect_output "scan_out\[$port\]" $previous
        puts "SCAN: chain $port holds [llength $order] flops"
    }
    close $listing
}

# Drives an output port from a net in place of the constant that held it.
proc connect_output {port net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        drop_unloaded $old
    }
    $bterm connect $net
}

# Removes a net that reaches no load, with its driver and, in turn, what fed only that driver.
proc drop_unloaded {net} {
    if {[llength [$net getBTerms]] > 0} return
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] > 0} return
    set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs [lmap iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            $iterm getNet
        }]
        set outputs [lmap iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            $iterm getNet
        }]
        if {[llength $outputs] > 0} continue
        odb::dbInst_destroy $inst
        foreach input $inputs {
            drop_unloaded $input
        }
    }
}
