# The router's own checks of a routed design: opens by metal alone, and the rules with the fixed shapes counted as
# well. Returns the fault count and the violation count, the report written to the given file.
proc route_checks {report} {
    set faults [check_wiring]
    drt::check_drc -output_file $report
    set violations [llength [regexp -all -inline -line {^\s*violation type:} [read [open $report]]]]
    list $faults $violations
}
