set db [ord::get_db]
set core [$block getCoreArea]
lassign $SPARE_GRID columns rows
set region_width [expr {double([$core dx]) / $columns}]
set region_height [expr {double([$core dy]) / $rows}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# rows and blockages
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# Clusters keep the pin strip clear beyond each macro's halo, where the hold buffers of the macro inputs go.
set clearance [ord::microns_to_dbu [expr {$MACRO_PLACE_HALO + $MACRO_PIN_STRIP}]]
set keep_off {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_off [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
set rows_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# The parts of [x0, x1] on the row at y that no placement blockage covers.
proc free_spans {y x0 x1} {
    global blocked row_height
    set spans [list [list $x0 $x1]]
    foreach box $blocked {
        lassign $box bx0 by0 bx1 by1
        if {$by0 >= $y + $row_height || $by1 <= $y} continue
        set cut {}
        foreach span $spans {
            lassign $span a b
            if {$bx1 <= $a || $bx0 >= $b} {
                lappend cut $span
                continue
            }
            if {$bx0 > $a} {
                lappend cut [list $a $bx0]
            }
            if {$bx1 < $b} {
                lappend cut [list $bx1 $b]
            }
        }
        set spans $cut
    }
    return $spans
}

# A cluster fits where its rows lie on free rows and clear of the macros' pin strips.
proc fits {x y width} {
    global keep_off rows_at row_height SPARE_CLUSTER_ROWS
    foreach box $keep_off {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x + $width && $bx1 > $x && $by0 < $y + $SPARE_CLUSTER_ROWS * $row_height && $by1 > $y} {
            return 0
        }
    }
    for {set index 0} {$index < $SPARE_CLUSTER_ROWS} {incr index} {
        set row_y [expr {$y + $index * $row_height}]
        if {![dict exists $rows_at $row_y]} {
            return 0
        }
        set found 0
        foreach span [dict get $rows_at $row_y] {
            foreach part [free_spans $row_y {*}[lrange $span 0 1]] {
                if {[lindex $part 0] <= $x && [lindex $part 1] >= $x + $width} {
                    set found 1
                }
            }
        }
        if {!$found} {
            return 0
        }
    }
    return 1
}

# signal pins in bins of 2 um
set bin [ord::microns_to_dbu 2.0]
set used {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pins [llength [lsearch -all -not [lmap iterm [$inst getITerms] { $iterm getSigType }] {[PG]*}]]
    dict incr used "[expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]" $pins
}

# Signal pins per bin around a cluster's box, which the cluster's own wiring has to share.
proc density {x y width} {
    global bin used row_height SPARE_CLUSTER_ROWS
    set pins 0
    set count 0
    for {set column [expr {$x / $bin - 1}]} {$column <= ($x + $width) / $bin + 1} {incr column} {
        for {set row [expr {$y / $bin - 1}]} {$row <= ($y + $SPARE_CLUSTER_ROWS * $row_height) / $bin + 1} {incr row} {
            if {[dict exists $used "$column $row"]} {
                incr pins [dict get $used "$column $row"]
            }
            incr count
        }
    }
    expr {double($pins) / $count}
}

# registers of each clock
set register_counts {}
set clock_nets {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    dict set clock_nets $name [[$block findBTerm $port] getNet]
    foreach register [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $register]
        if {[[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        set column [expr {min($columns - 1, int(($x - [$core xMin]) / $region_width))}]
        set row [expr {min($rows - 1, int(($y - [$core yMin]) / $region_height))}]
        dict incr register_counts "$name $column $row"
    }
}
set main_clock ""
set main_count 0
foreach name [dict keys $clock_nets] {
    set count 0
    dict for {key found} $register_counts {
        if {[lindex $key 0] eq $name} {
            incr count $found
        }
    }
    if {$count > $main_count} {
        set main_clock $name
        set main_count $count
    }
}

# regions with rows
set clusters {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x0 [expr {[$core xMin] + round($column * $region_width)}]
        set y0 [expr {[$core yMin] + round($row * $region_height)}]
        set x1 [expr {[$core xMin] + round(($column + 1) * $region_width)}]
        set y1 [expr {[$core yMin] + round(($row + 1) * $region_height)}]
        set free 0.0
        dict for {y spans} $rows_at {
            set height [expr {min($y + $row_height, $y1) - max($y, $y0)}]
            if {$height <= 0} continue
            foreach span $spans {
                lassign $span a b
                if {min($b, $x1) <= max($a, $x0)} continue
                foreach part [free_spans $y [expr {max($a, $x0)}] [expr {min($b, $x1)}]] {
                    set free [expr {$free + max(0, [lindex $part 1] - [lindex $part 0]) * double($height)}]
                }
            }
        }
        set share [expr {$free / (double($x1 - $x0) * ($y1 - $y0))}]
        if {$share >= $SPARE_MIN_ROW_SHARE} {
            dict set clusters [format c%02dr%d $column $row] [list $column $row $x0 $y0 $x1 $y1 [list $main_clock]]
        }
    }
}

# Each other clock gets its flops in the clustered regions that hold most of its registers.
foreach name [dict keys $clock_nets] {
    if {$name eq $main_clock} continue
    set ranked {}
    dict for {label cluster} $clusters {
        lassign $cluster column row
        set key "$name $column $row"
        if {[dict exists $register_counts $key]} {
            lappend ranked [list $label [dict get $register_counts $key]]
        }
    }
    set ranked [lsort -integer -decreasing -index 1 [lsort -index 0 $ranked]]
    if {[llength $ranked] < $SPARE_DOMAIN_FLOPS} {
        error "spares: $name has registers in only [llength $ranked] clustered regions"
    }
    foreach entry [lrange $ranked 0 [expr {$SPARE_DOMAIN_FLOPS - 1}]] {
        set cluster [dict get $clusters [lindex $entry 0]]
        lset cluster 6 [concat [lindex $cluster 6] $name]
        dict set clusters [lindex $entry 0] $cluster
    }
}

# clusters
set spare_names {}
set report [open $stage_dir/spares.txt w]
dict for {label cluster} $clusters {
    lassign $cluster column row x0 y0 x1 y1 flop_clocks

    set cells {}
    foreach {master count} $SPARE_GATES {
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list spare_${label}_[string tolower [lindex [split $master _] 0]]_$index $master gate]
        }
    }
    foreach name $flop_clocks {
        lappend cells [list spare_${label}_flop_$name $SPARE_FLOP $name]
    }
    lappend cells [list spare_${label}_tie $SPARE_TIE tie]

    # Cells are dealt to the cluster's rows by width. Of the spots within a quarter region of the centre where those
    # rows fit free rows, with two sites to spare on each side, the cluster takes the one with the fewest pins around
    # it, so that it crowds neither the legalization nor the routes of dense logic such as the GFP CRC.
    set widths [lrepeat $SPARE_CLUSTER_ROWS 0]
    set slots {}
    foreach cell $cells {
        set width [[$db findMaster [lindex $cell 1]] getWidth]
        set slot [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
        lappend slots [list $slot [lindex $widths $slot]]
        lset widths $slot [expr {[lindex $widths $slot] + $width}]
    }
    set margin [expr {2 * $site_width}]
    set footprint [expr {[tcl::mathfunc::max {*}$widths] + 2 * $margin}]
    set height [expr {$SPARE_CLUSTER_ROWS * $row_height}]
    set centre_x [expr {($x0 + $x1) / 2.0}]
    set centre_y [expr {($y0 + $y1) / 2.0}]
    set reach [expr {min($x1 - $x0, $y1 - $y0) / 4.0}]

    set candidates {}
    dict for {y spans} $rows_at {
        if {$y < $y0 || $y + $height > $y1} continue
        foreach span $spans {
            lassign $span a b
            for {set x [expr {$a + $site_width * int(ceil(double(max(0, $x0 - $a)) / $site_width))}]} \
                    {$x + $footprint <= min($b, $x1)} {incr x [expr {2 * $site_width}]} {
                set distance [expr {hypot($x + $footprint / 2.0 - $centre_x, $y + $height / 2.0 - $centre_y)}]
                if {[fits $x $y $footprint]} {
                    lappend candidates [list $x $y $distance [density $x $y $footprint]]
                }
            }
        }
    }
    if {![llength $candidates]} {
        error "spares: no free rows for cluster $label"
    }
    set candidates [lsort -real -index 2 $candidates]
    set near [lmap candidate $candidates { if {[lindex $candidate 2] <= $reach} { set candidate } else continue }]
    set spot [lindex [expr {[llength $near] ? [lsort -real -index 3 $near] : $candidates}] 0]
    lassign $spot x y

    set tie_net [odb::dbNet_create $block spare_${label}_low]
    set placed {}
    foreach cell $cells slot $slots {
        lassign $cell name master role
        lassign $slot index offset
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        set row_y [expr {$y + $index * $row_height}]
        $inst setOrient [lindex [lindex [dict get $rows_at $row_y] 0] 2]
        $inst setLocation [expr {$x + $margin + $offset}] $row_y
        $inst setPlacementStatus PLACED
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set iterm [$inst findITerm [$mterm getName]]
            if {$role eq "tie" && [$mterm getIoType] eq "OUTPUT"} {
                $iterm connect $tie_net
            } elseif {$role ni {gate tie} && [$mterm getName] eq "CLK"} {
                $iterm connect [dict get $clock_nets $role]
            } elseif {$role ne "tie" && [$mterm getIoType] eq "INPUT"} {
                $iterm connect $tie_net
            }
        }
        lappend placed $inst
        lappend spare_names $name
    }

    # Gates, ties and tie nets are held through every repair. The flops stay free, because the tree builder cannot
    # hang a held flop on its clock (ODB-0370).
    foreach inst $placed {
        if {![string match *_flop_* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    $tie_net setDoNotTouch 1

    puts $report [format "%s %d %d %.3f %.3f %s" $label $column $row [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
        [join $flop_clocks ,]]
}
close $report
set spares_expected [lsort $spare_names]
puts "spares: [dict size $clusters] clusters, [llength $spare_names] cells with their ties"
