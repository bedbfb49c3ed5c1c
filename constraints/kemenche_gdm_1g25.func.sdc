set_units -time ps -capacitance fF

# clocks
# The 1.25 GHz grade runs core_clk at 800 ps with 24 ps of setup uncertainty, where the 1.125 GHz block has 888.8 ps and
# 26.7 ps. The core test ports below follow it, and every other clock and budget is the same in both grades.
create_clock -name core_clk -period 800 [get_ports core_clk]
set_clock_uncertainty -setup 24 [get_clocks core_clk]

foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period 2289.3 [get_ports rx_clk$lane]
    set_clock_uncertainty -setup 68.7 [get_clocks rx_clk$lane]
}

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]

set_clock_uncertainty -hold 8 [all_clocks]

# mode
# Functional operation holds test_mode low, so every reset comes through its synchronizer.
set_case_analysis 0 [get_ports test_mode]
# Functional operation holds scan_en low, so every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM views are typical only, so their cells carry 10% each way in place of 5%.
foreach macro {fakeregfile_64x64 fakeram_256x128 fakeram7_256x32} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl

# Each budget counts from the mean clock arrival at the block's registers, looked up once for each clock.
foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk} {
    set outside($clock) [at_mean_arrival $clock]
}

# lane inputs
foreach lane {0 1 2 3} {
    set_input_delay {*}$outside(rx_clk$lane) -max 920 [get_ports rx_data$lane*]
    set_input_delay {*}$outside(rx_clk$lane) -min 0 [get_ports rx_data$lane*]
}

# pass-through bus
set_input_delay {*}$outside(core_clk) -max 490 [get_ports {pt_in_data* pt_in_ctrl*}]
set_input_delay {*}$outside(core_clk) -min 0 [get_ports {pt_in_data* pt_in_ctrl*}]
set_output_delay {*}$outside(core_clk) -max 445 [get_ports {pt_out_data* pt_out_ctrl*}]
set_output_delay {*}$outside(core_clk) -min 0 [get_ports {pt_out_data* pt_out_ctrl*}]

# packet stream
set_input_delay {*}$outside(core_clk) -max 400 [get_ports pkt_ready]
set_input_delay {*}$outside(core_clk) -min 0 [get_ports pkt_ready]
set_output_delay {*}$outside(core_clk) -max 400 [get_ports {pkt_data* pkt_valid pkt_sop pkt_eop pkt_empty*}]
set_output_delay {*}$outside(core_clk) -min 0 [get_ports {pkt_data* pkt_valid pkt_sop pkt_eop pkt_empty*}]

# register ring
set_input_delay {*}$outside(ring_clk) -max 4000 [get_ports {ring_in* ring_in_frame}]
set_input_delay {*}$outside(ring_clk) -min 0 [get_ports {ring_in* ring_in_frame}]
set_output_delay {*}$outside(ring_clk) -max 4000 [get_ports {ring_out* ring_out_frame}]
set_output_delay {*}$outside(ring_clk) -min 0 [get_ports {ring_out* ring_out_frame}]

# test ports, at a fifth of the period of each chain's clock
# The core's fifth is 160 ps here and 177.76 ps in the 1.125 GHz block.
set_input_delay {*}$outside(core_clk) -max 160 [get_ports {test_mode scan_en}]
set_input_delay {*}$outside(core_clk) -min 0 [get_ports {test_mode scan_en}]

foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19} {
    if {$chain < 4} {
        set clock rx_clk$chain
        set budget 457.86
    } elseif {$chain == 4} {
        set clock ring_clk
        set budget 2000
    } else {
        set clock core_clk
        set budget 160
    }
    set_input_delay {*}$outside($clock) -max $budget [get_ports scan_in\[$chain\]]
    set_input_delay {*}$outside($clock) -min 0 [get_ports scan_in\[$chain\]]
    set_output_delay {*}$outside($clock) -max $budget [get_ports scan_out\[$chain\]]
    set_output_delay {*}$outside($clock) -min 0 [get_ports scan_out\[$chain\]]
}

# asynchronous resets
# Each reset enters through its own reset synchronizer and is asserted without a clock, so it keeps only the crossing bound.
set_max_delay 700 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n rx_rst_n*}]
# An asynchronous reset has no hold relation to any clock.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n rx_rst_n*}]

# lane crossings
foreach lane {0 1 2 3} {
    set write_sender [get_cells u_lane_rx$lane.write_gray_q*]
    set write_first [get_cells u_deskew.g_lane\[$lane\].g_write_gray*.u_sync_write_gray.stage1_q*]
    set read_sender [get_cells u_deskew.read_gray_q\[$lane\]*]
    set read_first [get_cells u_lane_rx$lane.g_read_gray*.u_sync_read_gray.stage1_q*]
    set flags_to_core [get_cells u_deskew.g_lane\[$lane\].u_sync_*.stage1_q*]
    set flags_to_lane [get_cells u_lane_rx$lane.u_sync_*.stage1_q*]

    # The write pointer is Gray coded and sampled by two-flop synchronizers in the core domain, so only its spread is bounded.
    set_max_delay 700 -ignore_clock_latency -from $write_sender -to $write_first
    # The first synchronizer stage samples it asynchronously, so it has no hold relation.
    set_false_path -hold -from $write_sender -to $write_first

    # The read pointer crosses back to the lane the same way.
    set_max_delay 700 -ignore_clock_latency -from $read_sender -to $read_first
    # As for the write pointer, the sampling is asynchronous.
    set_false_path -hold -from $read_sender -to $read_first

    # Ready, lock and alarm flags are single bits, each into its own two-flop synchronizer.
    set_max_delay 700 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to $flags_to_core
    # Sampled asynchronously, with no hold relation.
    set_false_path -hold -from [get_clocks rx_clk$lane] -to $flags_to_core
    # The core's ready and in-use flags cross to the lane the same way.
    set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to $flags_to_lane
    # Sampled asynchronously, with no hold relation.
    set_false_path -hold -from [get_clocks core_clk] -to $flags_to_lane
}

# register ring
# Request and acknowledge are levels behind two-flop synchronizers, and the held address, data and status are sampled only
# after the level has been seen, so every path between the two domains is bounded for skew alone.
set_max_delay 700 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The core samples the request level and the held access asynchronously, with no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Read data, status, acknowledge and core_ready return to the ring the same way, bounded for skew alone.
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The ring samples them asynchronously, with no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
