Runs
====

Each row is one run of the layout flow on the full design, from synthesis to the stage it reached. Timing is at the
slow corner (SS, 0.63 V, 100 C) in mode ``func``, with ideal clocks, 5% OCV, 3% setup uncertainty and wires estimated
from placement. Hold is read with ideal clocks before any tree or hold repair, at the fast corner. SRAM timing rests
on typical-only views with a 10% derate, so every figure that crosses a macro is an estimate. Overflow and DRC count
are blank until the router runs. Area is the standard-cell area without taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells by kind
     - Record
   * - 1
     - detailed placement
     - +38.0
     - 0
     - -10.4
     -
     -
     - 9,089
     - logic 39,275, buffers 1,460, flops 12, scan 13,609, hold 27, clock 1
     - Run 1: first placement of the full design
   * - 2
     - detailed placement
     - +48.2
     - 0
     - -4.2
     -
     -
     - 9,194
     - logic 39,331, buffers 2,647, flops 12, scan 13,609, hold 8, clock 1
     - Run 2: port buffers
   * - 3
     - equivalence of run 2
     -
     -
     -
     -
     -
     -
     - equivalent (exit 0) with ``golden_x: dont_care``
     - Run 3: equivalence of the placed netlist
   * - 4
     - detailed placement, equivalence
     - +38.6
     - 0
     - -5.0
     -
     -
     - 8,523
     - logic 36,419, buffers 2,089, flops 12, scan 12,771, hold 7, clock 1
     - Run 4: four queues, the CI flow from a clean build
   * - 5
     - detailed placement, equivalence
     - +39.1
     - 0
     - -4.2
     -
     -
     - 8,514
     - logic 36,422, buffers 2,038, flops 12, scan 12,771, hold 10, clock 1
     - Run 5: stacked pass-through pins
   * - 6
     - clock trees, four ways of joining the macro clock pins
     -
     -
     -
     -
     -
     -
     - core_clk skew 40.5 ps (slow) with a BUFx8 at each macro clock pin, against 58.7 ps on the nearest leaf net
     - Run 6: macro clock pins on the register tree
   * - 7
     - detailed route (eight queues), three tries at a congested gcell
     - +79.1
     - 0
     - +2.8
     - 0 (2 over derated)
     - 0
     - 9,349
     - logic 39,655, buffers 1,324, flops 12, scan 13,609, hold 2,019, clock 551
     - Run 7: global route congestion at the GFP CRC
   * - 8
     - hand-off views (eight queues)
     - +35.9
     - 0
     - +12.3
     - 0 (3 over derated)
     - 0
     - 9,420
     - logic 39,367, buffers 2,172, flops 12, scan 13,609, hold 2,214, clock 506
     - Run 8: first routed block
   * - 9
     - hand-off views (four queues)
     - +71.9
     - 0
     - +12.5
     - 0 (11 over derated)
     - 0
     - 8,854
     - logic 36,746, buffers 2,025, flops 12, scan 12,771, hold 2,414, clock 358
     - Run 9: four queues, routed
   * - 10
     - hand-off views (four queues)
     - +42.3
     - 0
     - +12.3
     - 0 (0 over derated)
     - 0
     - 8,997
     - logic 37,344, buffers 2,127, flops 12, scan 13,047, hold 2,751, clock 409
     - Run 10: overflow at the north edge of the bank row
   * - 11
     - whole sign-off of run 10's layout
     - +42.3
     - 0
     - +12.3
     - 0 (0 over derated)
     - 0
     - 8,997
     - every check passed but ir (5.17% VDD, 6.83% VSS, from the first whole run)
     - Run 11: first whole sign-off runs
   * - 12
     - hand-off views, grid trial (previous outline)
     - +34.1
     - 0
     - +12.2
     - 0 (3 over derated on M6 with the present scripts)
     - 0
     - 
     - IR drop 2.32% VDD and 2.48% VSS; not taken, because global route then overflows
     - Run 12: static IR drop
   * - 13
     - hand-off views, grid trial (frozen outline)
     - +66.5
     - 0
     - +12.2
     - 0 (0 over derated)
     - 0
     - 
     - IR drop 6.40% VDD and 6.45% VSS; not taken
     - Run 13: dense grid outside the bank row
   * - 14
     - hand-off views, third grid (taken)
     - +41.1
     - 0
     - +11.9
     - 0 (0 over derated)
     - 0
     - 
     - IR drop 1.47% VDD and 1.39% VSS, fed at every M8 crossing
     - Run 14: IR feed model and the third grid attempt
   * - 15
     - hand-off views of the closing layout, timing model check
     - +34.3
     - 0
     - +12.0
     -
     -
     -
     - hand-off SDC within 1.35 ps of the project SDC; model within bounds at every port group but pt_in hold (+3.9 ps SS, +3.1 ps FF, bound +2 ps)
     - Run 15: timing model against the flat block
   * - 16
     - whole sign-off from an empty build folder (make signoff)
     - +38.3
     - 0
     - +11.9
     - 0 (0 over derated)
     - 0
     - 8,916
     - SIGNOFF PASS, 28 checks passed; IR 1.46% / 1.39%, 111.0 mW, 54,483 placed cells
     - Run 16: closing sign-off from an empty build folder
   * - 17
     - release: make signoff and the release run, from an empty build folder
     - +38.3
     - 0
     - +11.9
     - 0 (0 over derated)
     - 0
     - 8,916
     - SIGNOFF PASS in both, 30 checks passed, lock and record included; figures equal to run 16
     - Run 17: release 1.0
   * - 18
     - whole sign-off of the layout with boundary buffers (commit c4a4f17)
     - +25.3
     - 0
     - +11.2
     - 0 (0 over derated)
     - 0
     - 8,963
     - every check passed but rebuilt (views of release 1.0); port nets 1.2 to 3.0 um, at most 0.33 fF; 54,832 placed cells
     - Run 18: a fixed buffer beside every pin
   * - 19
     - timing models of both modes checked at every port
     -
     -
     -
     -
     -
     -
     - every port within its band on the layout of release 1.1; pass-through inputs +9.5 ps optimistic on that of release 1.0
     - Run 19: timing models checked at every port
   * - 20
     - trial top of three instances from the hand-off views
     - +70.4
     - 0
     - +8.6
     - 0
     - 0
     -
     - routes clean on the chip's grid; stacked arrangement -160.1 ps; repeated top does not route clean
     - Run 20: the abstract in a trial top
   * - 21
     - spare cells, flow to the final stage
     - +28.6
     - 0
     - +12.5
     - 0 (0 over derated)
     - 0
     -
     - 604 spares in 54 clusters; seven sign-off checks, gatesim, equiv and rtl passed
     - Run 21: spare cells
   * - 22
     - release 1.1: whole sign-off from an empty build folder (make signoff)
     - +87.6
     - 0
     - +10.8
     - 0 (0 over derated)
     - 0
     - 9,001
     - SIGNOFF PASS, 29 checks passed, record written; IR 1.47% / 1.40%, 111.5 mW, 55,062 placed cells, every model port within its band
     - Run 22: closing sign-off of release 1.1
   * - 23
     - release 1.1: the release run
     - +87.6
     - 0
     - +10.8
     - 0 (0 over derated)
     - 0
     - 9,001
     - SIGNOFF PASS, 30 checks passed, lock and record included; figures equal to run 22
     - Run 23: release 1.1
   * - 24
     - RTL only: interface checks for requests that meet
     -
     -
     -
     -
     -
     -
     - 7 interface runs, queue and lanes unit benches, a lane FIFO run with varying crossing delays; one fault (the ring status at the node's reset edge), mended in commit 9b37f85
     - Run 24: interface checks for requests that meet
   * - 25
     - metal-only ECO on release 1.1's final database, two test edit lists
     - +76.3
     - 0
     - +12.0
     - 0
     - 0
     - 9,001
     - 5 and 11 nets rerouted with every other net held, 0 other nets and 0 cells changed, no GDS layer below V1 changed; figures of the finish stage's views, equal to release 1.1's
     - Run 25: metal-only ECO stage
   * - 26
     - metal-only patch of release 1.1's final database: the ring status fix on one spare AO22
     - +87.6
     - 0
     - +10.8
     - 0
     - 0
     - 9,001
     - 5 nets rerouted, 21.0 um of wire on M2 to M4, masks M2, V1, V2, M3, V3 and M4 changed and none below V1; sign-off 29 passed, frozen applied, design and rebuilt mended after it
     - Run 26: the ring status fix in metal alone
   * - 27
     - release 1.2: make signoff from an empty build folder, release 1.1 rebuilt and patched
     - +87.6
     - 0
     - +10.8
     - 0
     - 0
     - 9,001
     - SIGNOFF PASS, 29 checks passed in 2,107 s; record renewed, moved only in synthesis cells and wire length
     - Run 27: release 1.2, make signoff from an empty build folder
   * - 28
     - release 1.2 at commit 9f83d91: make signoff and the release run from an empty build folder
     - +87.6
     - 0
     - +10.8
     - 0
     - 0
     - 9,001
     - make signoff SIGNOFF PASS, 31 passed in 2,586 s; release run SIGNOFF PASS, 31 passed in 1,762 s, lock, record and frozen included; CI of releases 1.0, 1.1 and 1.2 pass on clean clones of their commits
     - Run 28: release 1.2
   * - 29
     - unit benches for the last interface rules, and CI of the frozen design with its ECO at commit 738dba3
     -
     -
     -
     -
     -
     -
     - the frozen RTL passes the new PAGE_LIMIT, CONTROL.realign and period boundary cases, each refused on a faulty copy; CI passed in 498 s
     - Run 29: the last interface rules, and CI of the frozen design with its ECO
   * - 30
     - release 1.3 at commit 738dba3: make signoff and the release runs of both configurations, from an export with no history
     - +87.6
     - 0
     - +10.8
     - 0
     - 0
     - 9,001
     - make signoff SIGNOFF PASS for both in 3,022 s; release runs SIGNOFF PASS, 29 passed in 1,165 s (frozen design) and 31 in 1,260 s (ECO, frozen included); GDS equal to release 1.2's on every layer; CI of releases 1.0, 1.1 and 1.2 pass on clean clones of their commits
     - Run 30: release 1.3
   * - 31
     - release 1.3 rebuilt from a clean clone of commit 738dba3 (make patched-layout)
     -
     -
     -
     -
     -
     -
     - final DEF and netlists of both layouts equal to run 30's byte for byte, GDS equal with the date fields masked
     - Run 31: release 1.3 rebuilt from its commit
   * - 32
     - the twelve runs at 0.8 ns traced and the bench's lane-side bounds given in frames (commit 4bdf1c2)
     -
     -
     -
     -
     -
     -
     - three bench faults mended (lane reset bound, skew runs' count, the source's BW3 error); loss of frame after 21.6 frames at 0.8 ns left to the RTL; unit benches, lane FIFO, reset and interface runs pass at both clocks
     - Run 32: the bench at both core clocks
   * - 33
     - the framer's frame period as the register FRAME_CYCLES (RTL commit a298e85, benches at 14d5233)
     -
     -
     -
     -
     -
     -
     - LOF after 24.006 and 24.009 frames at 888.8 and 800 ps, the frame start wait 2.0 frames, release 1.x's framer matched in lockstep at the reset value; seven faulty copies refused; 27 of 30 and 20 of 20 mutants
     - Run 33: the framer's frame period as a register
   * - 34
     - detailed placement at 800 ps (1.25 GHz grade) by make grade at commit a298e85, beside the block's CI placement
     - +22.2
     - 0
     - -3.5
     -
     -
     - 8,775
     - the block's placement timed at 800 ps: -44.3 ps, 50 core endpoints (u_gfp 22, u_queue_writer 18, banks 6, u_framer 2, u_queue_reader 1, u_regs 1); early sign-off of the grade passes
     - Run 34: the 2.0 base placed at 800 ps
   * - 35
     - CI of commit ff7ba94 on a clean clone, and the twelve runs at 1.0 and 1.3 GHz
     -
     -
     -
     -
     -
     -
     - CI passed in 436 s: twelve runs at 888.8 and 800 ps, 27 of 30 and 20 of 20 mutants, 99.91% and 99.66% coverage; the registers run fails at 1.0 GHz on the GFP input rate, all pass at 1.3 GHz
     - Run 35: CI of the 2.0 base, and probes at 1.0 and 1.3 GHz
   * - 36
     - GDS at 800 ps (commit 3f5fc77), then with the GFP CRC data term padded (commit 933432d)
     - +17.2, then +40.5
     - 0
     - +12.2, then +11.9
     - 0 (0)
     - 0
     - 8,765
     - sign-off timing +23.8 ps at 800 ps and +109.9 ps at 888.8 ps before the padding, +48.4 ps after; no edge over derated capacity with 7.5% of the capacity held back, one at 5% before
     - Run 36: one layout built at 800 ps
   * - 37
     - make signoff of both configurations on the one layout (commit 0b1a796)
     - +48.4
     - 0
     - +11.8
     - 0 (0)
     - 0
     - 9,073
     - SIGNOFF PASS for both in 3,943 s: +134.5 ps at 888.8 ps, +48.4 ps at 800 ps, IR 1.49% and 1.61%, 112.1 and 123.4 mW; trial top -6.0 ps at 1.25 GHz on a pass-through input, +80.1 ps at 1.125 GHz
     - Run 37: the 2.0 layout signed off at both grades
   * - 38
     - release 2.0 at commit 1abc287: make signoff and the release runs of both configurations, from an export with no history
     - +48.4
     - 0
     - +11.8
     - 0 (0)
     - 0
     - 9,073
     - make signoff SIGNOFF PASS for both in 3,546 s; release runs SIGNOFF PASS, 30 passed each, in 1,300 and 1,307 s; DEF and netlist equal to run 37's byte for byte, every sign-off figure equal; CI of commit 96c1d90 passed in 498 s
     - Run 38: release 2.0
   * - 39
     - release 2.0 rebuilt from commit 1abc287 as the baseline of the power recovery
     - +48.4
     - 0
     - +11.8
     - 0 (0)
     - 0
     - 9,073
     - DEF, netlist and GDS equal to release/2.0.sha256; power by class from release 2.0's sign-off; core tree mean 212.1 ps at SS, 124.3 ps at FF; 2,489 hold buffers
     - Run 39: release 2.0 as the baseline of the power recovery
   * - 40
     - gates inferred in synthesis on the RTL of commit e427e2d, to the final DEF, with the sign-off's equiv, rtl, gatesim, mutants, crossings and structure
     -
     -
     -
     -
     -
     -
     - 527 inferred gates; all six checks pass; every gate's test enable tied low and 81 gates under 8 bits
     - Run 40: sign-off checks on clock gates inferred in synthesis
   * - 41
     - ten layouts of the gated design to the final DEF, setup at 800 ps after detailed route by the router's timer
     - +26.5
     - 0
     - +12.5
     - 0 (0)
     - 0
     - 8,812
     - 162 gates, core mean 210.6 ps at SS; 3,262 hold buffers; pass-through outputs' setup margin 5.2 ps under release 2.0's
     - Run 41: the clock-gated layout
   * - 42
     - make signoff of both configurations on the 2.1 layout at commit a4db271
     - +31.6
     - 0
     - +11.9
     - 0 (0)
     - 0
     - 8,812
     - SIGNOFF PASS for both; power 71.3 and 77.2 mW against release 2.0's 112.1 and 123.4; setup +117.7 ps at 888.8 ps
     - Run 42: the 2.1 layout signed off at both grades
   * - 43
     - release 2.1 at commit 22a79c4: make signoff and the release runs of both configurations, from an export with no history
     - +31.6
     - 0
     - +11.9
     - 0 (0)
     - 0
     - 8,812
     - make signoff SIGNOFF PASS for both in 4,665 s; release runs SIGNOFF PASS, 30 passed each, in 1,566 and 1,629 s; DEF and netlist equal to run 42's byte for byte, every sign-off figure equal; CI of commit 22a79c4 passed in 486 s
     - Run 43: release 2.1
   * - 44
     - make signoff of both configurations on the layout of the mended framer and demapper at commit 3c9512c
     - +30.1
     - 0
     - +11.2
     - 0 (0)
     - 0
     - 8,923
     - SIGNOFF PASS for both; power 71.9 and 77.9 mW; setup +116.2 ps at 888.8 ps; core mean 208.6 ps at SS; 3,321 hold buffers
     - Run 44: the mended framer and demapper, laid out and signed off at both grades
   * - 45
     - an export of commit 40c2674 (run 44's sources, documents changed): make signoff of both configurations and the release run of the first
     - +30.1
     - 0
     - +11.2
     - 0 (0)
     - 0
     - 8,923
     - make signoff SIGNOFF PASS for both in 4,988 s; release run of kemenche_gdm SIGNOFF PASS, 30 passed, in 1,799 s; DEF, netlist and GDS match release/2.2.sha256; CI of 40c2674 passed in 550 s
     - Run 45: an export of commit 40c2674 rebuilt and signed off
   * - 46
     - the shift-mode timing models written with the resets free, on run 45's layout (commits 1af7fc1, b0bd4d1)
     - +30.1
     - 0
     - +11.2
     - 0 (0)
     - 0
     - 8,923
     - timing model check of both grades: 2,004 port slacks in each of 8 runs, 0 outside their bands; pt_in_ctrl[5] +0.034 ps
     - Run 46: the shift-mode timing models with the resets free
   * - 47
     - release 2.2 at commit d3e349e: make signoff and the release runs of both configurations, from an export with no history
     - +30.1
     - 0
     - +11.2
     - 0 (0)
     - 0
     - 8,923
     - make signoff SIGNOFF PASS for both in 4,832 s; release runs SIGNOFF PASS, 30 passed each, in 1,701 and 1,650 s; DEF and netlist equal to run 44's byte for byte, every sign-off figure equal to run 45's
     - Run 47: release 2.2

Runs 1 to 4 had all pass-through pins stacked at one point of each edge (run 5), so their figures for the
pass-through interface do not hold, and the placements themselves could not be routed.

Synthesis of runs 1 and 2 (eight queues) gave 50,540 cells: logic 36,826, buffers 90, flops 13,621, clock gates 1,
ties 2 and 14 macros, with 1.6% of the cells in SLVT. With four queues (run 4) it gave 46,920 cells: logic 34,049, buffers 85,
flops 12,783, clock gates 1, ties 2 and 14 macros, with 1.7% in SLVT. Placed counts leave out 5,513 to 5,568 tap
cells and 343 ties, most of which the resizer adds for the lane FIFOs' write masks.

From run 7 on, timing is read on the extracted routed layout with propagated clocks, in runs 8 and 9 after the hold
ECO. Overflow counts the gcell edges short of tracks, with those over the router's derated capacity in brackets. The
DRC count is the router's violations after detailed routing.

Runs 1 to 10 are at the commits that carry their records. Run 11 is the
whole sign-off run of commit 536267a. Runs 12 and 13 are grid trials that
were not taken into the flow. Run 14 is at the commit that carries its
record, and its grid is the flow's from then on. Run 15 times the views of the closing layout
(commit 9f2cf09) in OpenSTA on the flow's SPEF. Run 16 is the
closing sign-off of commit 9f2cf09, whose figures runs/signoff.csv holds. Run 17 is
release 1.0 at commit ea9b8b6. Run 18 is the layout of commit c4a4f17, run 19 times the views of release 1.0 and of
release 1.1 in OpenSTA, run 20 builds the trial top from the views of release 1.1 and earlier layouts, and run 21 is
the spare cells' layout at the commits in its record. Runs 22 and 23 are release 1.1, whose figures runs/signoff.csv
holds. Runs 18, 19 and 20 read setup and hold with the sign-off command, OpenSTA and OpenSTA on the trial top
respectively, and run 21 with the router's timer on the routed layout. Run 29 is the CI run of commit 738dba3, and
run 30 is release 1.3 at that commit. Run 31
rebuilds release 1.3 from its commit. Runs 32 to 35 are the 2.0 base at the commits that their records name. Run 36
builds the one layout at 800 ps, reading setup and hold with the router's timer, and run 37 is its whole sign-off at
both grades, whose figures runs/signoff.csv held for both configurations until run 42. Run 38 is release 2.0 at commit
1abc287. Run 39 rebuilds release 2.0 from its commit. Run 40 is a checkout of commit e427e2d with gates inferred in
synthesis. Run 41 reads its layouts with the router's timer, and run 42 is the whole sign-off of the 2.1 layout at both
grades, whose figures runs/signoff.csv held for both configurations until run 44. Run 43 is release 2.1 at commit 22a79c4. Run 44 is the whole sign-off of
the layout of the mended framer and demapper at both grades, whose figures runs/signoff.csv holds for both
configurations. Run 45 rebuilds and signs off an export of commit 40c2674, and run 46 checks the shift-mode timing
models written with the resets free on that layout. Run 47 is release 2.2 at commit d3e349e.
