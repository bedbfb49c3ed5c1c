Run 14: IR feed model and the third grid attempt
================================================

The IR analysis of runs 11 to 13 fed each rail at 24 points, one where each
of four chip M8 straps meets the block M7 strap nearest each 40 um column.
M8 runs east to west and M7 north to south, so a chip strap crosses every
M7 strap of its net under it, and a chip grid drops a via stack at each
crossing. The old lattice left out about four crossings in five at the
10.8 um M7 pitch, so part of the drop it showed belonged to a chip grid
that would not be built.

The feed points now lie at every crossing (scripts/power_sources.py, from
the final DEF). The M8 straps of each net are 40 um apart, VDD and VSS 20
um apart, and the block is placed with its centre line midway between a
VDD strap below and a VSS strap above. The specification states this in
its section on the power grid.

All figures below come from ``signoff run --only power,ir`` (power
111.5 mW on the workload at TT, 111.2 mW on the new grid). The first three
columns are the layout of commit 536267a, so they show the model alone.

==================  ===============  ==================  ==================  =================
Figure              old lattice      crossings, rows at  crossings, centred  third grid,
                    (24 points)      20 and 40 um        rows                centred rows
==================  ===============  ==================  ==================  =================
feed points a net   24               92                  92                  272
drop VDD            5.11%            2.35%               2.88%               1.47%
drop VSS            6.75%            4.24%               2.69%               1.39%
worst place         lane FIFO 0      lane FIFO 3 (VSS)   lane FIFO 3 (VDD)   lane FIFO 3 (VDD)
==================  ===============  ==================  ==================  =================

The old lattice gives the same 5.11% and 6.75% as run 11. With the
crossings alone the layout met the limit only when the rows were centred,
and then with little margin. The worst point was always a lane FIFO,
where the analysis draws the whole macro current (4.3 mW from Liberty and
the 1.5 mW that the specification adds) at the macro's centre. That node
read 29.7 mV of VSS drop while the macro's own supply stripes read 12 to
16 mV, so about half the drop lay between the centre and the two M5
straps over the 8.36 um macro. The standard cells at the south-west
corner, 33 to 40 um from the nearest row of their net, read 22.5 mV.

The third attempt takes the two parts of run 12 that do not touch M6 over
the bank row:

- M7 straps every 3.6 um in place of 10.8 um, which triples the feed
  points and cuts the M7 path to a row by three.
- M5 straps every 2.7 um over the lane FIFOs and the 256x32 macros, one
  of them on each macro's centre line.

M6 keeps its 0.288 um straps every 5.4 um, so the pass-through channels
over the banks have the tracks that run 12 took from them. Every M7 strap
keeps its M6 vias over the bank row, so no feed point is dead as in run 13.

Global route ended with no gcell edge over its derated capacity, and
detailed route and the hold ECO with no router violation. The flow's own
figures on the extracted layout were +41.1 ps of setup at SS and +11.9 ps
of hold at FF. The drop came to 1.47%
and 1.39%. With the rows at 20 and 40 um instead of centred, which is the
placement where the first trial failed, the same grid read 1.20% on VDD and
2.33% on VSS, so the grid meets the limit without relying on the
placement of the chip's straps.

The grid went into the flow (flow/pdn.tcl, flow/settings.tcl), and the
IR rows left the pending list. The full DRC deck, LVS and the other checks
were left to the next whole sign-off run.
