# SPARE CELLS
# Clusters of spare cells for a later metal-only change, placed at fixed sites on a grid over the level's rows before
# its logic is placed. Every spare input sits on a tie cell of its cluster, the diodes on a tie-low net, and the
# spare flops take the functional clock ahead of every gate, the scan enable, and a place in the nearest chain when
# the chains are stitched. Gates, diodes, ties and tie nets are kept from repair; the flops stay free for the tree
# builder, so every stage counts the spares against the list that the floorplan wrote.

# The cells of one cluster, in the order they are named.
set spare_cells {
    sg13g2_sdfrbp_1 2
    sg13g2_nand2_2 4 sg13g2_nor2_2 4 sg13g2_inv_2 4
    sg13g2_xor2_1 2 sg13g2_mux2_2 2 sg13g2_a21oi_1 2 sg13g2_o21ai_1 2 sg13g2_buf_4 2
    sg13g2_antennanp 2
    sg13g2_tielo 6 sg13g2_tiehi 1
}
set spare_flop sg13g2_sdfrbp_1
set spare_diode sg13g2_antennanp
set spare_tie_low {sg13g2_tielo L_LO}
set spare_tie_high {sg13g2_tiehi L_HI}
set spare_tie_fanout 8              ;# the kit's fanout limit, which sign-off holds on constant nets too
set spare_cluster_rows 4
set spare_clock clk
set spare_scan_enable scan_en
# The rows in front of an SRAM's address, clock and enable pins hold its input diodes and hold delay cells, and keep
# no cluster. Its data and mask pins are spread over its whole edge and are left open to clusters.
set spare_data_pins {_(DIN|DOUT|BM)\[[0-9]+\]$}

proc spare_um {dbu} {
    ord::dbu_to_microns $dbu
}

proc spare_box_overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Areas where no cluster may stand, in um: each macro with its halo, the rows in front of an SRAM's signal pins, the
# channels between macros stacked at most spare_channel apart, and every fence.
proc spare_keep_outs {} {
    set block [ord::get_db_block]
    set halo $::halo
    set depth [expr {$::halo + $::spare_pin_depth}]
    set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
    set boxes {}
    foreach inst $macros {
        set box [$inst getBBox]
        set x0 [spare_um [$box xMin]]
        set y0 [spare_um [$box yMin]]
        set x1 [spare_um [$box xMax]]
        set y1 [spare_um [$box yMax]]
        lappend boxes [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}] \
            "[$inst getName] and its halo"]
        if {[string match RM_* [[$inst getMaster] getName]]} {
            set pins {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set pin [[$iterm getMTerm] getName]
                if {[regexp $::spare_data_pins $pin]} continue
                lappend pins [$iterm getBBox]
            }
            if {[llength $pins] > 0} {
                set px0 [spare_um [tcl::mathfunc::min {*}[lmap pin $pins { $pin xMin }]]]
                set py0 [spare_um [tcl::mathfunc::min {*}[lmap pin $pins { $pin yMin }]]]
                set px1 [spare_um [tcl::mathfunc::max {*}[lmap pin $pins { $pin xMax }]]]
                set py1 [spare_um [tcl::mathfunc::max {*}[lmap pin $pins { $pin yMax }]]]
                lappend boxes [list [expr {$px0 - $depth}] [expr {$py0 - $depth}] [expr {$px1 + $depth}] \
                    [expr {$py1 + $depth}] "the rows in front of [$inst getName]'s address, clock and enable pins"]
            }
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set obox [$other getBBox]
            set ox0 [spare_um [$obox xMin]]
            set ox1 [spare_um [$obox xMax]]
            set oy1 [spare_um [$obox yMax]]
            set gap [expr {$y0 - $oy1}]
            if {$gap > 0 && $gap <= $::spare_channel && $ox0 < $x1 && $x0 < $ox1} {
                lappend boxes [list [expr {max($x0, $ox0) - $halo}] $oy1 [expr {min($x1, $ox1) + $halo}] $y0 \
                    "the channel between [$other getName] and [$inst getName]"]
            }
        }
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] \
                [spare_um [$box yMax]] "fence [$region getName]"]
        }
    }
    return $boxes
}

# The row that holds a span of sites, or "" where no row does.
proc spare_row {x0 y x1} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {abs([spare_um [$box yMin]] - $y) < 1e-3 && [spare_um [$box xMin]] <= $x0 + 1e-6 && [spare_um [$box xMax]] >= $x1 - 1e-6} {
            return $row
        }
    }
    return ""
}

# Packs the cluster's cells into rows, widest first, each into the row that is least full.
proc spare_rows {} {
    set widths {}
    set index 0
    foreach {master count} $::spare_cells {
        set width [spare_um [[[ord::get_db] findMaster $master] getWidth]]
        for {set n 0} {$n < $count} {incr n} {
            lappend widths [list $master $n $width $index]
            incr index
        }
    }
    set rows [lrepeat $::spare_cluster_rows {}]
    set used [lrepeat $::spare_cluster_rows 0.0]
    foreach cell [lsort -real -decreasing -index 2 [lsort -integer -index 3 $widths]] {
        set row 0
        for {set r 1} {$r < $::spare_cluster_rows} {incr r} {
            if {[lindex $used $r] < [lindex $used $row] - 1e-6} {
                set row $r
            }
        }
        lset rows $row [concat [lindex $rows $row] [list $cell]]
        lset used $row [expr {[lindex $used $row] + [lindex $cell 2]}]
    }
    list $rows [tcl::mathfunc::max {*}$used]
}

# The first keep-out or cluster that a box meets, with a gap of one site to other clusters.
proc spare_blocked {box keep_outs clusters} {
    foreach keep $keep_outs {
        if {[spare_box_overlaps $box $keep]} {
            return [lindex $keep 4]
        }
    }
    lassign $box x0 y0 x1 y1
    set grown [list [expr {$x0 - 0.48}] $y0 [expr {$x1 + 0.48}] $y1]
    foreach cluster $clusters {
        if {[spare_box_overlaps $grown [lrange $cluster 1 4]]} {
            return "cluster [lindex $cluster 0]"
        }
    }
    return ""
}

proc spare_on_rows {box} {
    lassign $box x0 y0 x1 y1
    for {set y $y0} {$y < $y1 - 1e-3} {set y [expr {$y + $::row_height}]} {
        if {[spare_row $x0 $y $x1] eq ""} {
            return 0
        }
    }
    return 1
}

# Standard-cell sites sampled about every 10 um along each third row, as centres.
proc spare_sites {} {
    set sites {}
    set index 0
    foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
            [[ord::get_db_block] getRows]] {
        if {[incr index] % 3 != 1} continue
        set box [$row getBBox]
        set y [expr {([spare_um [$box yMin]] + [spare_um [$box yMax]]) / 2}]
        for {set x [expr {[spare_um [$box xMin]] + 0.24}]} {$x < [spare_um [$box xMax]]} {set x [expr {$x + 9.6}]} {
            lappend sites [list $x $y]
        }
    }
    return $sites
}

proc spare_distance {site box} {
    lassign $site x y
    lassign $box x0 y0 x1 y1
    expr {($x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)) + ($y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0))}
}

# Each sampled site's Manhattan distance to its nearest cluster box.
proc spare_distances {sites clusters} {
    lmap site $sites {
        set nearest 1e9
        foreach cluster $clusters {
            set nearest [expr {min($nearest, [spare_distance $site [lrange $cluster 1 4]])}]
        }
        set nearest
    }
}

proc spare_farthest {sites clusters} {
    set far {0 0 -1}
    foreach site $sites distance [spare_distances $sites $clusters] {
        if {$distance > [lindex $far 2]} {
            set far [list {*}$site $distance]
        }
    }
    return $far
}

# The free place nearest each of the farthest sites, taking sites at least 50 um apart, farthest first.
proc spare_candidates {sites distances keep_outs clusters width height} {
    set block [ord::get_db_block]
    set row [lindex [$block getRows] 0]
    set site_width [spare_um [$row getSpacing]]
    set left [spare_um [[$row getBBox] xMin]]
    set bottom [spare_um [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] yMin }]]]
    set ranked [lsort -real -decreasing -index 2 [lmap site $sites distance $distances { list {*}$site $distance }]]
    set targets {}
    foreach site $ranked {
        lassign $site x y
        if {[llength $targets] >= 24} break
        set near 0
        foreach target $targets {
            if {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1]) < 50} {
                set near 1
                break
            }
        }
        if {!$near} {
            lappend targets [list $x $y]
        }
    }
    set candidates {}
    foreach target $targets {
        lassign $target far_x far_y
        foreach place [lsort -real -index 2 [lmap site $sites {
                lassign $site x y
                list $x $y [expr {abs($x - $far_x) + abs($y - $far_y)}]
            }]] {
            lassign $place x y
            set x0 [expr {$left + $site_width * round(($x - $width / 2 - $left) / $site_width)}]
            set y0 [expr {$bottom + $::row_height * round(($y - $height / 2 - $bottom) / $::row_height)}]
            set box [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
            if {[spare_blocked $box $keep_outs $clusters] eq "" && [spare_on_rows $box]} {
                lappend candidates [list $box $far_x $far_y]
                break
            }
        }
    }
    return $candidates
}

# Places every cluster and returns their names with their boxes.
proc place_spare_clusters {} {
    set block [ord::get_db_block]
    set site_width [spare_um [[lindex [$block getRows] 0] getSpacing]]
    set row_height $::row_height

    # The grid spans the rows, which cover the core of a partition and the strip of the top.
    set row_boxes [lmap row [$block getRows] { $row getBBox }]
    set left [spare_um [tcl::mathfunc::min {*}[lmap box $row_boxes { $box xMin }]]]
    set bottom [spare_um [tcl::mathfunc::min {*}[lmap box $row_boxes { $box yMin }]]]
    set right [spare_um [tcl::mathfunc::max {*}[lmap box $row_boxes { $box xMax }]]]
    set top [spare_um [tcl::mathfunc::max {*}[lmap box $row_boxes { $box yMax }]]]
    lassign $::spare_grid columns grid_rows
    lassign [spare_rows] packing width
    set width [expr {$site_width * ceil($width / $site_width)}]
    set height [expr {$::spare_cluster_rows * $row_height}]
    set keep_outs [spare_keep_outs]
    foreach keep $keep_outs {
        puts [format "SPARES: keep-out %.2f %.2f to %.2f %.2f, %s" {*}$keep]
    }
    puts [format "SPARES: %d by %d grid over %.2f %.2f to %.2f %.2f, clusters %.2f x %.2f um" \
        $columns $grid_rows $left $bottom $right $top $width $height]

    # A grid point whose cluster would meet a keep-out is moved. Each moved cluster, in grid order, goes to the free
    # place nearest the standard-cell site that lies farthest from every cluster so far, so that the reach of the
    # clusters stays short around the macros.
    set sites [spare_sites]
    set clusters {}
    set moved {}
    for {set j 0} {$j < $grid_rows} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            set cx [expr {$left + ($i + 0.5) * ($right - $left) / $columns}]
            set cy [expr {$bottom + ($j + 0.5) * ($top - $bottom) / $grid_rows}]
            set x0 [expr {$left + $site_width * round(($cx - $width / 2 - $left) / $site_width)}]
            set y0 [expr {$bottom + $row_height * round(($cy - $height / 2 - $bottom) / $row_height)}]
            set box [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
            set hit [spare_blocked $box $keep_outs $clusters]
            if {$hit ne "" || ![spare_on_rows $box]} {
                lappend moved [list $i $j $cx $cy [expr {$hit eq "" ? "no rows" : $hit}]]
                continue
            }
            set name "spare_${i}_${j}"
            place_spare_cluster $name $packing $x0 $y0
            lappend clusters [list $name {*}$box]
            puts [format "SPARES: %s at %.2f %.2f, its grid point %.2f %.2f" $name $x0 $y0 $cx $cy]
        }
    }
    foreach point $moved {
        lassign $point i j cx cy reason
        set distances [spare_distances $sites $clusters]
        set best {}
        foreach candidate [spare_candidates $sites $distances $keep_outs $clusters $width $height] {
            lassign $candidate box far_x far_y
            set reach 0.0
            set total 0.0
            foreach site $sites distance $distances {
                set distance [expr {min($distance, [spare_distance $site $box])}]
                set reach [expr {max($reach, $distance)}]
                set total [expr {$total + $distance}]
            }
            if {$best eq "" || $reach < [lindex $best 1] - 1e-6 || \
                    (abs($reach - [lindex $best 1]) <= 1e-6 && $total < [lindex $best 2])} {
                set best [list $box $reach $total $far_x $far_y]
            }
        }
        if {$best eq ""} {
            error "spare cluster $i,$j finds no free place"
        }
        lassign $best box reach total far_x far_y
        lassign $box x0 y0
        set name "spare_${i}_${j}"
        place_spare_cluster $name $packing $x0 $y0
        lappend clusters [list $name {*}$box]
        puts [format "SPARES: %s at %.2f %.2f, its grid point %.2f %.2f in %s, beside the far site %.2f %.2f, reach %.1f um" \
            $name $x0 $y0 $cx $cy $reason $far_x $far_y $reach]
    }
    lassign [spare_farthest $sites $clusters] far_x far_y far_distance
    puts [format "SPARES: farthest sampled site %.2f %.2f, %.1f um from a cluster" $far_x $far_y $far_distance]
    connect_spare_clusters
    record_spares
    return $clusters
}

proc place_spare_cluster {name packing x0 y0} {
    set block [ord::get_db_block]
    set row_index 0
    foreach cells $packing {
        set y [expr {$y0 + $row_index * $::row_height}]
        set x $x0
        set row_width [tcl::mathop::+ 0 {*}[lmap cell $cells { lindex $cell 2 }]]
        set row [spare_row $x $y [expr {$x + $row_width}]]
        if {$row eq ""} {
            error [format "spare cluster %s: no row holds %.2f to %.2f at y %.2f" $name $x [expr {$x + $row_width}] $y]
        }
        foreach cell [lsort -integer -index 3 $cells] {
            lassign $cell master n width
            set kind [string map {sg13g2_ ""} $master]
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${name}_${kind}_$n"]
            $inst setOrient [$row getOrient]
            $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
            $inst setPlacementStatus FIRM
            set x [expr {$x + $width}]
        }
        incr row_index
    }
}

# The spare instances of a cluster, by master, in name order.
proc spare_instances {cluster master} {
    set kind [string map {sg13g2_ ""} $master]
    set found {}
    for {set n 0} {1} {incr n} {
        set inst [[ord::get_db_block] findInst "${cluster}_${kind}_$n"]
        if {$inst eq "NULL"} break
        lappend found $inst
    }
    return $found
}

proc spare_clusters {} {
    lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(spare_\d+_\d+)_} [$inst getName] -> cluster]} continue
        set cluster
    }]
}

proc connect_spare_clusters {} {
    set block [ord::get_db_block]
    set clock [[$block findBTerm $::spare_clock] getNet]
    set enable [[$block findBTerm $::spare_scan_enable] getNet]
    lassign $::spare_tie_low low_master low_pin
    lassign $::spare_tie_high high_master high_pin
    foreach cluster [spare_clusters] {
        set lows [lmap tie [spare_instances $cluster $low_master] {
            set net [odb::dbNet_create $block "[$tie getName]_net"]
            [$tie findITerm $low_pin] connect $net
            set net
        }]
        set highs [lmap tie [spare_instances $cluster $high_master] {
            set net [odb::dbNet_create $block "[$tie getName]_net"]
            [$tie findITerm $high_pin] connect $net
            set net
        }]
        # Gates' inputs first, then the flops' D and the diodes, eight to a tie-low cell.
        set low_loads {}
        set flops [spare_instances $cluster $::spare_flop]
        foreach {master count} $::spare_cells {
            if {$master in [list $::spare_flop $::spare_diode $low_master $high_master]} continue
            foreach inst [spare_instances $cluster $master] {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend low_loads $iterm
                    }
                }
            }
        }
        foreach flop $flops {
            lappend low_loads [$flop findITerm D]
        }
        foreach diode [spare_instances $cluster $::spare_diode] {
            lappend low_loads [$diode findITerm A]
        }
        if {[llength $low_loads] > $::spare_tie_fanout * [llength $lows]} {
            error "$cluster has [llength $low_loads] inputs to tie low, over [llength $lows] x $::spare_tie_fanout"
        }
        set index 0
        foreach iterm $low_loads {
            $iterm connect [lindex $lows [expr {$index / $::spare_tie_fanout}]]
            incr index
        }
        foreach flop $flops {
            [$flop findITerm RESET_B] connect [lindex $highs 0]
            [$flop findITerm CLK] connect $clock
            [$flop findITerm SCE] connect $enable
        }
        foreach inst [concat {*}[lmap {master count} $::spare_cells {
                if {$master eq $::spare_flop} continue
                spare_instances $cluster $master
            }]] {
            $inst setDoNotTouch 1
        }
        foreach net [concat $lows $highs] {
            $net setDoNotTouch 1
        }
    }
}

# The list that every later stage is held to: each spare's master, place and orientation.
proc spare_lines {} {
    set lines {}
    foreach cluster [spare_clusters] {
        foreach {master count} $::spare_cells {
            foreach inst [spare_instances $cluster $master] {
                lassign [$inst getLocation] x y
                lappend lines [format "%s %s %.3f %.3f %s %s" [$inst getName] [[$inst getMaster] getName] \
                    [spare_um $x] [spare_um $y] [$inst getOrient] [$inst getPlacementStatus]]
            }
        }
    }
    return $lines
}

proc record_spares {} {
    file mkdir $::build/reports
    set channel [open $::build/reports/spares.txt w]
    puts $channel [join [spare_lines] "\n"]
    close $channel
}

# Fails a stage that lost, moved or resized a spare, or took a spare input off its tie.
proc check_spares {stage} {
    if {![info exists ::spare_grid]} return
    set file $::build/reports/spares.txt
    if {![file exists $file]} {
        error "no spare list from the floorplan in $file"
    }
    set channel [open $file]
    set expected [split [string trim [read $channel]] "\n"]
    close $channel
    lassign $::spare_grid columns rows
    set cells [expr {[tcl::mathop::+ {*}[lmap {master count} $::spare_cells { set count }]]}]
    if {[llength $expected] != $columns * $rows * $cells} {
        error "the spare list holds [llength $expected] cells, not $columns x $rows x $cells"
    }
    set found [spare_lines]
    set lost [lmap line $expected { if {$line in $found} continue; set line }]
    set added [lmap line $found { if {$line in $expected} continue; set line }]
    if {[llength $lost] || [llength $added]} {
        error "$stage: [llength $lost] spares lost or moved, such as [lindex $lost 0]; now [lindex $added 0]"
    }
    set loose {}
    foreach cluster [spare_clusters] {
        foreach {master count} $::spare_cells {
            if {$master in [list [lindex $::spare_tie_low 0] [lindex $::spare_tie_high 0]]} continue
            foreach inst [spare_instances $cluster $master] {
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set pin [[$iterm getMTerm] getName]
                    if {$master eq $::spare_flop && $pin ni {D RESET_B}} continue
                    set net [$iterm getNet]
                    if {$net eq "NULL" || ![string match "${cluster}_tie*" [$net getName]]} {
                        lappend loose "[$inst getName]/$pin"
                    }
                }
            }
        }
    }
    if {[llength $loose]} {
        error "$stage: [llength $loose] spare inputs off their ties, such as [lindex $loose 0]"
    }
    puts "SPARES: $stage holds [llength $found] spare cells in [llength [spare_clusters]] clusters, in place and tied"
}
