Run 2: port buffers
===================

Run 1 left 159 outputs driven straight from a register or gate with no slew limit. The worst was ``pt_out_data[16]``
at 490 ps, because the second pass-through stage is placed at mid height and its wire crosses the whole south band to
the pin. Sign-off also asks for a buffer at every port that switches.

The repair stage now starts with ``buffer_ports``. It put 563 buffers on the inputs and 436 on the outputs, and the
buffer inputs gave ``repair_design`` a Liberty slew limit on the long pt_out wires, which it met with 41 more buffers.
No output was reported without a limit afterwards.

=================  =========  =========
Figure             Run 1      Run 2
=================  =========  =========
Setup WNS, slow    +38.0 ps   +48.2 ps
Setup TNS, slow    0          0
Hold WNS, fast     -10.4 ps   -4.2 ps
Buffers            1,460      2,647
Hold buffers       27         8
Cell area          9,089 um2  9,194 um2
Slowest output     490 ps     within the buffer's limit
=================  =========  =========

The pass-through pins of this run were still stacked at one point of each edge (run 5), which made the pt_out
wires longer than the floorplan intends, but the buffers stay, since sign-off asks for them anyway.

Setup improved by 10 ps, because the port buffers also shorten the loads that the first and last registers of each
interface see. The worst paths are the same as in run 1, led by ``u_queue_writer.commit_queue`` into the per-queue
waiting counters.

The layout stages from floorplan to detailed placement took 1 min 57 s at six threads, with synthesis unchanged. The
floorplan check passed and refused its bad case.

Not checked
-----------

Test inputs under case analysis (``test_mode`` and ``scan_en``) get no port buffer from ``buffer_ports``. They do not
switch in either mode's timing, but sign-off may still ask for one. Routing, the clock tree and hold repair were not
run.
