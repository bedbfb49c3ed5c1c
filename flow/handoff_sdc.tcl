# One session for each mode and corner, with that corner's libraries alone, as the sign-off timing reads the
# project SDC: the register nearest the mean clock arrival, which the budgets count from, can differ by corner.
source [file dirname [info script]]/settings.tcl
set_thread_count $::env(FLOW_THREADS)
set mode $::env(FLOW_STEP)
set corner $::env(FLOW_CORNER)
set project_sdc $::env(FLOW_SDC)

# libraries and design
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

# parasitics
read_spef [file rootname $::env(FLOW_IN)].$corner.spef
set ::clock_tree_built 1

# The project SDC is run in a child interpreter whose SDC commands write themselves out with every value substituted,
# and are then applied to this session. Object queries come back as their own command text, between the markers
# \x01 and \x02, so that the written file queries the same objects again.
namespace eval handoff {
    variable lines {}
    variable stack {}
    variable references {}
    variable recorded {
        create_clock create_generated_clock group_path set_case_analysis set_clock_gating_check set_clock_groups
        set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty set_data_check set_disable_timing
        set_driving_cell set_false_path set_fanout_load set_ideal_latency set_ideal_network set_ideal_transition
        set_input_delay set_input_transition set_load set_logic_dc set_logic_one set_logic_zero set_max_capacitance
        set_max_delay set_max_fanout set_max_time_borrow set_max_transition set_min_capacitance set_min_delay
        set_min_pulse_width set_multicycle_path set_operating_conditions set_output_delay set_port_fanout_number
        set_propagated_clock set_sense set_timing_derate set_units set_wire_load_mode set_wire_load_model
    }
    variable queries {
        all_clocks all_inputs all_outputs all_registers current_design get_cells get_clocks get_lib_cells get_lib_pins
        get_nets get_pins get_ports
    }
    variable exceptions {
        create_generated_clock set_case_analysis set_clock_groups set_disable_timing set_false_path set_max_delay
        set_min_delay set_multicycle_path
    }
}

proc handoff::word {word} {
    if {[regexp "^\x01(\[^\x01\x02\]*)\x02\$" $word -> text]} {
        return "\[$text\]"
    }
    if {[string first \x01 $word] >= 0} {
        error "handoff_sdc: a list of object queries can't be written out: $word"
    }
    return [list $word]
}

proc handoff::command_text {words} {
    join [lmap word $words {handoff::word $word}]
}

proc handoff::query {command args} {
    return "\x01[command_text [list $command {*}$args]]\x02"
}

proc handoff::emit {line} {
    variable lines
    lappend lines $line
}

# Comments and blank lines that came before the chunks now running are written ahead of the first command they lead to.
proc handoff::push {gap comments} {
    variable stack
    lappend stack [list $gap $comments 0]
}

proc handoff::pop {} {
    variable stack
    set used [lindex $stack end 2]
    set stack [lrange $stack 0 end-1]
    return $used
}

proc handoff::record {command args} {
    variable stack
    variable lines
    variable exceptions
    for {set level 0} {$level < [llength $stack]} {incr level} {
        lassign [lindex $stack $level] gap comments used
        if {$used} continue
        set last [lindex $lines end]
        if {$gap && $last ne "" && ![string match "#*" $last]} {
            emit ""
        }
        foreach comment $comments {
            emit $comment
        }
        lset stack $level 2 1
    }

    set line [command_text [list $command {*}$args]]
    if {$command in $exceptions && ![string match "#*" [lindex $lines end]]} {
        error "handoff_sdc: no written reason above '$line'"
    }
    emit $line
    uplevel #0 $line
}

proc handoff::source {file} {
    uplevel #0 [list source $file]
    if {[file tail $file] ne "sdc.tcl" || [info commands ::at_mean_arrival] eq ""} {
        error "handoff_sdc: $file is sourced, and only the sign-off helper that defines at_mean_arrival is understood"
    }
}

proc handoff::at_mean_arrival {clock} {
    variable references
    set words [uplevel #0 [list at_mean_arrival $clock]]
    set at [lsearch -exact $words -reference_pin]
    if {$at >= 0} {
        set pin [get_full_name [lindex $words $at+1]]
        lset words $at+1 [query get_pins $pin]
        dict set references $clock $pin
    }
    return $words
}

proc handoff::mean_clock_arrival {args} {
    uplevel #0 [list mean_clock_arrival {*}$args]
}

# child interpreter
set sdc [interp create]
$sdc eval {
    rename source {}
    rename foreach each
}
foreach command $handoff::recorded {
    interp alias $sdc $command {} handoff::record $command
}
foreach command $handoff::queries {
    interp alias $sdc $command {} handoff::query $command
}
foreach command {source at_mean_arrival mean_clock_arrival push pop} {
    interp alias $sdc $command {} handoff::$command
}

# Loop bodies are walked like the file, so that each pass writes the comments above its commands.
$sdc eval {
    proc walk {script} {
        set gap 0
        set comments {}
        set chunk ""
        each line [split $script \n] {
            if {$chunk eq ""} {
                set text [string trim $line]
                if {$text eq ""} {
                    set gap 1
                    continue
                }
                if {[string index $text 0] eq "#"} {
                    lappend comments $text
                    continue
                }
            }
            append chunk $line \n
            if {![info complete $chunk]} continue

            push $gap $comments
            set code [catch {uplevel 1 $chunk} result options]
            if {[pop]} {
                set gap 0
            }
            set comments {}
            set chunk ""
            switch $code {
                0 {}
                1 { return -options $options $result }
                2 { return }
                default { return -code $code }
            }
        }
        if {$chunk ne ""} {
            error "unfinished command at the end: $chunk"
        }
    }

    proc foreach {args} {
        uplevel 1 [list each {*}[lrange $args 0 end-1] [list walk [lindex $args end]]]
    }
}

# hand-off constraints
set source [open $project_sdc]
set text [read $source]
close $source
$sdc eval [list walk $text]
interp delete $sdc

handoff::push 1 {{# clock trees}}
handoff::record set_propagated_clock [handoff::query all_clocks]
handoff::pop

set name $DESIGN_NAME.sdc
set out [open $stage_dir/$name w]
fconfigure $out -translation lf
puts $out "# Generated by make views from $project_sdc on the routed block at the $corner corner (flow/handoff_sdc.tcl)."
puts $out "# Do not edit. Each port budget counts from the clock arrival at its -reference_pin, the register nearest the mean"
puts $out "# arrival of its clock at this corner on the routed block."
puts $out ""
puts $out [join $handoff::lines \n]
close $out

dict for {clock pin} $handoff::references {
    puts "handoff_sdc: $clock budgets count from $pin"
}
puts [format "handoff_sdc: %s %s setup %.1f ps, hold %.1f ps" $mode $corner [worst_slack -max] [worst_slack -min]]
puts "handoff_sdc: wrote $stage_dir/$name, [llength $handoff::lines] lines"
