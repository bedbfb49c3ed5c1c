# The port delays count from the mean clock arrival at the registers, so the constraints are read with the tree.
set ::clock_tree_built 1
source [file dirname [info script]]/open.tcl
set_propagated_clock [all_clocks]
aim_port_margins
set step $::env(FLOW_STEP)

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $GRT_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc report_timing_summary {name} {
    global stage_dir
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
        > $stage_dir/${name}_setup_paths.txt
    report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $stage_dir/${name}_hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/${name}_electrical.txt
    set summary [open $stage_dir/${name}_timing.txt w]
    foreach corner {slow fast} {
        puts $summary [format "%s setup_wns_ps %.1f" $corner [worst_slack -max -corner $corner]]
        puts $summary [format "%s setup_tns_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
        puts $summary [format "%s hold_wns_ps %.1f" $corner [worst_slack -min -corner $corner]]
        puts $summary [format "%s hold_tns_ps %.1f" $corner [total_negative_slack -min -corner $corner]]
    }
    close $summary
    puts [read [open $stage_dir/${name}_timing.txt]]
}

if {$step eq "global"} {

    # clock trunks
    # Nets between clock buffers get twice the width and spacing on M4 to M7, to keep their resistance and coupling low.
    # The leaf nets to the registers keep the default rule, because they reach down to the cells.
    create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
    set trunks 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else continue }]
        if {![llength $loads]} continue
        if {[llength [lsearch -all -inline -not -glob [lmap inst $loads { $inst getName }] clkbuf*]]} continue
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
    puts "route: $trunks clock trunk nets at double width and spacing"

    # global route
    # The router itself stops only on a gcell edge short of tracks. Edges over the derated capacity are listed in the
    # congestion report, and the stage stops on them once the repaired cells are legalized.
    global_route -congestion_report_file $stage_dir/congestion.rpt -verbose

    # repair on global routes
    estimate_parasitics -global_routing
    repair_design
    repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
    repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN

    # scan enable tree
    # The case analysis on scan_en and test_mode leaves their nets without slew, so sizing may leave one small driver
    # on many scan enables, which sign-off measures without the constants (0.3245 ns against 0.32 at SS once). The
    # constants are lifted for one more repair of slew and load, and then set again as the SDC sets them.
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design
    set_case_analysis 0 [get_ports {scan_en test_mode}]

    # legalization, with the moved cells' nets routed again
    global_route -start_incremental
    detailed_placement
    file delete $stage_dir/congestion.rpt
    global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
    check_placement -verbose
    global_connect

    estimate_parasitics -global_routing
    report_timing_summary global_route

    # overflow
    # The router writes the report only when some edge is over its derated capacity. A report in which no entry can be
    # read stops the stage as well.
    set derated 0
    if {[file exists $stage_dir/congestion.rpt]} {
        set derated [llength [regexp -all -inline -line {^violation type:} [read [open $stage_dir/congestion.rpt]]]]
        if {!$derated} {
            error "congestion.rpt holds no entry that this script can read"
        }
    }
    puts "route: $derated gcell edges over their derated capacity"
    if {$derated} {
        write_db $stage_dir/global_route_overflow.odb
        error "global route left $derated gcell edges over their derated capacity (congestion.rpt)"
    }

    save_stage global_route
    write_guides $stage_dir/global_route.guide

} elseif {$step eq "detail"} {

    # detailed route
    read_guides [file rootname $::env(FLOW_IN)].guide
    detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
        -output_drc $stage_dir/drc.rpt -verbose 1

    # fill
    # Each threshold voltage has its own implant, so the gaps are filled with cells of all three.
    filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
        FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement -verbose
    check_supplies

    # A layout with router violations or antenna faults is kept aside and stops the flow.
    set violations 0
    if {[file exists $stage_dir/drc.rpt]} {
        set violations [llength [regexp -all -inline -line {^\s*violation type:} [read [open $stage_dir/drc.rpt]]]]
    }
    set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
    if {$violations || $antennas} {
        write_db $stage_dir/detail_route_faults.odb
        error "detailed route left $violations violations (drc.rpt) and $antennas antenna faults (antenna.rpt)"
    }

    # The database is written before extraction, which drops the router's patches.
    save_stage detail_route
    write_verilog $stage_dir/detail_route.v

    extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
    write_spef $stage_dir/detail_route.spef
    read_spef $stage_dir/detail_route.spef
    report_timing_summary detail_route

} else {
    error "route.tcl: FLOW_STEP must be global or detail"
}
