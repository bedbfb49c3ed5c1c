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

proc place_side {names x y_top y_bottom} {
    global IO_PLACER_H IO_PIN_LENGTH h_offset h_pitch
    set step [expr {($y_top - $y_bottom) / ([llength $names] + 1)}]
    set y $y_top
    foreach name $names {
        set y [expr {$y - $step}]
        place_pin -pin_name $name -layer $IO_PLACER_H -location [list $x [on_track $y $h_offset $h_pitch]] \
            -pin_size [list $IO_PIN_LENGTH 0.024]
    }
}

# lanes, west edge
# Each lane keeps to its FIFO's quarter of the edge, lane 0 at the north, with its clock in the middle of its bits.
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set band_height [expr {($core_ury - $core_lly) / 4}]
foreach lane {0 1 2 3} {
    set data [bits rx_data$lane]
    set names [concat [lrange $data 0 31] [bits rx_clk$lane] [bits rx_rst_n$lane] [lrange $data 32 end] \
        [list "scan_in\[$lane\]" "scan_out\[$lane\]"]]
    set top [expr {$core_ury - $lane * $band_height}]
    place_side $names $half $top [expr {$top - $band_height}]
}

# pass-through, north and south
# Each pt_out bit sits straight under its pt_in bit, spread over the bank row so that each runs north to south on M5.
set banks [lmap inst $macros { if {[[$inst getMaster] getName] eq "fakeram_256x128"} { set inst } else continue }]
set row_llx [tcl::mathfunc::min {*}[lmap bank $banks { ord::dbu_to_microns [[$bank getBBox] xMin] }]]
set row_urx [tcl::mathfunc::max {*}[lmap bank $banks { ord::dbu_to_microns [[$bank getBBox] xMax] }]]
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
set bank_lly [tcl::mathfunc::min {*}[lmap bank $banks { ord::dbu_to_microns [[$bank getBBox] yMin] }]]
set stream [concat [bits pkt_data] [bits pkt_empty] [bits pkt_sop] [bits pkt_eop] [bits pkt_valid] [bits pkt_ready]]
place_side $stream [expr {$die_width - $half}] [expr {$bank_lly - $MACRO_PLACE_HALO}] $core_lly

set unplaced [lmap bterm [$block getBTerms] { if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { $bterm getName } else continue }]
if {[llength $unplaced]} {
    error "ports without a pin: $unplaced"
}

save_stage pins
