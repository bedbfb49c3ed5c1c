Run 46: the shift-mode timing models with the resets free
=========================================================

Run 44 left one listed miss of ``make timing-model-check``: the slow
shift-mode models of both grades read ``pt_in_ctrl[5]``'s setup 2.036 ps
better than the flat block (7,480.265 against 7,478.229 ps), 0.036 ps
beyond the check's 2 ps. Probes on run 45's build found where it comes
from:

- The flat path is the same in mode func and in mode shift: the pin
  buffer, a hold buffer, the synchronous-reset AND ``_49279_``, a hold
  buffer and ``u_pass.stage1_ctrl[5]`` (162.1 ps of data, 22.4 ps of
  setup, 176.5 ps of clock from the pin), in OpenSTA and in the router's
  timer alike.
- The functional model's setup arc there is 7.98 ps and the shift model's
  5.98 ps. Every entry of the shift model's table for that port is 2.0 to
  2.25 ps under the functional model's.
- In mode shift the constraints hold the resets at 1, and the test-mode
  reset bypass then makes the AND's other input constant. Written from the
  shift constraints with that hold left out, the model's table equals the
  functional model's. Holding the clock gates' test enables at 0, as the
  flat check does, changed nothing.

Commit 1af7fc1 writes the shift-mode models with the reset hold replaced by
a false path from the reset ports, so every data path of the held case is
timed and no reset pin gets an arc. Commit b0bd4d1 holds the new views:
only the four shift-mode Liberty models change. On run 45's layout, with
the final stage run again from the changed script (its DEF, netlist and
GDS still match release/2.2.sha256):

=======================================  ======================================================
Check                                    Result
=======================================  ======================================================
``make timing-model-check``              2,004 port slacks in each of slow/func, slow/shift,
                                         fast/func, fast/shift, 0 outside their bands;
                                         resets: 12 slacks, 0 timed in the model
the same at 1.25 GHz (``VIEW_GRADE``)    2,004 port slacks in each of the four runs, 0 outside
                                         their bands
``pt_in_ctrl[5]``, slow shift setup      7,478.263 in the model against 7,478.229 flat, +0.034 ps
=======================================  ======================================================

The 1.25 GHz run was ``make VIEW_GRADE=_1g25 timing-model-check``. Both
checks then failed with "the timing_model_ports row of tb/pending
names no miss", as they must once a listed miss is gone, and the row was
removed.

Not checked here: the sign-off command did not run on these views.
