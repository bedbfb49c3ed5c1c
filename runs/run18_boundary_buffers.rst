Run 18: a fixed buffer beside every pin
=======================================

Run 15 found the timing model up to 9.5 ps optimistic at single
pass-through inputs. The port nets ran from the north pins over the bank
row to buffers placed beside stage 1, and the model lumps such a net at
its pin. Release 1.0 also left the buffers of the other ports to
placement, so their port nets changed with every layout, and the pins
beside the lane FIFOs and the south-east macros had no rows near them.

Fix
---

The pin stage now gives every port but the six clocks one BUFx4 of its
own and fixes it in the nearest free row place within 3 um of its pin,
before global placement. An input drives only its buffer, and an output
is driven only by its buffer. The buffers and their port nets are held
from repair. No pin faces a macro any longer:

- each lane's 68 pins take the parts of its quarter of the west edge
  above and below its FIFO, at a pitch of 0.096 to 0.144 um on M4;
- the pass-through pins stop short of the two 256x32 macros, from x =
  60.828 to 212.316 um at 0.576 um, pt_out still under pt_in;
- the 136 packet pins lie between the link macro and the bank row, from
  y = 45.228 to 74.892 um;
- the bank row stands 3.5 um below the north edge instead of 2 um, which
  leaves five rows above the 2 um rows halo for the pt_in buffers.

The scan swap and stitch take the scan enable and the scan inputs from the
inner side of their buffers. ``make check-ports`` holds every port net of
the routed block to the rules, and ``make check-ports-test`` shows it
refuse a copy of the DEF with the buffer of ``pt_in_data[100]`` moved 40
um east::

    FAIL: pt_in_data[100]: boundary buffer pin_buffer_pt_in_data_100 stands 40.16 um from its pin, over 3.0 um

Results
-------

The layout of commit c4a4f17, through the whole flow at 8 threads. The
router left no gcell edge over capacity and no violation.

==============================  ==================  ==================
Figure                          release 1.0         commit c4a4f17
==============================  ==================  ==================
port nets, wire                 1.15 to 128.5 um    1.16 to 2.99 um
port nets, load                 0.10 to 19.2 fF     0.10 to 0.33 fF
buffer to pin                   not held            0.14 to 2.14 um
placed cells (no taps, fill)    54,483              54,832
cell area                       8,915.7 um2         8,962.7 um2
setup, func, SS (sign-off)      +38.3 ps            +25.3 ps
hold, FF (sign-off)             +11.9 ps            +11.2 ps
model against flat, worst port  +9.5 ps optimistic  +0.29 ps optimistic
hand-off SDC against project    1.35 ps             0.20 ps
==============================  ==================  ==================

The boundary costs 349 cells and 47 um2 (0.6% and 0.5%), since the old
flow already buffered most ports at placement. The sign-off figures come
from ``signoff run --only slack,electrical,clocks,structure,placement`` on
this layout, all passed. The worst setup path lies inside the GFP
delineator (``u_gfp.pack_errored_q`` to ``u_gfp.sync_loss_count``) and
touches no port, so its 13 ps come from the new placement, not from the
buffers.

Port groups, worst slack of the flat block in ps under the project SDC
(OpenSTA on the flow's SPEF, ``make handoff-check``), mode ``func``:

==========  =====  ========  ========  =======  ========  ========  =======
Group       Check  SS 1.0    SS 18     change   FF 1.0    FF 18     change
==========  =====  ========  ========  =======  ========  ========  =======
lanes       setup  1148.1    1149.7    +1.6     1225.7    1227.2    +1.5
lanes       hold   35.6      36.7      +1.1     12.0      11.6      -0.5
pt_in       setup  135.7     153.0     +17.3    256.1     258.4     +2.3
pt_in       hold   45.4      47.0      +1.6     16.1      19.3      +3.2
pt_out      setup  139.7     131.8     -7.9     283.6     289.1     +5.5
pt_out      hold   142.2     142.6     +0.4     61.7      62.8      +1.1
pkt_in      setup  89.8      83.9      -5.9     252.4     251.6     -0.8
pkt_in      hold   64.0      80.3      +16.3    26.8      32.4      +5.6
pkt_out     setup  162.4     207.3     +44.9    327.8     344.0     +16.1
pkt_out     hold   161.8     147.7     -14.2    71.9      66.4      -5.6
ring_in     setup  5058.0    5048.3    -9.6     5394.8    5387.3    -7.5
ring_in     hold   57.1      70.5      +13.4    22.6      31.0      +8.4
ring_out    setup  5445.0    5410.5    -34.5    5584.5    5568.7    -15.8
ring_out    hold   160.2     181.6     +21.4    71.0      79.5      +8.4
test_in     setup  433.8     401.5     -32.3    564.7     553.4     -11.3
test_in     hold   50.4      52.8      +2.5     16.5      14.5      -2.1
scan_out    setup  333.2     383.9     +50.7    520.9     538.5     +17.6
scan_out    hold   162.4     164.8     +2.5     71.1      72.9      +1.8
resets      setup  573.8     497.2     -76.6    637.9     604.4     -33.6
==========  =====  ========  ========  =======  ========  ========  =======

The pass-through flops stay with the placer, which the buffers do not
constrain. On the layout of release 1.1 (run 22) the 264 stage 1 flops lie
at y = 34 to 113 um, most just under the bank row (median 73 um), and the
stage 2 flops at y = 6 to 94 um (median 54 um), between stage 1 and the
south pins, with the setup slack of both groups above 130 ps at SS.

The pass-through inputs gain most at SS, since the long net over the banks
is now driven by a BUFx4 from the corridor instead of by the chip's BUFx2.
The packet outputs gain because their pins moved next to the queue reader.
The ring, test and reset inputs lose some setup to their new buffer and
wire, against budgets of 400 ps or more. ``shift`` moves the same way.

The whole sign-off run on the same layout passed 29 checks and failed
only ``rebuilt``, since views/ still held the views of release 1.0. It
read +25.3 ps of setup (func, SS), +425.2 ps (shift, SS) and +11.2 ps of
hold (FF), an IR drop of 1.47% on VDD and 1.40% on VSS, 112.1 mW, 54,832
placed cells, no router or DRC violation, and equivalence with the
synthesized netlist and the RTL. It took 51 minutes on 6 jobs.
