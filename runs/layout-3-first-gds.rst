Layout run 3: first pass to GDS
===============================

Clock tree (hold margin 5 ps), global route, detailed route, fill and GDS
ran through in one pass.

========================  ======================
stage                     wall time on 8 threads
========================  ======================
clock tree and repair     26 s
global route and repair   21 s
detailed route            16 s
fill and final            13 s
========================  ======================

Global routing ended without overflow (``0 / 0 / 0`` in the final
congestion report) and the router without violations after its fifth
iteration. Timing on extracted wires gave +80.4 ps of setup at the slow
corner and +5.6 ps of hold at the fast one.

The sign-off of slack, electrical and clocks on this layout read::

   FAIL  electrical   12 of 13 items passed, 178 s
           fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  slack        36 of 36 items passed, 179 s
   PASS  clocks       10 of 10 items passed, 380 s
   figures: period_ns=1 setup_slack_ns=0.086453 hold_slack_ns=0.005245

Cause and fix
-------------

The scan stitching joins each ``scan_out`` port to the output net of the
last flop of its chain, which also drives that flop's functional loads.
The clock tree stage now gives every output port whose net has other
loads a ``BUFx2`` of its own beside the pin, before the tree is built.
The fix is in the layout flow, so the placement scripts stay as they are.
