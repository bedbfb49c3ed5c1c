source [file dirname [info script]]/../flow/settings.tcl

set corner $::env(TIMING_CORNER)
set process [dict get {slow SS fast FF} $corner]

# libraries of one corner
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib.gz]] end]
    }
    read_liberty [glob $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_*.lib]
}
foreach macro $ADDITIONAL_MACROS {
    read_liberty $PLATFORM_DIR/lib/NLDM/$macro.lib
}

# the routed block as handed off
read_verilog $::env(TIMING_NETLIST)
link_design $DESIGN_NAME
read_spef $::env(TIMING_SPEF)
read_sdc $::env(TIMING_SDC)

# In shift the constraints hold scan_en at 1, the test enable of every clock gate, and the timer then passes no rising
# edge through the open gate. Only clock arrivals are read here, and a gate's delay does not depend on its enable, so
# scan_en is let free.
unset_case_analysis [get_ports scan_en]

proc rising_arrival {pin clock} {
    with_output_to_variable report [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $report -> early late]} {
        error "arrivals: no rising arrival of $clock at [get_full_name $pin]"
    }
    list $early $late
}

# Each budget counts from the clock arrival at its reference register. The top sees the block's clock pin only, so
# the arrival is written from that pin: the reference register's less that at the clock port's one load, early and
# late. The timer keeps the port itself at the clock's edge and puts the driving cell's delay on the port's net, so
# taking off the port's own arrival would leave that delay in, and the top, whose reference pin already holds its own
# driver, would count a driver twice.
proc port_arrival {port clock} {
    set loads [get_pins -of_objects [get_nets $port] -filter "direction == input"]
    if {[llength $loads] != 1} {
        error "arrivals: clock port $port has [llength $loads] loads, where one is needed"
    }
    rising_arrival $loads $clock
}

set source [open $::env(TIMING_SDC)]
set text [read $source]
close $source
set out [open $::env(TIMING_OUT) w]
set seen {}
foreach {match clock braced bare} [regexp -all -inline -- {-clock (\S+) -reference_pin \[get_pins (?:\{([^\}]*)\}|([^\s\]]+))\]} $text] {
    set name $braced$bare
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    lassign [rising_arrival [get_pins $name] $clock] early late
    lassign [port_arrival $port $clock] port_early port_late
    puts $out [join [list $clock $port $name [format %.3f [expr {$early - $port_early}]] \
        [format %.3f [expr {$late - $port_late}]]] \t]
}
close $out
if {![dict size $seen]} {
    error "arrivals: no -reference_pin in $::env(TIMING_SDC)"
}
puts "arrivals: [dict size $seen] reference registers in $::env(TIMING_OUT)"
