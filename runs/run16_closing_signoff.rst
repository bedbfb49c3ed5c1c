Run 16: closing sign-off from an empty build folder
===================================================

Commit 9f2cf09 was cloned into a fresh folder, its build link pointed at an
empty folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran in one piece:
synthesis, every layout stage to GDS, the hand-off views, the project's own
reports and the whole sign-off run. It took 3,030 s on the machine's 15
threads, 50.5 minutes of it the sign-off run. The build reproduced the
main flow's DEF and every committed view byte for byte. The run ended::

    SIGNOFF PASS kemenche_gdm: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The lock was not applicable only because the clone stood outside the
project's folder; record was not applicable because the run wrote its
figures to runs/signoff.csv, which this commit holds. Frozen, antenna,
levels and faults have nothing to judge (no frozen database, no antenna
rules in the kit, no hardened block, no listed fault).

What changed since run 11
-------------------------

- The IR analysis feeds every M8 crossing and the grid has M7 every 3.6 um
  with centred M5 straps over the narrow macros (run 14).
- The GFP counters add every event of a cycle (commit 0d134fa), after a
  probe found them losing events in bursts of short frames.
- The bank row stops 2 um short of the north edge, which leaves a routing
  corridor; without it the new netlist left one gcell edge over capacity.
- The resets are held inactive by case analysis in ``shift``, and the
  crossing entry for that mode was removed.
- The testbench gained the reset, mutant and GFP cases of the closure
  review, and the hand-off views are listed as rebuilt.

Figures
-------

==============================  ====================  ====================
Figure                          run 11 (536267a)      run 16 (9f2cf09)
==============================  ====================  ====================
setup, func, SS                 +47.3 ps              +38.3 ps
setup, shift, SS                +14.2 ps              +426.3 ps
hold, FF, both modes            +12.1 ps              +11.9 ps
static IR drop VDD / VSS        5.11% / 6.75%         1.46% / 1.39%
power on the workload, TT       111.5 mW              111.0 mW
synthesized cells               48,048                46,914
placed cells                    56,034                54,483
utilisation                     52.97%                54.89%
wire length                     469,810 um            466,772 um
router and DRC violations       0                     0
mutants, all / control          26 of 30 / 19 of 20   27 of 30 / 20 of 20
coverage, lines / branches      99.7% / 99.4%         99.91% / 99.66%
==============================  ====================  ====================

Power by group, from the power check's report: clock tree 6.83 mW,
registers 18.73 mW, combinational logic 4.53 mW and macros 80.95 mW, which
is 48.95 mW of the macros' Liberty power at the workload's activity and
32.0 mW that the specification adds for them. By kind, internal power is
68.3 mW, switching 8.9 mW and leakage 1.8 mW.

The worst setup path at SS runs inside the GFP delineator
(``u_gfp.pack_errored_q[1]`` to ``u_gfp.sync_loss_count[2]``), one of the
new event counts. The worst hold is at FF from ``rx_data3[5]`` to its
first register.

Three mutants survive: the reset of ``lcr_valid``, the saturation value of
a 16-bit counter stuck at 1 (16'hFFFF already has every bit set), and the
configuration clock gate's clock inverted. The review explains the first
and the last; the second changes nothing that a port can show. Coverage
misses the resize controller's prediction limit (lines 329 and 330), one
``else`` in the delineator's output stage (line 1288) and the scan-mode
branch of ``reset_sync``.

Own checks in the same make run: the clock report (core skew 32.1 ps and
insertion up to 222.2 ps at SS), the Gray bus report (skew up to 76.9 ps and
delay up to 135.1 ps, lane 1 read pointer at SS), SLVT share 3.3%, the
floorplan check, the scan flush of the final netlist and the four-state
reset check all passed. The clock, Gray bus and SLVT reports, the
four-state reset check and the hand-off check were each seen to refuse
their bad input in the same run. The hand-off check passed within 1.35 ps. The timing-model check failed on one group (run 15)
and was reported, and the run went on.
