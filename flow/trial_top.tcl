source [file dirname [info script]]/trial_top_settings.tcl
set_thread_count $::env(FLOW_THREADS)

set step $::env(FLOW_STEP)
set stage_dir $::env(FLOW_OUT)
file mkdir $stage_dir

proc save_stage {name} {
    global stage_dir
    write_db $stage_dir/$name.odb
    write_def $stage_dir/$name.def
}

proc microns {value} {
    ord::dbu_to_microns $value
}

proc on_grid {value offset pitch} {
    set steps [expr {($value - $offset) / $pitch}]
    expr {abs($steps - round($steps)) < 1e-3}
}

# A shape of the master where an instance places it, for the four orientations that keep the axes.
proc placed_box {inst box} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set origin [$inst getBBox]
    set x0 [$origin xMin]
    set y0 [$origin yMin]
    set xs [list [$box xMin] [$box xMax]]
    set ys [list [$box yMin] [$box yMax]]
    switch [$inst getOrient] {
        R0 { }
        MY { set xs [lmap x $xs { expr {$width - $x} }] }
        MX { set ys [lmap y $ys { expr {$height - $y} }] }
        R180 {
            set xs [lmap x $xs { expr {$width - $x} }]
            set ys [lmap y $ys { expr {$height - $y} }]
        }
        default { error "layout: orientation [$inst getOrient] of [$inst getName] is not handled" }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    list [expr {$x0 + [lindex $xs 0]}] [expr {$y0 + [lindex $ys 0]}] [expr {$x0 + [lindex $xs 1]}] \
        [expr {$y0 + [lindex $ys 1]}]
}

# pin shapes of an instance: net type, layer name and placed box in database units
proc pin_shapes {inst} {
    set shapes {}
    foreach mterm [[$inst getMaster] getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL"} continue
                lappend shapes [list [$mterm getName] [$mterm getSigType] [$layer getName] [placed_box $inst $box]]
            }
        }
    }
    return $shapes
}

if {$step eq "plan"} {

    # libraries and netlist
    read_lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
    read_lef $PLATFORM_DIR/lef/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $::env(TOP_LEF)
    read_verilog $::env(TOP_NETLIST)
    link_design $TOP_NAME
    set block [ord::get_db_block]

    # outline
    # Rows of instances must stand a whole number of strap pitches apart, so that every instance sits on the same strap
    # rows, and a whole number of M4 track pitches, so that the pins of every row stay on the tracks. The least common
    # multiple of the two is 120 um.
    set master [[$block findInst [lindex $TOP_INSTANCES 0]] getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    set track_pitch [lindex [lsearch -inline -index 0 [lmap {layer x_offset x_pitch y_offset y_pitch} $TRACKS {
        list $layer $y_pitch }] $IO_PLACER_H] 1]
    set nm_strap [expr {round($TOP_STRAP_PITCH * 1000)}]
    set nm_track [expr {round($track_pitch * 1000)}]
    set a $nm_strap
    set b $nm_track
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    set row_step [expr {$nm_strap / $a * $nm_track / 1000.0}]

    # A third instance that stands clear of the lower row in x needs only one row step, and one above the first
    # instance needs as many as clear its height.
    switch $TOP_ARRANGEMENT {
        diagonal {
            set row_pitch $row_step
            set die_width [expr {2 * $TOP_MARGIN + 3 * $width + $TOP_CHANNEL + $TOP_LANE_CHANNEL}]
        }
        stacked {
            set row_pitch [expr {$row_step * ceil($height / $row_step)}]
            set die_width [expr {2 * $TOP_MARGIN + 2 * $width + $TOP_CHANNEL}]
        }
        default {
            error "layout: arrangement $TOP_ARRANGEMENT is neither diagonal nor stacked"
        }
    }
    set die_height [expr {2 * $TOP_MARGIN + $row_pitch + $height}]
    # The core, and with it the rows and the cells' grid, stops short of the instances' outer edges, so that the margin
    # is left to the ports and the turns of their wires.
    set inset [expr {$TOP_MARGIN - $TOP_ROW_HALO_X}]
    initialize_floorplan -site $PLACE_SITE -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $inset $inset [expr {$die_width - $inset}] [expr {$die_height - $inset}]]
    puts [format "layout: block %.3f x %.3f um, %s, rows of instances %.0f um apart, die %.3f x %.3f um" \
        $width $height $TOP_ARRANGEMENT $row_pitch $die_width $die_height]

    foreach {layer x_offset x_pitch y_offset y_pitch} $TRACKS {
        make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
    }
    make_tracks M8
    make_tracks M9

    # pins of the abstract on one track grid
    # Each layer's pins must share one offset from the layer's tracks, so that one origin puts them all on tracks.
    foreach {layer x_offset x_pitch y_offset y_pitch} $TRACKS {
        dict set track_x $layer [list $x_offset $x_pitch]
        dict set track_y $layer [list $y_offset $y_pitch]
    }
    proc across_tracks {layer box} {
        global track_x track_y
        lassign $box x1 y1 x2 y2
        if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
            lassign [dict get $track_y $layer] offset pitch
            return [list [microns [expr {($y1 + $y2) / 2}]] $offset $pitch]
        }
        lassign [dict get $track_x $layer] offset pitch
        list [microns [expr {($x1 + $x2) / 2}]] $offset $pitch
    }
    set offsets {}
    foreach shape [pin_shapes [$block findInst [lindex $TOP_INSTANCES 0]]] {
        lassign $shape pin type layer box
        if {$type ne "SIGNAL"} continue
        lassign [across_tracks $layer $box] centre offset pitch
        set residue [expr {round(1000 * ($centre - $offset)) % round(1000 * $pitch)}]
        dict set offsets $layer [format %.3f [expr {$residue / 1000.0}]] 1
    }
    dict for {layer found} $offsets {
        if {[dict size $found] > 1} {
            error "layout: instance pins off their layer's tracks: the abstract's $layer pins lie at\
                [dict size $found] offsets from them ([lrange [dict keys $found] 0 3])"
        }
    }

    # instances
    # Two side by side, the second mirrored so that both packet streams face the channel between them. The third stands
    # on the next row, east of the mirrored one with the lanes of both facing a channel, or above the first. place_macro
    # moves each onto the pin tracks.
    set third_x $TOP_MARGIN
    if {$TOP_ARRANGEMENT eq "diagonal"} {
        set third_x [expr {$TOP_MARGIN + 2 * $width + $TOP_CHANNEL + $TOP_LANE_CHANNEL}]
    }
    set places [list \
        u_gdm0 [list $TOP_MARGIN $TOP_MARGIN] R0 \
        u_gdm1 [list [expr {$TOP_MARGIN + $width + $TOP_CHANNEL}] $TOP_MARGIN] MY \
        u_gdm2 [list $third_x [expr {$TOP_MARGIN + $row_pitch}]] R0]
    foreach {name location orientation} $places {
        place_macro -macro_name $name -location $location -orientation $orientation
        set inst [$block findInst $name]
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "layout: %s at %.3f %.3f %s" $name [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
    }

    # rows for the top's own cells, in the margins and channels only
    cut_rows -halo_width_x $TOP_ROW_HALO_X -halo_width_y $TOP_ROW_HALO_Y
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
    }
    puts [format "layout: %d rows of %.0f um2 outside the instances" [llength [$block getRows]] $row_area]

    # pins on tracks
    set off_track {}
    set pin_count 0
    foreach name $TOP_INSTANCES {
        foreach shape [pin_shapes [$block findInst $name]] {
            lassign $shape pin type layer box
            if {$type ne "SIGNAL"} continue
            incr pin_count
            lassign [across_tracks $layer $box] centre offset pitch
            if {![on_grid $centre $offset $pitch]} {
                lappend off_track "$name/$pin $layer [format %.4f $centre]"
            }
        }
    }
    if {[llength $off_track]} {
        error "layout: [llength $off_track] instance pins off their layer's tracks, first [lrange $off_track 0 4]"
    }
    puts "layout: $pin_count instance signal pins, each on a track of its layer"

    # supply grid
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS

    # The rows follow from the first instance's placed origin, VDD the notes' distance below its centre line.
    set first [[$block findInst [lindex $TOP_INSTANCES 0]] getBBox]
    set vdd_above_origin [expr {$height / 2 - $TOP_CENTRE_ABOVE_VDD}]
    set vdd_row [expr {[microns [$first yMin]] + $vdd_above_origin}]

    # The check below must refuse straps off the rows, which the test target brings about with TOP_STRAP_SHIFT.
    if {[info exists ::env(TOP_STRAP_SHIFT)]} {
        set vdd_row [expr {$vdd_row + $::env(TOP_STRAP_SHIFT)}]
    }

    # The strap offset places the centre line of the first strap, counted from the core's lower edge, and the grid
    # starts with whichever net lies lower.
    set core_y [microns [[$block getCoreArea] yMin]]
    set m8_offset [expr {fmod($vdd_row - $core_y, $TOP_STRAP_PITCH)}]
    set first_net POWER
    if {$m8_offset >= $TOP_STRAP_SPLIT} {
        set m8_offset [expr {$m8_offset - $TOP_STRAP_SPLIT}]
        set first_net GROUND
    }
    puts [format "layout: VDD straps %.3f um above the instances' origin, first M8 strap centre at %.3f um" \
        $vdd_above_origin $m8_offset]

    define_pdn_grid -name chip -voltage_domains CORE -pins M9
    add_pdn_stripe -grid chip -layer M8 -width $TOP_M8_WIDTH -spacing [expr {$TOP_STRAP_SPLIT - $TOP_M8_WIDTH}] \
        -pitch $TOP_STRAP_PITCH -offset $m8_offset -starts_with $first_net -extend_to_boundary
    add_pdn_stripe -grid chip -layer M9 -width $TOP_M9_WIDTH -spacing [expr {$TOP_STRAP_SPLIT - $TOP_M9_WIDTH}] \
        -pitch $TOP_STRAP_PITCH -offset $TOP_M9_OFFSET -starts_with POWER -extend_to_boundary
    add_pdn_connect -grid chip -layers {M8 M9} -cut_pitch $TOP_M89_CUT_PITCH

    # With repeaters, the top's own cells take the block's grid from M1 to M7, which pdngen leaves off the instances.
    if {[info exists ::env(TOP_REPEATERS)]} {
        add_pdn_stripe -grid chip -layer M1 -width 0.018 -pitch $PDN_RAIL_PITCH -offset 0 -followpins
        add_pdn_stripe -grid chip -layer M2 -width 0.018 -pitch $PDN_RAIL_PITCH -offset 0 -followpins
        add_pdn_stripe -grid chip -layer M5 -width $PDN_M5_WIDTH -spacing 0.072 -pitch $PDN_M5_PITCH -offset 0.300
        add_pdn_stripe -grid chip -layer M6 -width $PDN_M6_WIDTH -spacing 0.096 -pitch $PDN_M6_PITCH -offset 0.513
        add_pdn_stripe -grid chip -layer M7 -width $PDN_M7_WIDTH -spacing 0.192 -pitch $TOP_M7_PITCH -offset 2.0
        add_pdn_connect -grid chip -layers {M1 M2}
        add_pdn_connect -grid chip -layers {M2 M5}
        add_pdn_connect -grid chip -layers {M5 M6}
        add_pdn_connect -grid chip -layers {M6 M7} -cut_pitch $PDN_M67_CUT_PITCH
        add_pdn_connect -grid chip -layers {M7 M8} -cut_pitch $TOP_M78_CUT_PITCH
    }

    # The blocks take the chip's M8 straps straight onto their M7 supply pins.
    define_pdn_grid -name blocks -voltage_domains CORE -macro -cells kemenche_gdm -halo {0 0 0 0}
    add_pdn_connect -grid blocks -layers {M7 M8} -cut_pitch $TOP_M78_CUT_PITCH
    pdngen

    # strap rows and via arrays against the notes
    # Every M8 strap over an instance must lie on that net's rows counted from the instance's origin, every such row
    # must be there, and every crossing of an M8 strap with an M7 supply pin of its net must hold a via.
    set straps {}
    set vias {}
    foreach net_name {VDD VSS} {
        dict set straps $net_name {}
        dict set vias $net_name {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getTechVia]
                    }
                    if {[[$via getBottomLayer] getName] eq "M7" && [[$via getTopLayer] getName] eq "M8"} {
                        dict lappend vias $net_name [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] \
                            [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
                    }
                } elseif {[[$sbox getTechLayer] getName] eq "M8"} {
                    dict lappend straps $net_name [list [$sbox yMin] [$sbox yMax] [$sbox xMin] [$sbox xMax]]
                }
            }
        }
    }

    set misplaced {}
    set missing {}
    set short_rows {}
    set crossings 0
    foreach name $TOP_INSTANCES {
        set inst [$block findInst $name]
        set origin_y [microns [[$inst getBBox] yMin]]
        foreach shape [pin_shapes $inst] {
            lassign $shape net_name type layer box
            if {$type ni {POWER GROUND} || $layer ne "M7"} continue
            lassign $box x1 y1 x2 y2
            set row [expr {$vdd_above_origin + ($net_name eq "VSS" ? $TOP_STRAP_SPLIT : 0)}]
            set expected 0
            for {set k [expr {-int($height / $TOP_STRAP_PITCH) - 1}]} {$k <= $height / $TOP_STRAP_PITCH + 1} {incr k} {
                set y [expr {$origin_y + $row + $k * $TOP_STRAP_PITCH}]
                if {$y > [microns $y1] && $y < [microns $y2]} {
                    incr expected
                }
            }
            set found_rows 0
            foreach strap [dict get $straps $net_name] {
                lassign $strap strap_y1 strap_y2 strap_x1 strap_x2
                if {$strap_y2 <= $y1 || $strap_y1 >= $y2 || $strap_x2 <= $x1 || $strap_x1 >= $x2} continue
                incr crossings
                incr found_rows
                set centre [microns [expr {($strap_y1 + $strap_y2) / 2}]]
                if {![on_grid [expr {$centre - $origin_y}] $row $TOP_STRAP_PITCH]} {
                    lappend misplaced "$name $net_name [format %.3f [expr {$centre - $origin_y}]]"
                }
                set found 0
                foreach via [dict get $vias $net_name] {
                    lassign $via via_x via_y
                    if {$via_x > $x1 && $via_x < $x2 && $via_y > $strap_y1 && $via_y < $strap_y2} {
                        set found 1
                        break
                    }
                }
                if {!$found} {
                    lappend missing "$name $net_name [format {%.3f %.3f} [microns [expr {($x1 + $x2) / 2}]] $centre]"
                }
            }
            if {$found_rows < $expected} {
                lappend short_rows "$name $net_name [format %.3f [microns [expr {($x1 + $x2) / 2}]]]\
                    $found_rows of $expected rows"
            }
        }
    }
    # The top's own grid below M8 must stay off the instances, which use M1 to M7 over their whole area.
    set covered 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getTechVia]
                    }
                    if {[[$via getTopLayer] getName] in {M8 M9}} continue
                } elseif {[[$sbox getTechLayer] getName] in {M8 M9}} continue
                foreach name $TOP_INSTANCES {
                    set box [[$block findInst $name] getBBox]
                    if {[$sbox xMin] < [$box xMax] && [$sbox xMax] > [$box xMin] && [$sbox yMin] < [$box yMax] \
                        && [$sbox yMax] > [$box yMin]} {
                        incr covered
                    }
                }
            }
        }
    }

    set rows_report [open $stage_dir/supply_rows.txt w]
    puts $rows_report "crossings $crossings"
    puts $rows_report "off_rows [llength [lsort -unique $misplaced]]"
    puts $rows_report "without_via [llength $missing]"
    puts $rows_report "pins_short_of_rows [llength $short_rows]"
    puts $rows_report "cell_grid_over_instances $covered"
    foreach line [lsort -unique $misplaced] {
        puts $rows_report "off_row $line"
    }
    foreach line $missing {
        puts $rows_report "without_via $line"
    }
    foreach line $short_rows {
        puts $rows_report "short_of_rows $line"
    }
    close $rows_report
    puts "layout: $crossings crossings of M8 straps with M7 supply pins of their net, [llength $missing] without a via,\
        [llength $short_rows] pins short of a row, $covered shapes of the cells' grid over an instance"
    if {!$crossings || [llength $misplaced] || [llength $missing] || [llength $short_rows] || $covered} {
        error "layout: the supply grid breaks the strap rows of the notes (supply_rows.txt)"
    }

    # port regions
    # The pin placer goes by straight distance and would put the ports of a side that faces another instance on an
    # edge behind that instance. Each side's ports are therefore held to the die edge that the side faces, over the
    # side's span. A side that faces another instance sends its ports along the channel between them instead, to
    # whichever end of the channel lies nearer the side's middle.
    set die [$block getDieArea]
    set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { microns $value }]
    foreach name $TOP_INSTANCES {
        set box [[$block findInst $name] getBBox]
        dict set boxes $name [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
    }
    proc overlap {low1 high1 low2 high2} {
        expr {$low1 < $high2 && $low2 < $high1}
    }
    proc clip {low high limit_low limit_high} {
        list [expr {max($low, $limit_low)}] [expr {min($high, $limit_high)}]
    }
    foreach name $TOP_INSTANCES {
        lassign [dict get $boxes $name] x1 y1 x2 y2
        set sides {west {} east {} south {} north {}}
        foreach iterm [[$block findInst $name] getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} continue
            set bterms [[$iterm getNet] getBTerms]
            if {[llength $bterms] != 1} {
                error "layout: [$iterm getName] does not reach exactly one port"
            }
            lassign [lmap value [list {*}[[$iterm getBBox] ll] {*}[[$iterm getBBox] ur]] { microns $value }] \
                px1 py1 px2 py2
            set side [lindex [lsort -real -index 1 [list [list west [expr {$px1 - $x1}]] [list east [expr {$x2 - $px2}]] \
                [list south [expr {$py1 - $y1}]] [list north [expr {$y2 - $py2}]]]] 0 0]
            dict lappend sides $side [[lindex $bterms 0] getName]
        }
        dict for {side ports} $sides {
            if {![llength $ports]} continue
            # the nearest instance that the side faces
            set blocker {}
            set nearest inf
            foreach other $TOP_INSTANCES {
                if {$other eq $name} continue
                lassign [dict get $boxes $other] ox1 oy1 ox2 oy2
                lassign [switch $side {
                    west { list [overlap $y1 $y2 $oy1 $oy2] [expr {$x1 - $ox2}] }
                    east { list [overlap $y1 $y2 $oy1 $oy2] [expr {$ox1 - $x2}] }
                    south { list [overlap $x1 $x2 $ox1 $ox2] [expr {$y1 - $oy2}] }
                    north { list [overlap $x1 $x2 $ox1 $ox2] [expr {$oy1 - $y2}] }
                }] facing distance
                if {$facing && $distance >= 0 && $distance < $nearest} {
                    set blocker [list $ox1 $oy1 $ox2 $oy2]
                    set nearest $distance
                }
            }
            lassign $die_box dx1 dy1 dx2 dy2
            if {![llength $blocker]} {
                set region [switch $side {
                    west { list left {*}[clip [expr {$y1 - $TOP_MARGIN}] [expr {$y2 + $TOP_MARGIN}] $dy1 $dy2] }
                    east { list right {*}[clip [expr {$y1 - $TOP_MARGIN}] [expr {$y2 + $TOP_MARGIN}] $dy1 $dy2] }
                    south { list bottom {*}[clip [expr {$x1 - $TOP_MARGIN}] [expr {$x2 + $TOP_MARGIN}] $dx1 $dx2] }
                    north { list top {*}[clip [expr {$x1 - $TOP_MARGIN}] [expr {$x2 + $TOP_MARGIN}] $dx1 $dx2] }
                }]
            } else {
                # Where the other instance stops short of the channel's end, the ports of an east or west side keep
                # clear of their own instance and spread past the other one, away from the ports round the corner.
                lassign $blocker ox1 oy1 ox2 oy2
                if {$side in {west east}} {
                    lassign [expr {$side eq "west" ? [list $ox2 $x1] : [list $x2 $ox1]}] begin end
                    set gap [expr {$end - $begin}]
                    set edge [expr {($y1 + $y2) / 2 - $dy1 <= $dy2 - ($y1 + $y2) / 2 ? "bottom" : "top"}]
                    set low [expr {$begin - 2 * $gap}]
                    set high [expr {$end + 2 * $gap}]
                    if {($edge eq "bottom" && $oy1 > $y1) || ($edge eq "top" && $oy2 < $y2)} {
                        if {$side eq "west"} {
                            set low [expr {$ox1 - $TOP_MARGIN}]
                            set high $begin
                        } else {
                            set low $end
                            set high [expr {$ox2 + $TOP_MARGIN}]
                        }
                    }
                } else {
                    lassign [expr {$side eq "south" ? [list $oy2 $y1] : [list $y2 $oy1]}] low high
                    set edge [expr {($x1 + $x2) / 2 - $dx1 <= $dx2 - ($x1 + $x2) / 2 ? "left" : "right"}]
                }
                set region [list $edge {*}[clip $low $high [expr {$edge in {left right} ? $dy1 : $dx1}] \
                    [expr {$edge in {left right} ? $dy2 : $dx2}]]]
            }
            lassign $region edge begin end
            set_io_pin_constraint -pin_names $ports -region [format "%s:%.3f-%.3f" $edge $begin $end]
            puts [format "layout: %s %s side, %d ports on the %s edge from %.3f to %.3f um" $name $side \
                [llength $ports] $edge $begin $end]
        }
    }

    # ports
    place_pins -hor_layers $TOP_PIN_LAYERS_H -ver_layers $TOP_PIN_LAYERS_V -corner_avoidance 2 \
        -min_distance $TOP_PIN_GAP -min_distance_in_tracks
    set unplaced [lmap bterm [$block getBTerms] {
        if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] eq "SIGNAL"} { $bterm getName } else continue
    }]
    if {[llength $unplaced]} {
        error "layout: [llength $unplaced] ports without a pin, first [lrange $unplaced 0 4]"
    }

    save_stage plan

} elseif {$step eq "repair"} {

    # The repeaters come from the kit's RVT cells at the slow corner, timed with the block's model of that corner under
    # the top's functional constraints.
    read_lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
    read_lef $PLATFORM_DIR/lef/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $::env(TOP_LEF)
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz]] end]
    }
    read_liberty [glob $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]
    read_liberty $::env(TOP_MODEL)
    read_db $::env(FLOW_IN)
    set block [ord::get_db_block]
    read_sdc $::env(TOP_SDC)
    source $PLATFORM_DIR/setRC.tcl
    set_dont_use $DONT_USE_CELLS

    # The top's long nets are routed on M4 to M7, not on the lower layers that the kit's wire values stand for.
    set_wire_rc -signal -layers $TOP_ESTIMATE_LAYERS
    set_wire_rc -clock -layers $TOP_ESTIMATE_LAYERS

    estimate_parasitics -placement
    set before [list [worst_slack -max] [worst_slack -min]]

    # The clock nets from the ports to the instances' clock pins get repeaters of their own, because the slew at a
    # clock pin moves every setup and hold arc of the model.
    repair_design -max_wire_length $TOP_MAX_WIRE_LENGTH
    repair_clock_nets -max_wire_length $TOP_MAX_WIRE_LENGTH
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $TOP_SETUP_MARGIN

    # The repeaters gather where hundreds of nets cross on their way to the ports, so each keeps free sites beside it
    # for the wires to reach its pins.
    set_placement_padding -global -left $TOP_CELL_PADDING -right $TOP_CELL_PADDING
    detailed_placement
    check_placement
    global_connect

    estimate_parasitics -placement
    set after [list [worst_slack -max] [worst_slack -min]]
    set cells [llength [lsearch -all -inline -not [lmap inst [$block getInsts] { [$inst getMaster] getName }] kemenche_gdm]]
    set summary [open $stage_dir/repair.txt w]
    puts $summary "repeaters $cells"
    puts $summary [format "estimated_setup_before %.1f\nestimated_hold_before %.1f" {*}$before]
    puts $summary [format "estimated_setup_after %.1f\nestimated_hold_after %.1f" {*}$after]
    close $summary
    puts [format "repair: %d cells in the top, estimated worst setup %.1f ps before and %.1f ps after, hold %.1f and %.1f ps" \
        $cells [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
    save_stage repair

} elseif {$step eq "route"} {

    read_lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
    read_lef $PLATFORM_DIR/lef/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $::env(TOP_LEF)
    read_db $::env(FLOW_IN)
    set block [ord::get_db_block]
    source $PLATFORM_DIR/setRC.tcl
    set_layer_rc -layer M8 -resistance $TOP_M8_RESISTANCE
    set_layer_rc -layer M9 -resistance $TOP_M9_RESISTANCE

    # A report left by an earlier run would be counted as this one's.
    file delete -force $stage_dir/congestion.rpt $stage_dir/drc.rpt

    # global route
    set_routing_layers -signal $TOP_MIN_ROUTING_LAYER-$TOP_MAX_ROUTING_LAYER
    foreach {layer adjustment} $TOP_LAYER_ADJUSTMENTS {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -critical_nets_percentage 0 -congestion_report_file $stage_dir/congestion.rpt -verbose
    set overflow 0
    if {[file exists $stage_dir/congestion.rpt]} {
        set overflow [llength [regexp -all -inline -line {^violation type:} [read [open $stage_dir/congestion.rpt]]]]
    }
    puts "route: $overflow gcell edges over their derated capacity"

    # detailed route
    detailed_route -bottom_routing_layer $TOP_MIN_ROUTING_LAYER -top_routing_layer $TOP_MAX_ROUTING_LAYER \
        -output_drc $stage_dir/drc.rpt -verbose 1
    set violations 0
    if {[file exists $stage_dir/drc.rpt]} {
        set violations [llength [regexp -all -inline -line {^\s*violation type:} [read [open $stage_dir/drc.rpt]]]]
    }

    # Every signal net must end routed.
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            lappend unrouted [$net getName]
            continue
        }
    }

    # the router's own checks of the result
    source $::env(ROUTE_CHECKS)
    lassign [route_checks $stage_dir/check_drc.rpt] opens markers

    set summary [open $stage_dir/route.txt w]
    puts $summary "overflow_edges $overflow"
    puts $summary "drc_violations $violations"
    puts $summary "unrouted_nets [llength $unrouted]"
    puts $summary "wiring_faults $opens"
    puts $summary "check_drc_violations $markers"
    close $summary
    puts "route: $violations violations after detailed route, [llength $unrouted] signal nets without wires,\
        $opens wiring faults, $markers violations in the rule check"
    save_stage route
    if {$overflow || $violations || [llength $unrouted] || $opens || $markers} {
        error "route: the top does not route clean (route.txt)"
    }

    extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
    write_spef $stage_dir/$TOP_NAME.spef
    write_verilog $stage_dir/$TOP_NAME.v

} else {
    error "trial_top.tcl: FLOW_STEP must be plan, repair or route"
}
