source [file dirname [info script]]/open.tcl

proc bits {name} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set bterm_name [$bterm getName]
        if {$bterm_name eq $name} {
            lappend found [list -1 $bterm_name]
        } elseif {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]\$" $bterm_name -> index]} {
            lappend found [list $index $bterm_name]
        }
    }
    if {![llength $found]} {
        error "no port $name"
    }
    return [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}

proc on_track {value offset pitch} {
    expr {$offset + $pitch * round(($value - $offset) / $pitch)}
}

set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_ury [ord::dbu_to_microns [$core yMax]]
set core_centre [expr {([ord::dbu_to_microns [$core xMin]] + [ord::dbu_to_microns [$core xMax]]) / 2}]
set half [expr {$IO_PIN_LENGTH / 2}]
foreach {layer x_offset x_pitch y_offset y_pitch} $TRACKS {
    dict set track_x $layer [list $x_offset $x_pitch]
    dict set track_y $layer [list $y_offset $y_pitch]
}
lassign [dict get $track_y $IO_PLACER_H] h_offset h_pitch
lassign [dict get $track_x $IO_PLACER_V] v_offset v_pitch

# Pins are spread at one pitch over spans of an edge, listed north to south, so that none faces a macro.
proc place_spans {names x spans} {
    global IO_PLACER_H IO_PIN_LENGTH h_offset h_pitch
    set length 0.0
    foreach span $spans {
        lassign $span top bottom
        set length [expr {$length + $top - $bottom}]
    }
    set step [expr {$length / [llength $names]}]
    set span_index 0
    lassign [lindex $spans 0] top bottom
    set y [expr {$top + $step / 2}]
    foreach name $names {
        set y [expr {$y - $step}]
        while {$y < $bottom} {
            set carry [expr {$bottom - $y}]
            incr span_index
            lassign [lindex $spans $span_index] top bottom
            set y [expr {$top - $carry}]
        }
        place_pin -pin_name $name -layer $IO_PLACER_H -location [list $x [on_track $y $h_offset $h_pitch]] \
            -pin_size [list $IO_PIN_LENGTH 0.024]
    }
}

proc place_side {names x y_top y_bottom} {
    place_spans $names $x [list [list $y_top $y_bottom]]
}

# lanes, west edge
# Each lane keeps to its FIFO's quarter of the edge, lane 0 at the north, with its clock in the middle of its bits.
# The pins take the parts of the quarter above and below the FIFO, so that each input buffer stands beside its pin.
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set fifos [lsort -decreasing -real -index 0 [lmap inst $macros {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    list [ord::dbu_to_microns [[$inst getBBox] yMin]] [ord::dbu_to_microns [[$inst getBBox] yMax]]
}]]
set band_height [expr {($core_ury - $core_lly) / 4}]
foreach lane {0 1 2 3} {
    set data [bits rx_data$lane]
    set names [concat [lrange $data 0 31] [bits rx_clk$lane] [bits rx_rst_n$lane] [lrange $data 32 end] \
        [list "scan_in\[$lane\]" "scan_out\[$lane\]"]]
    set top [expr {$core_ury - $lane * $band_height}]
    lassign [lindex $fifos $lane] fifo_lly fifo_ury
    set spans [list [list $top [expr {$fifo_ury + $MACRO_ROWS_HALO_Y}]] \
        [list [expr {$fifo_lly - $MACRO_ROWS_HALO_Y}] [expr {$top - $band_height}]]]
    place_spans $names $half $spans
}

# pass-through, north and south
# Each pt_out bit sits straight under its pt_in bit, spread over the bank row so that each runs north to south on M5.
# The pins stop short of the macros in the south-east corner, so that every pt_out buffer has rows beside its pin.
set banks [lmap inst $macros { if {[[$inst getMaster] getName] eq "fakeram_256x128"} { set inst } else continue }]
set lists [lmap inst $macros { if {[[$inst getMaster] getName] eq "fakeram7_256x32"} { set inst } else continue }]
set row_llx [tcl::mathfunc::min {*}[lmap bank $banks { ord::dbu_to_microns [[$bank getBBox] xMin] }]]
set row_urx [tcl::mathfunc::min [tcl::mathfunc::max {*}[lmap bank $banks { ord::dbu_to_microns [[$bank getBBox] xMax] }]] \
    {*}[lmap list $lists { expr {[ord::dbu_to_microns [[$list getBBox] xMin]] - $MACRO_ROWS_HALO_X} }]]
set pass_in [concat [bits pt_in_data] [bits pt_in_ctrl]]
set pass_out [concat [bits pt_out_data] [bits pt_out_ctrl]]
set pass_pitch [expr {$v_pitch * floor(($row_urx - $row_llx) / [llength $pass_in] / $v_pitch)}]
if {2 * round($pass_pitch / $v_pitch / 2) != round($pass_pitch / $v_pitch)} {
    set pass_pitch [expr {$pass_pitch - $v_pitch}]
}
set pass_llx [on_track [expr {($row_llx + $row_urx - ([llength $pass_in] - 1) * $pass_pitch) / 2}] $v_offset $v_pitch]
set slot 0
foreach in_name $pass_in out_name $pass_out {
    set x [expr {$pass_llx + $slot * $pass_pitch}]
    place_pin -pin_name $in_name -layer $IO_PLACER_V -location [list $x [expr {$die_height - $half}]] -pin_size [list 0.024 $IO_PIN_LENGTH]
    place_pin -pin_name $out_name -layer $IO_PLACER_V -location [list $x $half] -pin_size [list 0.024 $IO_PIN_LENGTH]
    incr slot
}

# core, ring and test ports, south centre
# They fall midway between pt_out pins, core_clk nearest the centre, then its reset, the ring and the test ports.
set south [concat [bits core_clk] [bits core_rst_n] [bits ring_clk] [bits ring_rst_n] [bits ring_in_frame] \
    [bits ring_out_frame] [bits ring_in] [bits ring_out] [bits test_mode] [bits scan_en]]
foreach chain [lrange [bits scan_in] 4 end] other [lrange [bits scan_out] 4 end] {
    lappend south $chain $other
}
set centre_slot [expr {round(($core_centre - $pass_llx) / $pass_pitch - 0.5)}]
set index 0
foreach name $south {
    set offset [expr {($index % 2 ? -1 : 1) * (($index + 1) / 2)}]
    set x [expr {$pass_llx + ($centre_slot + $offset + 0.5) * $pass_pitch}]
    place_pin -pin_name $name -layer $IO_PLACER_V -location [list $x $half] -pin_size [list 0.024 $IO_PIN_LENGTH]
    incr index
}

# packet stream, east edge, beside the queue logic under the banks
# The stream keeps to the part of the edge between the bank row and the link macro at the south-east corner.
set bank_lly [tcl::mathfunc::min {*}[lmap bank $banks { ord::dbu_to_microns [[$bank getBBox] yMin] }]]
set list_ury [tcl::mathfunc::max {*}[lmap list $lists { ord::dbu_to_microns [[$list getBBox] yMax] }]]
set stream [concat [bits pkt_data] [bits pkt_empty] [bits pkt_sop] [bits pkt_eop] [bits pkt_valid] [bits pkt_ready]]
place_side $stream [expr {$die_width - $half}] [expr {$bank_lly - $MACRO_ROWS_HALO_Y}] \
    [expr {$list_ury + $MACRO_ROWS_HALO_Y}]

set unplaced [lmap bterm [$block getBTerms] { if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { $bterm getName } else continue }]
if {[llength $unplaced]} {
    error "ports without a pin: $unplaced"
}

# boundary buffers
# Every port but the clocks gets one buffer of its own, fixed in the nearest free place beside its pin before
# placement, so that each port net is a stub of the same length and load in every layout. Inputs drive their buffer
# alone, and outputs are driven by theirs alone. The clock ports stay the roots of their trees.
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [$row getOrient]]
}
set taken [lrepeat [llength $rows] {}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    set x_min [ord::dbu_to_microns [$box xMin]]
    set x_max [ord::dbu_to_microns [$box xMax]]
    set y [ord::dbu_to_microns [$box yMin]]
    set index 0
    foreach row $rows {
        if {abs([lindex $row 1] - $y) < 1e-3 && $x_min < [lindex $row 2] && [lindex $row 0] < $x_max} {
            lset taken $index [concat [lindex $taken $index] [list [list $x_min $x_max]]]
        }
        incr index
    }
}

# The nearest free place of a cell in one row, as {distance x}, or {} where the row has no room.
proc free_place {index x width} {
    global rows taken site_width
    lassign [lindex $rows $index] row_llx row_lly row_urx
    set gaps {}
    set start $row_llx
    foreach interval [lsort -real -index 0 [lindex $taken $index]] {
        lassign $interval low high
        lappend gaps [list $start $low]
        set start [expr {max($start, $high)}]
    }
    lappend gaps [list $start $row_urx]
    set best {}
    foreach gap $gaps {
        lassign $gap low high
        set low [expr {$row_llx + $site_width * ceil(($low - $row_llx) / $site_width - 1e-6)}]
        set high [expr {$row_llx + $site_width * floor(($high - $row_llx) / $site_width + 1e-6)}]
        if {$high - $low < $width - 1e-6} continue
        set place [expr {$row_llx + $site_width * round((min(max($x - $width / 2, $low), $high - $width) - $row_llx) / $site_width)}]
        set distance [expr {abs($place + $width / 2 - $x)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $place]
        }
    }
    return $best
}

proc place_boundary_buffer {inst x y} {
    global rows taken BOUNDARY_BUFFER_DISTANCE
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set best {}
    set index 0
    foreach row $rows {
        lassign $row row_llx row_lly row_urx row_ury
        set dy [expr {abs(($row_lly + $row_ury) / 2 - $y)}]
        if {$dy <= $BOUNDARY_BUFFER_DISTANCE} {
            set place [free_place $index $x $width]
            if {[llength $place] && (![llength $best] || [lindex $place 0] + $dy < [lindex $best 0])} {
                set best [list [expr {[lindex $place 0] + $dy}] [lindex $place 1] $index]
            }
        }
        incr index
    }
    if {![llength $best] || [lindex $best 0] > $BOUNDARY_BUFFER_DISTANCE} {
        error "no free place within $BOUNDARY_BUFFER_DISTANCE um of the pin of [$inst getName]"
    }
    lassign $best distance place index
    lassign [lindex $rows $index] row_llx row_lly row_urx row_ury orient
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $place] [ord::microns_to_dbu $row_lly]
    $inst setPlacementStatus FIRM
    lset taken $index [concat [lindex $taken $index] [list [list $place [expr {$place + $width}]]]]
    return $distance
}

set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $CLOCK_PORTS} continue
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    lappend ports [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y] $bterm]
}
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set farthest 0.0
foreach port [lsort -real -index 1 [lsort -real -index 0 $ports]] {
    lassign $port pin_x pin_y bterm
    set name [$bterm getName]
    set label [string map {[ _ ] {}} $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    set inner [odb::dbNet_create $block ${label}_pin]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $BOUNDARY_INPUT_BUFFER] pin_buffer_$label]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $BOUNDARY_OUTPUT_BUFFER] pin_buffer_$label]
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    set target_x [expr {min(max($pin_x, $core_llx), $core_urx)}]
    set target_y [expr {min(max($pin_y, $core_lly), $core_ury)}]
    set farthest [expr {max($farthest, [place_boundary_buffer $buffer $target_x $target_y])}]
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
}
puts [format "pins: %d boundary buffers, the farthest %.2f um from the core edge at its pin" [llength $ports] $farthest]

save_stage pins
