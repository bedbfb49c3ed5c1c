Run 11: first whole sign-off runs
=================================

The sign-off command ran whole on the routed block twice. The first run
(full1) read the layout of run 9's flow with the port buffers of the time;
the layout was rebuilt while it ran, so it counts only for the faults that
it found. The second (full2) read run 10's layout at commit 536267a, with
the fixes below, and recorded its figures in runs/signoff.csv.

Faults found by the first run
-----------------------------

Three checks failed::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 2556 crossings with no [[crossing]] entry: core_rst_n (asynchronous)
            to u_resize.switch_event (core_clk), ...
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 5.1723 % (at most 3), 36.2 mV at u_lane_fifo0.u_macro (5.26, 143.952)
            fail drop/VSS: 6.8294 % (at most 3), 47.8 mV at u_lane_fifo0.u_macro (5.26, 143.952)

The crossing fault had a real cause besides the missing entries. Synthesis
had flattened ``reset_sync`` and merged its test_mode bypass mux into the
logic behind it (an OA222 with ``core_rst_n`` on one input), so case
analysis on test_mode no longer cut the port from 2,500 registers in
``func``. Synthesis now keeps the hierarchy of ``reset_sync``, and the
configuration lists the crossings by scheme: synchronizers for the lane
handshake, Gray pointers and ring levels, qualified data for the held ring
access and result, and reset chains for the three reset ports in ``func``.

The port buffer fault came from ``buffer_ports``, which leaves out inputs
with no input delay, so the asynchronous resets had none, and later repair
hung cells straight on the port nets. Every input that still meets logic
now gets a buffer after ``buffer_ports``, and every input net is held
against repair.

A partial run of the changed layout (part2) then passed structure,
crossings (8 of 8), electrical (13 of 13), constrained (19 of 19),
exceptions and sdc (27 of 27).

The IR drop stands in signoff/pending. The drop binned by 20 um is 10 to
25 mV over most of the core, 33 to 36 mV at the four lane FIFOs on the west
edge and 31 mV at the link RAM, so both the grid as a whole and the macro
connections need work.

Second run
----------

.. list-table::
   :header-rows: 1

   * - Check
     - full1
     - full2
   * - electrical
     - fail (core_rst_n unbuffered)
     - pass
   * - crossings
     - fail (2,556 unlisted)
     - pass
   * - ir
     - fail (5.17% VDD, 6.83% VSS)
     - open (5.11% VDD, 6.75% VSS)
   * - all other checks
     - pass or not applicable
     - pass or not applicable

Not judged by the command: the project's own reports (clock, Gray buses,
SLVT share, floorplan, scan flush, four-state reset check), which ran from
``make signoff`` on the same layout and passed.

The second run ended::

    SIGNOFF OPEN kemenche_gdm (not signed off): 27 passed; open: ir; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

Its main figures, written to runs/signoff.csv: setup slack +47.3 ps in
``func`` and +14.2 ps in ``shift`` at SS, hold +12.1 ps at FF, power
111.5 mW on the workload at TT, 56,034 placed cells. It took 45 minutes on
8 cores.
