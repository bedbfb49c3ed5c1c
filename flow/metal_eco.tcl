set step $::env(FLOW_STEP)

# wire length per layer and vias per cut layer
proc wire_figures {net} {
    set lengths {}
    set vias {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return [list $lengths $vias]
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION} {
            set layer [[$decoder getLayer] getName]
            set last {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            if {[llength $last]} {
                dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
            set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            set cut [[[$via getBottomLayer] getUpperLayer] getName]
            dict incr vias $cut
            set layer [[$decoder getLayer] getName]
        }
    }
    list $lengths $vias
}

# wire shapes by layer, vias taken apart
proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            set bbox [$via getBBox]
            set x [expr {[$shape xMin] - [$bbox xMin]}]
            set y [expr {[$shape yMin] - [$bbox yMin]}]
            foreach box [$via getBoxes] {
                dict lappend shapes [[$box getTechLayer] getName] \
                    [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        } else {
            dict lappend shapes [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    dict map {layer boxes} $shapes { lsort -unique $boxes }
}

proc pin_count {net} {
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}
}

if {$step eq "edit"} {

    set ::clock_tree_built 1
    source [file dirname [info script]]/open.tcl

    # edit list
    set edits {}
    set source [open $::env(ECO_EDITS)]
    set number 0
    foreach line [split [read $source] \n] {
        incr number
        set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
        if {![llength $words]} continue
        set verb [lindex $words 0]
        if {!(($verb eq "cut" && [llength $words] == 3) || ($verb eq "join" && [llength $words] == 4))} {
            error "metal_eco: $::env(ECO_EDITS) line $number is neither 'cut INST PIN' nor 'join INST PIN NET': $line"
        }
        lappend edits [list $number {*}$words]
    }
    close $source
    if {![llength $edits]} {
        error "metal_eco: $::env(ECO_EDITS) holds no edit"
    }

    # A net can be named by a pin as @INST/PIN, the net on that pin before any edit, so that an edit list survives
    # a new synthesis that renames the nets.
    set edits [lmap edit $edits {
        lassign $edit number verb inst_name pin_name net_name
        if {$verb eq "join" && [string index $net_name 0] eq "@"} {
            set slash [string last / $net_name]
            set ref_inst [$block findInst [string range $net_name 1 [expr {$slash - 1}]]]
            set ref_iterm [expr {$ref_inst eq "NULL" ? "NULL" : [$ref_inst findITerm [string range $net_name [expr {$slash + 1}] end]]}]
            if {$ref_iterm eq "NULL" || [$ref_iterm getNet] eq "NULL"} {
                error "metal_eco: line $number: no connected pin $net_name"
            }
            lset edit 4 [[$ref_iterm getNet] getName]
        }
        set edit
    }]

    # A pin is joined only once it is free, so each move of a pin is written as a cut and a join.
    set touched {}
    set created {}
    set cut_pins {}
    foreach edit $edits {
        lassign $edit number verb inst_name pin_name net_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "metal_eco: line $number: no instance $inst_name"
        }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} {
            error "metal_eco: line $number: $inst_name has no pin $pin_name"
        }
        if {[$iterm getSigType] in {POWER GROUND}} {
            error "metal_eco: line $number: $inst_name/$pin_name is a supply pin"
        }
        # Spare cells and tie nets are dont_touch, which refuses any change of their pins, so the mark is lifted for
        # each edit and set again after it.
        set held_marks {}
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend held_marks $inst
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend held_marks $net
        }
        if {$verb eq "cut"} {
            if {$net eq "NULL"} {
                error "metal_eco: line $number: $inst_name/$pin_name is not connected"
            }
            if {![dict exists $touched [$net getName]]} {
                dict set touched [$net getName] [pin_count $net]
            }
            $iterm disconnect
            lappend cut_pins [list $inst_name $pin_name]
            puts "metal_eco: cut $inst_name/$pin_name from [$net getName]"
        } else {
            if {$net ne "NULL"} {
                error "metal_eco: line $number: $inst_name/$pin_name is still on [$net getName], cut it first"
            }
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $net_name]
                $net setSigType SIGNAL
                lappend created $net_name
            }
            if {![dict exists $touched $net_name]} {
                dict set touched $net_name [pin_count $net]
            }
            if {[$net getSigType] ni {SIGNAL CLOCK}} {
                error "metal_eco: line $number: $net_name is a [$net getSigType] net"
            }
            if {[$net isDoNotTouch]} {
                $net setDoNotTouch 0
                lappend held_marks $net
            }
            $iterm connect $net
            puts "metal_eco: joined $inst_name/$pin_name to $net_name"
        }
        foreach object $held_marks {
            $object setDoNotTouch 1
        }
    }
    set pins_before $touched
    set touched [lsort [dict keys $touched]]

    # Each touched net must still have one driver where it has loads.
    foreach name $touched {
        set net [$block findNet $name]
        set drivers 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                incr drivers
            } else {
                incr loads
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                incr drivers
            } else {
                incr loads
            }
        }
        if {$drivers > 1 || ($loads && !$drivers)} {
            error "metal_eco: $name has $drivers drivers and $loads loads after the edits"
        }
    }

    # wiring as released, then taken off the touched nets
    set figures {}
    foreach name $touched {
        set net [$block findNet $name]
        dict set figures $name [list [dict get $pins_before $name] {*}[wire_figures $net] [wire_shapes $net]]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set record [open $stage_dir/touched.tcl w]
    puts $record [list set touched $touched]
    puts $record [list set created $created]
    puts $record [list set cut_pins $cut_pins]
    puts $record [list set before $figures]
    close $record
    set names [open $stage_dir/touched.txt w]
    puts $names [join $touched \n]
    close $names
    puts "metal_eco: [llength $edits] edits, [llength $touched] nets touched, [llength $created] created"

    save_stage edit

} elseif {$step eq "route"} {

    # Scratch session on the edited DEF. Every net but the touched ones becomes special, with its shapes as special
    # wires, because the router may move wires already in the design to make way, whatever their wire type or
    # dont_touch mark.
    source [file dirname [info script]]/settings.tcl
    set_thread_count $::env(FLOW_THREADS)
    read_lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $PLATFORM_DIR/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $ADDITIONAL_MACROS {
        read_lef $PLATFORM_DIR/lef/$macro.lef
    }
    read_def $::env(FLOW_IN)
    set block [ord::get_db_block]
    set stage_dir $::env(FLOW_OUT)
    file mkdir $stage_dir
    source [file dirname $::env(FLOW_IN)]/touched.tcl

    # held nets
    set held 0
    set held_shapes 0
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getName] in $touched} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set special [odb::dbSWire_create $net ROUTED]
        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                set bbox [$via getBBox]
                odb::dbSBox_create $special $via [expr {[$shape xMin] - [$bbox xMin]}] [expr {[$shape yMin] - [$bbox yMin]}] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
        $net setSpecial
        incr held
    }
    puts "metal_eco: $held nets held as special wiring, $held_shapes shapes"

    # route
    set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
    foreach {layer adjustment} $GRT_LAYER_ADJUSTMENTS {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_report_file $stage_dir/congestion.rpt -verbose

    # V1 vias are kept inside their pins where the router can, so that their M1 enclosures leave the M1 mask as it is.
    detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
        -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -output_drc $stage_dir/drc.rpt -verbose 1

    write_db $stage_dir/route.odb
    write_def $stage_dir/route.def
    set violations 0
    if {[file exists $stage_dir/drc.rpt]} {
        set violations [llength [regexp -all -inline -line {^\s*violation type:} [read [open $stage_dir/drc.rpt]]]]
    }
    if {$violations} {
        error "metal_eco: detailed route left $violations violations (drc.rpt)"
    }

    # The new wiring is written as the decoder reads it, with pins by name, for the encoder in the splice step.
    set wires [open $stage_dir/wires.tcl w]
    foreach name $touched {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            if {[pin_count $net] > 1} {
                error "metal_eco: $name has [pin_count $net] pins and no wiring"
            }
            continue
        }
        set ops {}
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {1} {
            set op [$decoder next]
            if {$op == $odb::dbWireDecoder_END_DECODE} {
                break
            } elseif {$op == $odb::dbWireDecoder_PATH} {
                lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]]
            } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
                lappend ops [list junction [$decoder getJunctionValue] [$decoder getWireType]]
            } elseif {$op == $odb::dbWireDecoder_POINT} {
                lappend ops [list point [$decoder getJunctionId] {*}[lrange [$decoder getPoint] 0 1]]
            } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
                lappend ops [list point_ext [$decoder getJunctionId] {*}[lrange [$decoder getPoint_ext] 0 2]]
            } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
                lappend ops [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
            } elseif {$op == $odb::dbWireDecoder_VIA} {
                lappend ops [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
            } elseif {$op == $odb::dbWireDecoder_RECT} {
                lappend ops [list rect {*}[$decoder getRect]]
            } elseif {$op == $odb::dbWireDecoder_ITERM} {
                set iterm [$decoder getITerm]
                lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            } elseif {$op == $odb::dbWireDecoder_BTERM} {
                lappend ops [list bterm [[$decoder getBTerm] getName]]
            } else {
                error "metal_eco: $name: wire operation $op (short, virtual wire or rule) is not carried over"
            }
        }
        puts $wires [list dict set routed $name $ops]
    }
    close $wires

} elseif {$step eq "splice"} {

    set ::clock_tree_built 1
    source [file dirname [info script]]/open.tcl
    source [file dirname $::env(FLOW_IN)]/touched.tcl
    set routed {}
    source $::env(ECO_WIRES)
    set tech [[ord::get_db] getTech]

    # wiring of the touched nets from the scratch session
    foreach name [dict keys $routed] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] ne "NULL"} {
            error "metal_eco: $name is not a touched net without wiring in [file tail $::env(FLOW_IN)]"
        }
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        set junctions {}
        foreach op [dict get $routed $name] {
            switch [lindex $op 0] {
                path {
                    $encoder newPath [$tech findLayer [lindex $op 1]] [lindex $op 2]
                }
                junction {
                    $encoder newPath [dict get $junctions [lindex $op 1]] [lindex $op 2]
                }
                point {
                    dict set junctions [lindex $op 1] [$encoder addPoint [lindex $op 2] [lindex $op 3]]
                }
                point_ext {
                    dict set junctions [lindex $op 1] [$encoder addPoint [lindex $op 2] [lindex $op 3] [lindex $op 4]]
                }
                tech_via {
                    dict set junctions [lindex $op 1] [$encoder addTechVia [$tech findVia [lindex $op 2]]]
                }
                via {
                    dict set junctions [lindex $op 1] [$encoder addVia [$block findVia [lindex $op 2]]]
                }
                rect {
                    $encoder addRect {*}[lrange $op 1 4]
                }
                iterm {
                    $encoder addITerm [[$block findInst [lindex $op 1]] findITerm [lindex $op 2]]
                }
                bterm {
                    $encoder addBTerm [$block findBTerm [lindex $op 1]]
                }
            }
        }
        $encoder end
    }

    # M1 pin shapes of every pin that was or is on a touched net
    set pin_boxes {}
    set pins [lmap pin $cut_pins { [$block findInst [lindex $pin 0]] findITerm [lindex $pin 1] }]
    foreach name $touched {
        lappend pins {*}[[$block findNet $name] getITerms]
    }
    foreach iterm $pins {
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getName] eq "M1"} {
                lappend pin_boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }

    # figures of the touched nets
    set added_length {}
    set m1_outside {}
    set added_vias {}
    set changed_layers {}
    set rows {}
    foreach name $touched {
        set net [$block findNet $name]
        lassign [dict get $before $name] pins_before length_before vias_before shapes_before
        lassign [wire_figures $net] length_after vias_after
        set shapes_after [wire_shapes $net]
        set pins [pin_count $net]
        if {$pins > 1 && [$net getWire] eq "NULL"} {
            error "metal_eco: $name has $pins pins and no wiring"
        }
        foreach layer [lsort -unique [concat [dict keys $length_before] [dict keys $length_after]]] {
            set delta [expr {([dict exists $length_after $layer] ? [dict get $length_after $layer] : 0)
                - ([dict exists $length_before $layer] ? [dict get $length_before $layer] : 0)}]
            dict incr added_length $layer $delta
        }
        foreach cut [lsort -unique [concat [dict keys $vias_before] [dict keys $vias_after]]] {
            set delta [expr {([dict exists $vias_after $cut] ? [dict get $vias_after $cut] : 0)
                - ([dict exists $vias_before $cut] ? [dict get $vias_before $cut] : 0)}]
            dict incr added_vias $cut $delta
        }
        foreach layer [lsort -unique [concat [dict keys $shapes_before] [dict keys $shapes_after]]] {
            set old [expr {[dict exists $shapes_before $layer] ? [dict get $shapes_before $layer] : {}}]
            set new [expr {[dict exists $shapes_after $layer] ? [dict get $shapes_after $layer] : {}}]
            if {$old ne $new} {
                dict set changed_layers $layer 1
            }
            # A via's M1 enclosure that stands within its pin leaves the M1 mask as it was.
            if {$layer eq "M1"} {
                foreach box [concat [lmap box $old { if {$box ni $new} { set box } else continue }] \
                        [lmap box $new { if {$box ni $old} { set box } else continue }]] {
                    lassign $box x0 y0 x1 y1
                    set inside 0
                    foreach pin $pin_boxes {
                        lassign $pin px0 py0 px1 py1
                        if {$x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} {
                            set inside 1
                            break
                        }
                    }
                    if {!$inside} {
                        lappend m1_outside "$name ($box)"
                    }
                }
            }
        }
        set total_before [tcl::mathop::+ 0 {*}[dict values $length_before]]
        set total_after [tcl::mathop::+ 0 {*}[dict values $length_after]]
        lappend rows [format "%-40s %5d %5d %10.3f %10.3f" $name $pins_before $pins \
            [expr {$total_before / 1000.0}] [expr {$total_after / 1000.0}]]
    }

    # route checks on the whole layout
    source $::env(ROUTE_CHECKS)
    lassign [route_checks $stage_dir/drc.rpt] faults violations
    set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
    set drc [expr {[file exists [file dirname $::env(ECO_WIRES)]/drc.rpt] ?
        [llength [regexp -all -inline -line {^\s*violation type:} [read [open [file dirname $::env(ECO_WIRES)]/drc.rpt]]]] : 0}]

    set report [open $stage_dir/metal_eco.txt w]
    puts $report "metal-only ECO of $DESIGN_NAME from [file tail $::env(ECO_BASE)]"
    puts $report "edit list: $::env(ECO_EDITS)"
    puts $report ""
    puts $report "nets touched: [llength $touched]"
    puts $report "nets rerouted: [dict size $routed]"
    puts $report "nets created: [llength $created] [join $created]"
    puts $report ""
    puts $report [format "%-40s %5s %5s %10s %10s" net pins pins "wire um" "wire um"]
    puts $report [format "%-40s %5s %5s %10s %10s" "" before after before after]
    puts $report [join $rows \n]
    puts $report ""
    puts $report [format "%-8s %12s" layer "wire um added"]
    foreach layer [lsort -dictionary [dict keys $added_length]] {
        puts $report [format "%-8s %12.3f" $layer [expr {[dict get $added_length $layer] / 1000.0}]]
    }
    puts $report ""
    puts $report [format "%-8s %12s" cut "vias added"]
    foreach cut [lsort -dictionary [dict keys $added_vias]] {
        puts $report [format "%-8s %12d" $cut [dict get $added_vias $cut]]
    }
    puts $report ""
    puts $report "layers whose wiring shapes changed, vias taken apart: [lsort -dictionary [dict keys $changed_layers]]"
    puts $report "M1 shapes added or removed outside the pins: [llength $m1_outside] [join $m1_outside {, }]"
    puts $report "router violations in the scratch route: $drc"
    puts $report "rule violations on the spliced layout: $violations"
    puts $report "wiring faults (opens, dead ends) on the spliced layout: $faults"
    puts $report "antenna faults on the spliced layout: $antennas"
    close $report
    puts [read [open $stage_dir/metal_eco.txt]]

    # No layer below V1 may change, and the layout must be clean.
    set v1 [[$tech findLayer V1] getNumber]
    set below [lmap layer [dict keys $changed_layers] {
        if {[[$tech findLayer $layer] getNumber] < $v1 && $layer ne "M1"} { set layer } else continue
    }]
    if {$faults || $violations || $drc || $antennas || [llength $below] || [llength $m1_outside]} {
        write_db $stage_dir/metal_eco_faults.odb
        error "metal_eco: $faults wiring faults, $violations rule violations, $drc router violations,\
            $antennas antenna faults, [llength $m1_outside] M1 shapes outside the pins,\
            [llength $below] other layers below V1 changed [join $below]"
    }
    save_stage metal_eco

    # The scan outputs are not in the RTL's function, so the netlist for the equivalence check goes without them.
    foreach bterm [$block getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            [$bterm getNet] setDoNotTouch 0
            odb::dbBTerm_destroy $bterm
        }
    }
    write_verilog $stage_dir/metal_eco.functional.v

} else {
    error "metal_eco.tcl: FLOW_STEP must be edit, route or splice"
}
