Run 35: CI of the 2.0 base, and probes at 1.0 and 1.3 GHz
=========================================================

CI (``.ci/run``) of commit ff7ba94 on a clean clone with an empty HOME and
an empty build folder passed in 436 s, with the layout at 8 threads, and
that of commit 7d4cdf7, the last before this record's final form, in
450 s. It
ran the sign-off groups lock, design, bench, mutants and coverage of
signoff/kemenche_gdm.toml and lock, design and bench of
signoff/kemenche_gdm_1g25.toml, beside the placed flow and the project's
checks, with the unit benches, the lane FIFO bench, the four-state reset
check, the reset runs and the interface runs at both core clocks. The
clone stood outside the specification's folder, so the lock check read
N/A there; ``signoff lock`` in the checkout passed::

    PASS  bench        20 of 20 items passed, 88 s        (kemenche_gdm)
    PASS  coverage     3 of 3 items passed, 93 s
    PASS  mutants      2 of 2 items passed, 434 s
    figures: bench_drain_words_per_kcycle=1000 bench_lost_packets=0 bench_cycles=41506 bench_resize_cycles=30173
    PASS  bench        20 of 20 items passed, 40 s        (kemenche_gdm_1g25)
    figures: bench_drain_words_per_kcycle=1000 bench_lost_packets=0 bench_cycles=44660 bench_resize_cycles=33522

==================================  ===================  ===================
Figure                              888.8 ps             800 ps
==================================  ===================  ===================
twelve runs                         12 pass              12 pass
resize 10 to 80 slots and back      30,173 cycles        33,522 cycles
drain, words per 1,000 cycles       1,000                1,000
lost packets                        0                    0
workload cycles                     41,506               44,660
mutants caught, all / control       27 of 30 / 20 of 20  not run
coverage, lines / branches          99.91% / 99.66%      not run
==================================  ===================  ===================

The mutants and coverage of the 1.25 GHz configuration, which CI leaves
out, were run once at commit 9008bed (``signoff run
signoff/kemenche_gdm_1g25.toml --only mutants,coverage``). Both passed
with the figures of the 1.125 GHz configuration, 27 of 30 and 20 of 20
mutants and 99.91% and 99.66% coverage, and the same three survivors::

    PASS  coverage     3 of 3 items passed, 72 s
    PASS  mutants      2 of 2 items passed, 329 s
        note: survivor 1 (all): rtl/gmp_demap.sv:507: u_core_reset.reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of u_gmp.lcr_valid
        note: survivor 8 (all): rtl/reg_file.sv:384: the value after 'count_q[index] <= 16'hFFFF;' stuck at 1, in the logic of u_regs.count_q
        note: survivor 18 (all): rtl/clock_gate.sv:8: ... inverted at pin CLK of u_regs.u_config_gate.u_cell

Probes
------

The twelve runs were made once more, outside CI, with the bench that CI
compiled for the 1.125 GHz configuration and ``+period_ns=1.0`` and
``+period_ns=0.76923`` added, as the sign-off command adds the period. The
bench writes ``FRAME_CYCLES`` with the specification's rule, 1,168 and
1,519.

=========================  ========================  ========================
Run                        1.0 GHz                   1.3 GHz
=========================  ========================  ========================
``registers``              **fail**                  pass
the other eleven           pass                      pass
resize, cycles             26,818                    34,863
workload, cycles           37,028                    46,434
=========================  ========================  ========================

The ``registers`` run at 1.0 GHz fails::

    BENCH FAIL RX_PACKETS of queue 1 is 63940 after 63940 packets

It sends 66,000 short packets with all 80 slots, so that the 16-bit
counters pass 65,535. At 1.0 GHz, a core slower than either grade, 2,060
of them are lost to the delineator's error drops (``ERROR_DROPS`` 2,060
against 0 at 888.8 ps, with no header, pFCS or sync error), because at 80
slots its input then averages 0.81 words a cycle, above the 0.78 that its
four-word output queue is rated for. The specification gives the rate and
that it holds from 1.08 GHz up. The design and the bench were not changed
for the probe. At both probes the ``framer`` run saw loss of frame 24.10
frames after OOF.

The block's flow at 888.8 ps
----------------------------

``make eco-checks`` passed on the tree's own routed layout at commit
872d990, with release 1.2's fix in the RTL and before ``FRAME_CYCLES``:
the rehearsal patch took ``spare_c05r0_ao22x1_0``, four nets were
rerouted, no other net or cell differed, no layer below V1 changed, the
abstracts' pins were equal and the patched netlist was proved equal to the
RTL, and every comparison refused its faulty input. On the base with
``FRAME_CYCLES`` (commit b203225) the flow at 888.8 ps stops at global
route, before any of that, because two gcell edges in the GFP CRC patch are
over their derated capacity, by one and two tracks, with raw tracks free::

    violation type: Horizontal congestion
        comment: capacity:15 usage:17 congestion:2
        bbox = (168.7200, 16.5300) - (169.2900, 17.1000) on Layer -
    Error: route.tcl, 132 global route left 2 gcell edges over their derated capacity (congestion.rpt)

It is run 7's and run 21's hot spot: the patch's full adders, XOR and AO32
cells, which synthesis of the changed netlist placed anew. One site of
padding on the XOR, XNOR and full adder cells during global placement, as
in run 7, left one edge over, vertical, 5 um east. That trial was not
kept. Routing the base is closure's work, which replaces this netlist
with the grade's, so ``make signoff`` and ``make eco-checks`` on this
commit stop at global route.
