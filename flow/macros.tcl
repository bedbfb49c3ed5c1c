source [file dirname [info script]]/open.tcl

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]

# packet buffer banks
# Each pair faces across a shared pin channel: the west bank turned R180 and the east one MX, so that both have their
# clock and control pins at the south end of the row, next to the queue logic.
set banks [macros_of fakeram_256x128]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set pair_width [expr {2 * $bank_width + $MACRO_CHANNEL}]
set row_width [expr {4 * $pair_width + 3 * $MACRO_PLACE_HALO}]
# place_macro moves each macro onto the M4 pin tracks by up to half a pitch, so targets at the east edge keep a tenth
# of a micron in hand.
# The banks' read data leave at the north end of each channel, and the read merge crosses between pairs there. The row
# therefore stops short of the north edge, which leaves a routing corridor over it, with rows for the pt_in buffers.
set x [expr {$core_urx - $row_width - 0.1}]
set y [expr {$core_ury - $bank_height - $NORTH_CORRIDOR + 0.05}]
set channels {}
foreach {west east} $banks {
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation R180
    place_macro -macro_name [$east getName] -location [list [expr {$x + $bank_width + $MACRO_CHANNEL}] $y] -orientation MX
    lappend channels [list $west $east]
    set x [expr {$x + $pair_width + $MACRO_PLACE_HALO}]
}

# lane FIFOs
# Mirrored in x so their pins face east, into the lane logic of the west column.
set fifos [macros_of fakeregfile_64x64]
set fifo_master [[lindex $fifos 0] getMaster]
set fifo_height [ord::dbu_to_microns [$fifo_master getHeight]]
set band_height [expr {($core_ury - $core_lly) / [llength $fifos]}]
set lane 0
foreach fifo $fifos {
    set y [expr {$core_ury - ($lane + 0.5) * $band_height - $fifo_height / 2}]
    place_macro -macro_name [$fifo getName] -location [list $core_llx $y] -orientation MY
    incr lane
}

# descriptor and link macros
set lists [macros_of fakeram7_256x32]
set list_width [ord::dbu_to_microns [[[lindex $lists 0] getMaster] getWidth]]
set x [expr {$core_urx - [llength $lists] * $list_width - ([llength $lists] - 1) * $MACRO_CHANNEL - 0.1}]
set previous ""
foreach macro $lists {
    place_macro -macro_name [$macro getName] -location [list $x $core_lly] -orientation R0
    if {$previous ne ""} {
        lappend channels [list $previous $macro]
    }
    set previous $macro
    set x [expr {$x + $list_width + $MACRO_CHANNEL}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# macro checks
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$macro getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "[$macro getName] is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "[$macro getName] overlaps [$other getName]"
        }
    }
    puts [format "%-40s %-18s %-5s %8.3f %8.3f" [$macro getName] [[$macro getMaster] getName] [$macro getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# rows and taps
tapcell -distance $TAPCELL_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
    -halo_width_x $MACRO_ROWS_HALO_X -halo_width_y $MACRO_ROWS_HALO_Y

# channel blockages
# The middle of each pin channel is kept free of logic during global placement, so its mouth stays open for routes. The
# strip along the pins stays open for the hold buffers that the macro inputs need.
foreach pair $channels {
    lassign $pair west east
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set strip [ord::microns_to_dbu $MACRO_PIN_STRIP]
    set halo [ord::microns_to_dbu $MACRO_PLACE_HALO]
    set left [expr {[$west_box xMax] + ([string match *R180* [$west getOrient]] ? $strip : $halo)}]
    set right [expr {[$east_box xMin] - $strip}]
    set bottom [expr {max([$west_box yMin], [$east_box yMin])}]
    set top [expr {min([$west_box yMax], [$east_box yMax])}]
    set blockage [odb::dbBlockage_create $block $left $bottom $right $top]
    $blockage setSoft
}

# north corridor
# Global placement keeps logic out of the strip between the bank row and the north edge, so that it stays a routing
# corridor. The blockage is soft because the rows there hold their end caps.
set row_west [[[lindex $banks 0] getBBox] xMin]
set row_top [[[lindex $banks 0] getBBox] yMax]
set blockage [odb::dbBlockage_create $block [expr {$row_west - [ord::microns_to_dbu $MACRO_PLACE_HALO]}] $row_top \
    [$core xMax] [$core yMax]]
$blockage setSoft

# west end of the row
# The west bank has no pins on its west side, and logic placed against it there reaches the first channel only across
# the bank's north end, where M6 and the strip above the row are the only east-west tracks. A soft blockage as wide as
# a channel keeps that side clear during global placement.
set west_box [[lindex $banks 0] getBBox]
set edge [expr {[$west_box xMin] - [ord::microns_to_dbu $MACRO_PLACE_HALO]}]
set blockage [odb::dbBlockage_create $block [expr {$edge - [ord::microns_to_dbu $MACRO_CHANNEL]}] [$west_box yMin] \
    $edge [$west_box yMax]]
$blockage setSoft

save_stage macros
