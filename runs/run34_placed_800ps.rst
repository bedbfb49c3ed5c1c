Run 34: the 2.0 base placed at 800 ps
=====================================

This run records where timing closure at 800 ps starts. The 2.0 base at
commit a298e85, with release 1.2's ring status fix and the register
``FRAME_CYCLES`` in its RTL, was taken through synthesis and the flow's own
layout stages up to detailed placement with the 1.25 GHz grade's
constraints (``make grade``, layout stages at 8 threads). No timing fix was
made and no flow setting was changed.

``make grade`` links the checkout into build/grade_1g25/tree, whose build
folder is its own, and runs the CI placement there (``make flow-ci``) with
constraints/kemenche_gdm_1g25.func.sdc. That file is the block's
functional constraints with ``core_clk`` at 800 ps, 24 ps of setup
uncertainty and the core test ports at a fifth of the period (160 ps),
every other port budget as the specification gives it in ns, and
``grade-sdc-check`` holds the two equal but for these values. The
placement has scan flops, the clock gate, the 5% derates and the
uncertainty, in release 1.1's floorplan: the outline, macro placement and
pins are the flow's, as for the block, and the floorplan check passed. The
shift constraints take nothing from the core period and serve both grades.
The whole target took 187 s.

flow/placed_report.tcl reads timing on each placed database with ideal
clocks and wires estimated from placement. It was run on the grade's
placement, on the block's CI placement at 888.8 ps, and on that same
placement under the grade's constraints, which shows what the shorter
period alone does to the block's netlist. The report stops when the
constraints do not give the core period that it was asked for, and the
comparison stops on a report with a figure missing. Both were seen to do
so (``grade-report-test``).

Results
-------

=============================  ================  ================  ================
Figure                         888.8 ps, block   800 ps, block     800 ps, grade
                               placement (CI)    placement         placement
=============================  ================  ================  ================
synthesis cells                47,068                              47,548
setup WNS, SS                  +41.8 ps          -44.3 ps          +22.2 ps
setup TNS, SS                  0                 -846.7 ps         0
failing endpoints, setup       0                 50                0
hold WNS, FF                   -2.4 ps           -2.4 ps           -3.5 ps
failing endpoints, hold        4                 4                 8
setup WNS, shift, SS           not read                            +451.5 ps
placed cells, taps aside       52,553            52,553            52,994
cell area                      8,747.2 um2       8,747.2 um2       8,774.9 um2
=============================  ================  ================  ================

The grade's own placement meets 800 ps at SS by +22.2 ps with ideal
clocks. Synthesis at 800 ps gave 480 more cells than at 888.8 ps, and the
detailed placement stage's repair closed what global placement left, for
0.3% more cell area. The clock derate is not in these figures (see
below), so the grade starts about at zero slack. Hold is read before the
clock tree and its repair, and its misses are lane FIFO read addresses and
write data, as on the block.

The block's netlist and placement timed at 800 ps fail on 50 endpoints,
all core paths. By unit: ``u_gfp`` 22 (worst -44.3 ps), ``u_queue_writer``
18 (-31.6 ps), the bank macros' address and write data 6 (-27.5 ps),
``u_framer`` 2 (-9.8 ps, the descrambler into ``otu_data``),
``u_queue_reader`` 1 and ``u_regs`` 1. The deskew, the lane receivers, the
ring node, the GMP demapper and the resize controller have none.

The twenty worst setup paths of the grade's placement, one to an endpoint,
are all in ``core_clk``. Most run into the queue writer's free and page
counts; the rest are a GMP entity level, ``pkt_ready`` into the reader's
skid buffer, the GFP error flags and chain, and a spread count of the
register file::

    ==========  =======================================  ======================================
    slack (ps)  start point                              end point
    ==========  =======================================  ======================================
    +22.2       u_queue_writer.g_queue[3].pages_q[0]/QN  u_queue_writer.free_count[8]/D
    +28.6       u_queue_writer.g_queue[3].pages_q[0]/QN  u_queue_writer.free_count[7]/D
    +29.5       u_queue_writer.g_queue[3].pages_q[0]/QN  u_queue_writer.free_count[6]/D
    +37.3       u_queue_writer.g_queue[3].pages_q[0]/QN  u_queue_writer.free_count[5]/D
    +44.7       u_queue_reader.cur_remaining[0]/QN       u_queue_writer.g_queue[3].pages_q[8]/D
    +47.9       u_queue_reader.cur_remaining[0]/QN       u_queue_writer.g_queue[2].pages_q[8]/D
    +49.9       u_gmp.entity_level_q[14]/QN              u_gmp.entity_level_q[14]/D
    +52.4       u_queue_reader.cur_remaining[0]/QN       u_queue_writer.g_queue[2].pages_q[7]/D
    +52.6       pkt_ready                                u_queue_reader.skid_level[2]/D
    +57.0       u_queue_reader.cur_remaining[0]/QN       u_queue_writer.g_queue[0].pages_q[7]/D
    +57.9       u_queue_reader.cur_remaining[0]/QN       u_queue_writer.g_queue[2].pages_q[6]/D
    +61.2       u_gfp.crc_q[18]/QN                       u_gfp.gfp_error/D
    +61.4       u_queue_writer.g_queue[3].pages_q[0]/QN  u_queue_writer.free_count[4]/D
    +63.1       u_queue_reader.cur_remaining[0]/QN       u_queue_writer.g_queue[3].pages_q[7]/D
    +64.9       u_queue_reader.cur_remaining[0]/QN       u_queue_writer.g_queue[1].pages_q[7]/D
    +67.0       u_gfp.head_far_q[15]/QN                  u_gfp.chain_entry_sync_q[0]/D
    +68.7       u_queue_reader.cur_remaining[0]/QN       u_queue_writer.g_queue[0].pages_q[8]/D
    +68.9       u_deskew.spread_q[3]/QN                  u_regs.count_q[0][10]/D
    +70.7       u_gfp.plain_data_q[103]/QN               u_gfp.type_bytes_q[2]/D
    +71.5       u_queue_reader.cur_remaining[0]/QN       u_queue_writer.g_queue[2].pages_q[5]/D
    ==========  =======================================  ======================================

The plan's budget
-----------------

On the same placement the core endpoints lose 86.1 ps at 800 ps (median and
maximum over 26,463), which is the plan's figure, 88.8 ps of period less
2.7 ps of uncertainty. Thirty scan inputs and outputs lose 68.3 ps, because
their budget is a fifth of the period. Crossings, the lane and ring domains
and the resets lose nothing. Sixteen register file inputs, whose worst path
at 888.8 ps is the ring crossing with its fixed 700 ps bound, have a core
path as their worst at 800 ps. Between the block's and the grade's
placements the loss has a median of 79.3 ps, and 5% and 95% points of
-25.0 and 131.4 ps, because synthesis and repair rebuilt the paths.

Every core path with less than 86.1 ps of slack at 888.8 ps on the block's
placement, with its slack on the same placement at 800 ps and at the same
endpoint of the grade's placement:

======================================  =======================================  ========  ============  ===============
end point                               start point                              888.8 ps  same, 800 ps  grade placement
======================================  =======================================  ========  ============  ===============
u_gfp.chain_hunt_exit_q[3]/D            u_gfp.head_ok_q[14]/QN                   +41.8     -44.3         +97.1
u_gfp.chain_entry_exit_q[3]/D           u_gfp.head_ok_q[14]/QN                   +41.8     -44.3         +97.0
u_gfp.chain_entry_exit_q[1]/D           u_gfp.head_ok_q[13]/QN                   +42.1     -44.0         +92.3
u_gfp.chain_hunt_exit_q[1]/D            u_gfp.head_ok_q[13]/QN                   +42.2     -43.9         +92.3
u_gfp.chain_hunt_exit_q[4]/D            u_gfp.head_ok_q[7]/QN                    +49.8     -36.3         +127.3
u_gfp.chain_entry_exit_q[4]/D           u_gfp.head_ok_q[7]/QN                    +49.8     -36.3         +127.3
u_queue_writer.free_count[8]/D          u_queue_writer.g_queue[0].pages_q[0]/QN  +54.5     -31.6         +22.2
u_queue_writer.g_queue[1].pages_q[8]/D  u_queue_reader.cur_remaining[1]/QN       +56.8     -29.3         +73.6
u_queue_writer.g_queue[3].pages_q[6]/D  u_queue_writer.stage_read_ptr[1]/QN      +57.8     -28.4         +76.3
u_bank0.u_macro/addr_in[6]              u_queue_writer.stage_read_ptr[1]/QN      +58.6     -27.5         +162.2
u_bank1.u_macro/addr_in[6]              u_queue_writer.stage_read_ptr[1]/QN      +59.8     -26.3         +161.3
u_queue_writer.g_queue[0].pages_q[7]/D  u_queue_writer.ahead_count[1]/QN         +60.5     -25.6         +57.0
u_queue_writer.g_queue[1].pages_q[7]/D  u_queue_reader.cur_remaining[1]/QN       +61.0     -25.1         +64.9
u_queue_reader.skid_level[2]/D          pkt_ready                                +61.0     -25.1         +52.6
u_queue_writer.free_count[7]/D          u_queue_writer.g_queue[0].pages_q[0]/QN  +61.9     -24.2         +28.6
u_gfp.sync_loss_count[2]/D              u_gfp.pack_errored_q[1]/QN               +63.2     -22.9         +84.2
u_queue_writer.g_queue[2].pages_q[7]/D  u_queue_writer.stage_read_ptr[2]/QN      +64.3     -21.8         +52.4
u_queue_writer.g_queue[2].pages_q[8]/D  u_queue_writer.stage_read_ptr[2]/QN      +65.5     -20.6         +47.9
u_queue_writer.free_count[6]/D          u_queue_writer.g_queue[0].pages_q[0]/QN  +65.7     -20.4         +29.5
u_queue_writer.g_queue[3].pages_q[5]/D  u_queue_writer.g_queue[0].pages_q[0]/QN  +67.0     -19.1         +77.6
u_queue_writer.g_queue[3].pages_q[8]/D  u_queue_writer.stage_read_ptr[2]/QN      +67.7     -18.4         +44.7
u_queue_writer.g_queue[3].pages_q[7]/D  u_queue_writer.stage_read_ptr[2]/QN      +68.2     -17.9         +63.1
u_gfp.chain_entry_exit_q[6]/D           u_gfp.head_ok_q[13]/QN                   +69.0     -17.1         +121.1
u_queue_writer.g_queue[0].pages_q[8]/D  u_queue_reader.cur_remaining[1]/QN       +69.1     -17.0         +68.7
u_queue_writer.g_queue[1].pages_q[6]/D  u_queue_writer.stage_read_ptr[1]/QN      +70.3     -15.8         +89.5
u_gfp.header_high_q[3]/D                u_gfp.sync_state_q[0]/QN                 +72.1     -14.0         +150.5
u_bank3.u_macro/addr_in[6]              u_queue_writer.stage_read_ptr[1]/QN      +72.9     -13.2         +178.6
u_bank2.u_macro/addr_in[6]              u_queue_writer.stage_read_ptr[1]/QN      +73.7     -12.4         +168.5
u_queue_writer.g_queue[3].pages_q[4]/D  u_queue_writer.stage_read_ptr[1]/QN      +73.9     -12.2         +121.1
u_gfp.type_packet_q/D                   u_gfp.plain_data_q[49]/QN                +74.0     -12.1         +82.7
u_gfp.sync_loss_count[1]/D              u_gfp.pack_errored_q[1]/QN               +75.7     -10.4         +119.5
u_gfp.chain_entry_exit_q[9]/D           u_gfp.head_ok_q[7]/QN                    +76.2     -9.8          +151.1
u_framer.otu_data[237]/D                u_framer.word_q[8]/QN                    +76.3     -9.8          +215.2
u_queue_writer.g_queue[1].pages_q[5]/D  u_queue_writer.stage_read_ptr[1]/QN      +77.1     -9.0          +89.5
u_gfp.gfp_error/D                       u_gfp.crc_q[22]/QN                       +77.3     -8.8          +61.2
u_gfp.pfcs_error/D                      u_gfp.crc_q[22]/QN                       +78.1     -8.0          +75.5
u_gfp.type_drop_q[7]/D                  u_gfp.plain_data_q[49]/QN                +79.1     -7.0          +203.8
u_gfp.header_high_q[8]/D                u_gfp.sync_state_q[0]/QN                 +80.1     -6.0          +124.6
u_gfp.path_gap_q[15][2]/D               u_gfp.walk_payload_q[0]/QN               +81.2     -4.9          +108.2
u_queue_writer.g_queue[0].pages_q[5]/D  u_queue_writer.stage_read_ptr[1]/QN      +81.9     -4.2          +103.5
u_gfp.walk_candidate_length_q[14]/D     u_gfp.entry_exit_q[0]/QN                 +82.3     -3.8          +134.1
u_queue_writer.stage_count[3]/D         u_queue_writer.g_queue[0].pages_q[0]/QN  +82.9     -3.2          +75.5
u_bank0.u_macro/wd_in[24]               u_queue_writer.packet_word[1]/QN         +83.3     -2.8          +104.8
u_gfp.chain_entry_exit_q[2]/D           u_gfp.head_ok_q[7]/QN                    +83.6     -2.5          +96.6
u_gfp.chain_hunt_exit_q[2]/D            u_gfp.head_ok_q[7]/QN                    +83.7     -2.5          +96.6
u_framer.otu_data[20]/D                 u_framer.word_q[8]/QN                    +83.7     -2.4          +164.2
u_gfp.head_ok_q[13]/D                   u_gfp.in_data_q[40]/QN                   +84.1     -2.0          +107.8
u_regs.read_data_q[0]/D                 u_regs.address_q[3]/QN                   +84.8     -1.3          +98.4
u_bank1.u_macro/wd_in[24]               u_queue_writer.packet_word[1]/QN         +85.3     -0.8          +106.8
u_gfp.walk_candidate_length_q[15]/D     u_gfp.entry_exit_q[0]/QN                 +85.6     -0.5          +130.6
======================================  =======================================  ========  ============  ===============

On the 200 worst register-to-register core paths of each placement
(medians), clock to Q and setup take 120.3 ps at 888.8 ps and 123.3 ps at
800 ps, where the plan assumed 142 ps. A stage therefore leaves 621.7 ps of
nominal logic at zero slack, and 600.7 ps less the plan's 21 ps of clock
derate, against the plan's 583 ps. The plan is 18 ps conservative, and the
specification keeps 583 ps as the budget. The 5% data derate is in the
constraints as planned. The clock derate cannot be read at placement,
because clocks are ideal. Release 1.1's core insertion at SS was 218.9 ps
(run 22), 10% of which is 21.9 ps before the common part of the tree is
credited back, so placed slack is up to that much optimistic, with the
tree's skew on top.

The early sign-off of the grade's configuration on the grade's placed DEF
(``signoff run signoff/kemenche_gdm_1g25.toml --early
build/grade_1g25/tree/build/detail_place/detail_place.def``) passed its
lock, placement, exceptions, constrained and sdc checks::

    PASS  exceptions   3 of 3 items passed, 165 s
    PASS  constrained  19 of 19 items passed, 165 s
    PASS  sdc          27 of 27 items passed, 166 s
    figures: timed_endpoints=55976 exceptions=31 excepted_endpoints=584 max_delays_ns=0.7
    SIGNOFF PARTIAL kemenche_gdm_1g25 (not signed off): 5 passed

Beyond placement, the grade's placement was then taken through the flow's
own clock tree and global route stages in the grade's tree, with no
change (``make -C build/grade_1g25/tree
SDC_FUNC=constraints/kemenche_gdm_1g25.func.sdc global_route``, 40 s).
Global route left no gcell edge over its derated capacity, and the
router's timer read setup +11.9 ps at SS and hold +23.7 ps at SS and
+10.0 ps at FF, with propagated clocks, OCV and wires from the global
route. The clock tree and its derate therefore took about 10 ps of the
placed slack. This is the router's reading at global route, not a
sign-off figure::

    slow setup_wns_ps 11.9
    slow hold_wns_ps 23.7
    fast hold_wns_ps 10.0
    route: 0 gcell edges over their derated capacity

Not run
-------

Detailed routing, the equivalence check of the grade's netlist and the
whole sign-off command were not run at 800 ps.
