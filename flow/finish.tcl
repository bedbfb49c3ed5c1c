set step $::env(FLOW_STEP)

if {$step eq "views"} {

    set ::clock_tree_built 1
    source [file dirname [info script]]/open.tcl
    set_propagated_clock [all_clocks]

    # layout and netlist
    write_db $stage_dir/$DESIGN_NAME.odb
    write_def $stage_dir/$DESIGN_NAME.def
    write_verilog $stage_dir/$DESIGN_NAME.v
    write_abstract_lef -bloat_occupied_layers $stage_dir/$DESIGN_NAME.lef

    # parasitics
    # ASAP7 has one set of extraction rules, so both corners get the same extraction under their own names.
    extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
    foreach corner {slow fast} {
        write_spef $stage_dir/$DESIGN_NAME.$corner.spef
    }

    # timing of the final layout
    foreach corner {slow fast} {
        read_spef -corner $corner $stage_dir/$DESIGN_NAME.$corner.spef
    }
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
        > $stage_dir/setup_paths.txt
    report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $stage_dir/hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt
    set summary [open $stage_dir/timing.txt w]
    foreach corner {slow fast} {
        puts $summary [format "%s setup_wns_ps %.1f" $corner [worst_slack -max -corner $corner]]
        puts $summary [format "%s setup_tns_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
        puts $summary [format "%s hold_wns_ps %.1f" $corner [worst_slack -min -corner $corner]]
        puts $summary [format "%s hold_tns_ps %.1f" $corner [total_negative_slack -min -corner $corner]]
    }
    close $summary
    puts [read [open $stage_dir/timing.txt]]

} elseif {$step eq "model"} {

    # Each mode's and corner's timing model is written in a session that holds that corner alone, because with several
    # corners loaded the fast model takes the slow clock-to-output and hides hold misses at the top level.
    source [file dirname [info script]]/settings.tcl
    set_thread_count $::env(FLOW_THREADS)
    set mode $::env(FLOW_MODE)
    set corner $::env(FLOW_CORNER)
    set process [dict get {slow SS fast FF} $corner]
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty [lindex [lsort [glob $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib.gz]] end]
        }
        read_liberty [glob $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_*.lib]
    }
    foreach macro $ADDITIONAL_MACROS {
        read_liberty $PLATFORM_DIR/lib/NLDM/$macro.lib
    }
    read_db $::env(FLOW_IN)
    set stage_dir $::env(FLOW_OUT)
    file mkdir $stage_dir

    # model constraints
    # The driving cell of the clock port would be counted into every arc of the model, so the model is written without
    # the driving cells.
    # An asynchronous input keeps a bound that ignores clock latency, which the model would turn into setup arcs against
    # the clocks. The block synchronizes each of them, so a top has nothing to time there and the bound becomes a false
    # path, which leaves the pin without arcs.
    set source [open $::env(FLOW_SDC)]
    set lines [split [read $source] \n]
    close $source
    # Shift mode holds the resets at 1. Where a held reset makes the side input of a data gate constant (the reset
    # bypass of test mode feeds the synchronous resets), the model writer gave setup arcs about 2 ps shorter than the
    # flat block's paths through that gate, which are the same with the resets held or free (pt_in_ctrl[5] through
    # its reset AND). The model is therefore written with the resets free and false paths from them: every
    # data path of the held case is still there, and a reset port keeps no arc, as with the hold.
    set constraints {}
    set unclocked 0
    set released 0
    foreach line $lines {
        if {[regexp {^\s*set_driving_cell\s} $line]} {
            continue
        }
        if {[regexp {^\s*set_case_analysis\s+1\s+(\[get_ports\s+\{[^\]]*rst_n[^\]]*\])\s*$} $line -> ports]} {
            lappend constraints "# resets held at 1 in this mode: free in the model, with no arc"
            set line "set_false_path -from $ports"
            incr released
        }
        if {[regexp {^\s*set_max_delay\s.*-ignore_clock_latency} $line]
                && ![regexp {\s-(to|through)\s} $line]
                && [regexp {\s-from\s+(\[get_ports\s[^\]]+\])\s*$} $line -> ports]} {
            lappend constraints "# asynchronous input, synchronized in the block: no arc in the model"
            set line "set_false_path -from $ports"
            incr unclocked
        }
        lappend constraints $line
    }
    set copy [open $stage_dir/model.sdc w]
    puts $copy [join $constraints \n]
    close $copy
    puts "finish: $mode model constraints with $unclocked asynchronous port bounds made false paths"
    puts "finish: $mode model constraints with $released reset holds made false paths"

    set ::clock_tree_built 1
    read_sdc $stage_dir/model.sdc
    set_propagated_clock [all_clocks]
    read_spef [file dirname $::env(FLOW_IN)]/$DESIGN_NAME.$corner.spef

    # The library is named as the view file, which gives the grade, the mode and the corner.
    write_timing_model -library_name $::env(MODEL_LIBRARY) -cell_name $DESIGN_NAME $stage_dir/$DESIGN_NAME.lib

} else {
    error "finish.tcl: FLOW_STEP must be views or model"
}
