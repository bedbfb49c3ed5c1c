source [file dirname [info script]]/open.tcl

# Each check returns 1 when nothing is found. Input delays are left out because the asynchronous resets have none.
set gaps {}
foreach check {-unconstrained_endpoints -no_output_delay -no_clock -multiple_clock -loops -generated_clocks} {
    if {![check_setup -verbose $check]} {
        lappend gaps $check
    }
}
if {[llength $gaps]} {
    error "check_setup found gaps in [file tail $::env(FLOW_SDC)]: $gaps"
}

estimate_parasitics -placement
set summary [open $stage_dir/timing.txt w]
foreach corner {slow fast} {
    puts $summary [format "%s setup_wns_ps %.1f" $corner [worst_slack -max -corner $corner]]
    puts $summary [format "%s hold_wns_ps %.1f" $corner [worst_slack -min -corner $corner]]
}
close $summary
puts [read [open $stage_dir/timing.txt]]
