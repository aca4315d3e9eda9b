Layout run 2: hold margin at the clock tree
===========================================

The first clock tree stage repaired setup and hold at both corners in
both modes with a hold margin of 15 ps. It took 23 s on 8 threads.

=========================  ============  ============
figure                     margin 15 ps  margin 5 ps
=========================  ============  ============
endpoints under margin     5,934         1,802
hold buffers               6,785         3,673
design area (um2)          9,544         9,305
setup WNS, slow (ps)       +50.7         +50.7
hold WNS, fast (ps)        +15.0         +5.9
=========================  ============  ============

Most of the endpoints lie only a few picoseconds under the margin. At the
fast corner they are mainly scan inputs, each fed straight from the
previous flop of its chain:

============  ====  ====  =====  =====
margin (ps)   0     5     10     15
============  ====  ====  =====  =====
``SI`` pins   325   1120  2257   4259
``D`` pins    159   326   656    1233
============  ====  ====  =====  =====

The SRAM inputs (``wdata_in``, ``wd_in``, address and enables) are about
300 of the endpoints at every margin from 0 up, so they need their hold
buffers whatever the margin.

Decision
--------

The margin went down to 5 ps at the clock tree, global route and detailed
route. Sign-off then read 5.2 ps of hold at the fast corner on run 3 and
5.6 ps on run 5, so the margin was kept.
