source [file dirname [info script]]/open.tcl
set step $::env(FLOW_STEP)

# clock gate lead
# Once the tree is built, a gate's clock pin leads the registers behind it by the gate's delay and output net. The
# clocks are still ideal here, so the gates' clock pins take that lead and their enables are timed as early as they
# will be.
set clock_gates [get_cells -quiet -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_clock_latency -$CLOCK_GATE_LEAD [get_pins -of_objects $clock_gates -filter "lib_pin_name == CLK"]
}
puts "place: [llength $clock_gates] clock gates timed $CLOCK_GATE_LEAD ps ahead of their registers"
aim_port_margins

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $GRT_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc report_stage {checks} {
    global stage_dir

    set gaps {}
    foreach check $checks {
        if {![check_setup -verbose $check]} {
            lappend gaps $check
        }
    }
    if {[llength $gaps]} {
        error "check_setup found gaps: $gaps"
    }

    estimate_parasitics -placement
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
        > $stage_dir/setup_paths.txt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $stage_dir/hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt

    set summary [open $stage_dir/timing.txt w]
    foreach corner {slow fast} {
        puts $summary [format "%s setup_wns_ps %.1f" $corner [worst_slack -max -corner $corner]]
        puts $summary [format "%s setup_tns_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
        puts $summary [format "%s hold_wns_ps %.1f" $corner [worst_slack -min -corner $corner]]
        puts $summary [format "%s hold_tns_ps %.1f" $corner [total_negative_slack -min -corner $corner]]
    }
    close $summary

    # cells by kind
    set counts [dict create logic 0 buffer 0 flop 0 scan 0 hold 0 clock 0 tie 0 tap 0 macro 0]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        if {[[$inst getMaster] isBlock]} {
            set kind macro
        } elseif {[string match TAPCELL* $master]} {
            set kind tap
        } elseif {[string match hold* $name]} {
            set kind hold
        } elseif {[string match ICG* $master] || [string match clkbuf* $name]} {
            set kind clock
        } elseif {[string match SDF* $master]} {
            set kind scan
        } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
            set kind flop
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set kind buffer
        } elseif {[string match TIE* $master]} {
            set kind tie
        } else {
            set kind logic
        }
        dict incr counts $kind
        if {$kind ni {macro tap}} {
            set area [expr {$area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
        }
    }
    set report [open $stage_dir/cell_kinds.txt w]
    dict for {kind count} $counts {
        puts $report [format "%-8s %7d" $kind $count]
    }
    puts $report [format "%-8s %9.1f" area_um2 $area]
    close $report
    puts [read [open $stage_dir/timing.txt]]
    puts [read [open $stage_dir/cell_kinds.txt]]
}

if {$step eq "global"} {

    # padding of dense logic
    proc pad_fanin {what patterns sites} {
        set logic {}
        foreach pattern $patterns {
            set registers [get_cells $pattern]
            if {![llength $registers]} {
                error "no register matches $pattern"
            }
            foreach cell [get_cells [get_fanin -to [get_pins -of_objects $registers -filter "direction == input"] \
                    -flat -only_cells]] {
                if {![get_property [get_lib_cells -of_objects $cell] is_sequential]} {
                    lappend logic [get_full_name $cell]
                }
            }
        }
        set logic [lsort -unique $logic]
        set_placement_padding -instances [get_cells $logic] -left $sites -right $sites
        puts "place: [llength $logic] cells of the $what padded by $sites sites on each side"
    }
    pad_fanin "CRC data term" $CRC_TERM_REGISTERS $CRC_TERM_PADDING
    pad_fanin "deskew's lane rotation" $ROTATION_REGISTERS $ROTATION_PADDING

    global_placement -timing_driven -routability_driven -density $PLACE_DENSITY
    global_connect
    check_supplies 0

    # Each check returns 1 when nothing is found. Input delays are left out because the asynchronous resets have none,
    # and scan inputs are left unconnected until the chains are stitched after this stage.
    report_stage {-no_output_delay -no_clock -multiple_clock -loops -generated_clocks}
    save_stage global_place

} elseif {$step eq "detail"} {

    # boundary buffers
    # Each port but the clocks keeps the one fixed buffer that the pin stage gave it, so repair never hangs a cell on a
    # port net.
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] in $CLOCK_PORTS || [$bterm getSigType] in {POWER GROUND}} continue
        set net [$bterm getNet]
        set cells [expr {$net eq "NULL" ? {} : [$net getITerms]}]
        if {[llength $cells] != 1 || ![string match pin_buffer_* [[[lindex $cells 0] getInst] getName]]} {
            error "port [$bterm getName] is not on its boundary buffer alone"
        }
    }

    source [file dirname [info script]]/spares.tcl
    estimate_parasitics -placement

    # The constraints hold scan_en constant, so its net has no slew to repair, and the gates' test enables make it
    # wider than the flops' alone. A fanout limit on the design bounds every net of its tree.
    set_max_fanout $SCAN_ENABLE_FANOUT [current_design]
    repair_design
    detailed_placement
    improve_placement
    optimize_mirroring

    estimate_parasitics -placement
    repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
    detailed_placement
    check_placement -verbose

    # scan enable tree
    # The scan swap hangs every SE pin on the scan_en port, and repair_design builds the tree from its load. A net
    # left with hundreds of SE pins means the tree was not built.
    set widest 0
    foreach net [$block getNets] {
        set enables [llength [lsearch -all -exact [lmap iterm [$net getITerms] { [$iterm getMTerm] getName }] SE]]
        set widest [expr {max($widest, $enables)}]
    }
    puts "scan: at most $widest scan enables on one net"
    if {$widest > $SCAN_ENABLE_FANOUT} {
        error "a scan enable net drives $widest SE pins, over $SCAN_ENABLE_FANOUT"
    }

    global_connect
    check_supplies
    report_stage {-unconstrained_endpoints -no_output_delay -no_clock -multiple_clock -loops -generated_clocks}
    save_stage detail_place
    write_verilog $stage_dir/detail_place.v

    # The scan outputs are not in the RTL's function, so the netlist for the equivalence check goes without them.
    foreach bterm [$block getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            [$bterm getNet] setDoNotTouch 0
            odb::dbBTerm_destroy $bterm
        }
    }
    write_verilog $stage_dir/detail_place.functional.v

} else {
    error "place.tcl: FLOW_STEP must be global or detail"
}
