Run 13: dense grid outside the bank row
=======================================

Run 12's grid met the IR limit but overflowed M6 over the bank row, where
the pass-through nets cross. This trial kept that grid everywhere but over
the banks: the eight banks got a macro grid of their own with M6 at the old
0.288 um every 5.4 um inside a 2 um halo (pdngen cuts the core straps over
a macro grid's area on each layer that the macro grid draws), and the lane
FIFOs and 256x32 macros kept M5 straps every 2.7 um. It started from the
pins checkpoint of the frozen outline, with the present scripts.

Global route ended with no gcell edge over its derated capacity, and
detailed route with no violation. Setup was +66.5 ps at SS and hold
+12.2 ps at FF. The IR check did not pass::

    fail drop/VDD: 6.4044 % (at most 3), 44.8 mV at u_bank7.u_macro (237.456, 122.472)
    fail drop/VSS: 6.4454 % (at most 3), 45.1 mV at u_bank7.u_macro (237.456, 122.472)

The worst point moved from the lane FIFOs to the east banks. The bank row
now draws its current up from the feed points at y = 60 (9.2 mA into the
point at x = 219.8). The feed point at (180.2, 140) carries no current,
because its M7 strap lies in bank 5's west halo, where the core M6 is cut
and the bank M6 ends inside the macro, and the one at (219.8, 140) carries
only 0.24 mA. Bank 7 is reached through 17 um of thin M6.

====================  ===============  ==================  ==================
Figure                run 11 (flow)    run 12 (trial)      run 13 (trial)
====================  ===============  ==================  ==================
drop VDD / VSS        5.11% / 6.75%    2.32% / 2.48%       6.40% / 6.45%
worst place           lane FIFO 0      lane FIFO 1 and 0   bank 7
overflow (derated)    0                3 on M6             0
====================  ===============  ==================  ==================

Neither trial was taken into the flow. A next attempt should keep M6 in the
halo strips beside the banks, so that every fed M7 strap over the row
reaches M6, and widen the bank row's M6 only where the pass-through leaves
room, judging each step at global route first. The full DRC deck, LVS and
the shift-mode slack were not run on this trial.
