lassign $argv top sdc out_dir
set rtl_files [lrange $argv 3 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
file mkdir $out_dir

set_thread_count $::env(FLOW_THREADS)

# libraries
# The first file sets the units (ps and fF), so the standard cells come ahead of the macros.
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] end]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro {fakeregfile_64x64 fakeram_256x128 fakeram7_256x32} {
    read_liberty $lib_dir/$macro.lib
}
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef

# cells left out
# DFFHQx4 and DFFLQx4 have a Q output and no scan twin, so every plain flop must come out as a DFFHQN or DFFLQN for the
# scan swap. The smallest sizes are left out as in the platform, because their pins crowd M1.
set_dont_use {*/DFFHQx4_* */DFFLQx4_* */SDF* */*x1p*_ASAP7* */*xp*_ASAP7*}

# registers
# Registers are kept one for one and never hold the complement, so the rtl and equivalence checks pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The reset synchronizer keeps its own output mux, so that case analysis on test_mode cuts the port reset from the
# domain's logic in functional mode.
set_keep_hierarchy reset_sync

read_rtl -top $top {*}$rtl_files
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# clock gates
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# Registers that load under an enable get a gate for each set of at least eight bits that share it, and at most 32 a
# gate, so that a gate drives its registers as a leaf buffer does and needs no tree behind it. The enable holds the
# synchronous reset as well, under which the registers load too. Registers behind the RTL's own gates get none, so no
# gate stands behind another. The gates' test enables are tied low here and moved onto scan_en at the scan swap.
# The packet stream's output and skid registers load under an enable that pkt_ready makes, and a gate would put that
# port onto its enable, behind the gate's lead, and clock the port registers away from the mean. The ring engine runs at
# 100 MHz and draws too little to pay for a gate, which made the ring tree 24 ps later.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8 -max_bits 32 -not_behind_gates \
    -except {u_ring.* u_queue_reader.pkt_* u_queue_reader.skid_*}

synthesize -effort high -stages $out_dir/stages
report_results
write_netlist -flat -noattr $out_dir/$top.v
write_cell_counts -netlist $out_dir/$top.v -top $top $out_dir/cell_counts.txt

# cells by kind
set counts [dict create logic 0 buffer 0 flop 0 scan 0 hold 0 clock 0 macro 0 tie 0]
set slvt 0
set total 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    switch -glob $master {
        fake* { set kind macro }
        ICG* { set kind clock }
        SDF* { set kind scan }
        DFF* - DHL* - DLL* { set kind flop }
        BUF* - HB* { set kind buffer }
        TIE* { set kind tie }
        default { set kind logic }
    }
    dict incr counts $kind
    if {$kind ne "macro"} {
        incr total
        if {[string match *_SL $master]} {
            incr slvt
        }
    }
}
set report [open $out_dir/cell_kinds.txt w]
dict for {kind count} $counts {
    puts $report [format "%-8s %7d" $kind $count]
}
puts $report [format "%-8s %7d" total $total]
puts $report [format "%-8s %7.1f%%" slvt [expr {100.0 * $slvt / $total}]]
close $report
puts [read [open $out_dir/cell_kinds.txt]]

# The specification allows at most 32% of the cells in SLVT.
if {100.0 * $slvt / $total > 32.0} {
    error "SLVT cells are [format %.1f [expr {100.0 * $slvt / $total}]]% of $total, over 32%"
}
