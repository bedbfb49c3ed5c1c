set ::clock_tree_built 1
source [file dirname [info script]]/../flow/open.tcl

foreach corner {slow fast} {
    set variable SPEF_[string toupper $corner]
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        error "eco_paths: no $corner parasitics (set $variable to the routed SPEF)"
    }
    read_spef -corner $corner $::env($variable)
}
set_propagated_clock [all_clocks]

# worst setup and hold slack of the paths through each touched net
set names [split [string trim [read [open $::env(ECO_TOUCHED)]]] \n]
set report [open $::env(ECO_PATHS_REPORT) w]
puts $report "net corner setup_ps hold_ps setup_endpoint hold_endpoint"
foreach name $names {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        puts $report "$name - absent - - -"
        continue
    }
    foreach corner {slow fast} {
        set row [list $name $corner]
        set ends {}
        foreach delay {max min} {
            set paths [find_timing_paths -through $net -path_delay $delay -corner $corner -group_path_count 1]
            if {![llength $paths]} {
                lappend row unconstrained
                lappend ends -
                continue
            }
            set path [lindex $paths 0]
            lappend row [format %.1f [get_property $path slack]]
            lappend ends [get_full_name [get_property $path endpoint]]
        }
        puts $report [join [concat $row $ends] " "]
    }
}
close $report
puts "eco_paths: [llength $names] nets written to $::env(ECO_PATHS_REPORT)"
