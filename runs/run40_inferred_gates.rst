Run 40: sign-off checks on clock gates inferred in synthesis
============================================================

Before the whole layout was built with clock gates, a checkout of commit
e427e2d (release 2.0's RTL, no macro gates) was synthesized with gates
inferred for every set of at least eight registers that share an enable,
taken through the flow to the final DEF, and given a ``signoff run
signoff/kemenche_gdm.toml --only equiv,rtl,gatesim,mutants,crossings,structure
-j 4`` with an output folder of its own. The question was whether the
sign-off command's checks follow gates that the RTL does not hold.

Synthesis put 527 gates in front of 4,116 register bits and left 31 bits
of small sets ungated::

    Note: [SEQ-011] module kemenche_gdm: 527 clock gates for 4116 bits, of which 0 keep a multiplexer;
    no gate for 31 bits in small sets and 0 with a late or untimed enable

======================  ========  ===========================================================
Check                   Verdict   Seen
======================  ========  ===========================================================
structure               PASS      6 of 6 items
equiv                   PASS      6 of 6, the final netlist against the synthesized one
crossings               PASS      7 of 7, the synchronizers and qualified buses found as listed
rtl                     PASS      7 of 7; 90 of 41,442 compare points rest on 20,000 random
                                  cycles (83 in release 2.0, the same CRC registers)
gatesim                 PASS      24 of 24, every run on both netlists from three random
                                  starts and from all ones
mutants                 see below the RTL alone, which inferred gates do not change
======================  ========  ===========================================================

Every check that reads a netlist follows the inferred gates, so the
register gates of release 2.1 are inferred in synthesis and the RTL holds
only the macro gates and the configuration gate of release 1.0. The
mutants check draws from the RTL, so inferred gates can neither add nor
remove a survivor.

The same netlist showed two faults that the sign-off checks do not look
for, both read with ``scripts/clock_gating_report.py``:

- All 527 inferred gates took their test enable from a tie cell. In shift
  the registers behind them would have kept their clocks stopped unless
  the enable was high. The scan swap now moves every gate's test enable
  onto ``scan_en``.
- 81 gates clocked fewer than eight registers (6 of 5, 7 of 6 and 68 of 7),
  sets that synthesis had split for the drive of the gate cell. With 8 to
  32 bits a gate the smallest holds 8.

The inferred gates do not reach the gate count of the final design: with
at most 32 bits a gate synthesis makes 176 register gates (run 41).
