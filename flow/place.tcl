source [file dirname [info script]]/open.tcl
set step $::env(FLOW_STEP)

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

    global_placement -timing_driven -routability_driven -density $PLACE_DENSITY
    global_connect
    check_supplies 0

    # Each check returns 1 when nothing is found. Input delays are left out because the asynchronous resets have none,
    # and scan inputs are left unconnected until the chains are stitched after this stage.
    report_stage {-no_output_delay -no_clock -multiple_clock -loops -generated_clocks}
    save_stage global_place

} elseif {$step eq "detail"} {

    # repair and legalization
    # Every switching port gets its own buffer, which sign-off asks for and which gives the long pt_out wires a slew
    # limit to be repaired against.
    buffer_ports

    # pass-through input buffers
    # buffer_ports leaves each buffer at its port. For the north ports the nearest free rows are the tops of the bank
    # channels, and the pt_in nets would crowd the strip above the banks to reach them. Each buffer is moved beside the
    # registers it feeds instead, and its port net runs straight down over the banks on M5.
    foreach bterm [$block getBTerms] {
        if {![string match pt_in_* [$bterm getName]]} continue
        foreach iterm [[$bterm getNet] getITerms] {
            set buffer [$iterm getInst]
            if {![string match BUF* [[$buffer getMaster] getName]]} continue
            set output [lindex [lmap term [$buffer getITerms] { if {[$term isOutputSignal]} { set term } else continue }] 0]
            set x 0
            set y 0
            set count 0
            foreach load [[$output getNet] getITerms] {
                if {![$load isInputSignal]} continue
                lassign [$load getAvgXY] found load_x load_y
                incr x $load_x
                incr y $load_y
                incr count
            }
            if {$count} {
                $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
            }
        }
    }

    # buffer_ports leaves out the asynchronous resets, which have no input delay, so each input that still meets
    # logic gets its buffer here. Every input net is then held, so that repair never hangs a cell on a port.
    set clock_ports {core_clk ring_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
            continue
        }
        set loads [$net getITerms]
        set bare [lmap iterm $loads { if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} continue else { set iterm } }]
        if {[llength $loads] > 1 || [llength $bare]} {
            insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
                -buffer_name port_[$bterm getName] -net_name port_[$bterm getName]
            puts "place: input [$bterm getName] buffered, [llength $loads] loads behind it"
        }
        set_dont_touch [$net getName]
    }

    estimate_parasitics -placement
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
            odb::dbBTerm_destroy $bterm
        }
    }
    write_verilog $stage_dir/detail_place.functional.v

} else {
    error "place.tcl: FLOW_STEP must be global or detail"
}
