Views run 1: timing views against flat timing
=============================================

The hand-off views were rebuilt from the final database of layout run 7
and compared with flat timing of the same layout, one corner at a time.
Each corner has three sessions of its own: flat timing of the netlist and
SPEF that the sign-off read, flat timing of the hand-off netlist, SPEF and
SDC, and the block's Liberty view inside a wrapper that carries the
functional constraints. ``make check-views views-signoff`` ran on commit
``e695f7b`` and again on ``bb1a57a``, which adds the mean clock arrival to
the tables, with the same slacks. Each took 14 s.

Views without wires
-------------------

The timing views of the earlier hand-off were written right after the
parasitics were extracted. The router's extraction reaches timing only
through a SPEF that is written and read back, so those views saw no wire
at all: a view written with the extraction and one written without it
were equal byte for byte. Against flat timing the old fast view read the
input hold slacks up to 45 ps better and the output setup slacks up to
100 ps better::

   FAIL views old FF: 314 slacks read more than 8.0 ps better through the
   view, the most 99.5 ps (scan_out[5] setup)

Each view is now written after the hand-off SPEF is read back. The SPEF was
first extracted after the platform's wire settings had been sourced. Those
settings overwrite the resistance of the technology's layers with the
estimator's values, and the flat slack of the hand-off SPEF then read 4 ps
better at SS (73.5 ps) than the flow's own final report (69.3 ps). Without
them the two agree.

Derates
-------

The view's setup and hold arcs carry the block's 5% derates, but its
clock-to-output arcs carry none. The wrapper's timing applies the
functional SDC's derates to every cell, the block's arcs among them, as a
top applies its own. With the derates taken off the block, the output
slacks read up to 16 ps better in setup and 19 ps better in hold through
the view than flat at SS, and the comparison fails.

Results
-------

The budgets in the wrapper count from the block's clock pin, so each is
moved by the flat clock arrival of the register that the block's budgets
count from (early for input hold and output setup, late for the others).
The table gives the range of view minus flat over every port, in ps,
against the sign-off's netlist and parasitics. A positive value means that
the view reads the slack better than flat timing.

======  ================  ===========  ===========  ============  ============
corner  reference clock   input setup  input hold   output setup  output hold
======  ================  ===========  ===========  ============  ============
SS      200.0 to 234.5    -6.2..+5.8   -5.1..+6.5   -20.7..-1.9   -17.4..+0.6
TT      148.0 to 172.0    -6.5..+3.6   -2.9..+6.3   -10.7..-1.4   -8.8..+0.3
FF      118.4 to 137.6    -5.2..+2.5   -2.2..+5.3   -11.3..-2.2   -11.1..-1.4
======  ================  ===========  ===========  ============  ============

Against the hand-off SPEF, whose extraction the views were written from,
the inputs stay within -4.0 and +4.0 ps and every output reads worse
through the view. The rest of the spread comes from the two extractions,
which differ by up to 9 ps on single port paths and by 7 ps on the worst
internal path at SS (69.3 ps against 76.5 ps). The outputs read worse
through the view mostly because flat timing credits the clock path that
the launching register shares with the reference register (15.5 ps on
``out_valid`` at SS), which no view can carry. The worst boundary slacks,
flat and through the view, in ps:

======  ===============  ===============  ==================  ==============
corner  input setup      input hold       output setup        output hold
======  ===============  ===============  ==================  ==============
SS      214.2 / 212.9    40.9 / 39.7      143.4 / 132.1       61.1 / 47.9
TT      284.7 / 284.2    30.4 / 30.7      229.6 / 221.9       37.2 / 31.3
FF      317.3 / 314.0    22.0 / 21.5      276.7 / 273.4       22.7 / 20.4
======  ===============  ===============  ==================  ==============

The worst input hold is on ``scan_in``, the worst output setup on
``scan_out[5]`` and the worst output hold on ``out_valid``.

Both comparisons pass at a bound of 8 ps::

   PASS views handoff: no boundary slack reads more than 8.0 ps better
   through the view at SS, TT, FF
   PASS views signoff: no boundary slack reads more than 8.0 ps better
   through the view at SS, TT, FF

A fast view written with the slow delays, as a session that loads the fast
libraries and then the slow ones writes it, is a planted fault in the
sign-off configuration. The comparison fails on it::

   FAIL views handoff FF: 192 slacks read more than 8.0 ps better through
   the view, the most 172.4 ps (scan_out[5] hold)

Not run
-------

No top was timed: the wrapper holds one instance and no chip logic, and
the comparison is of the block's boundary only. Scan shift mode has no
view. Crosstalk is not modelled in either session.
