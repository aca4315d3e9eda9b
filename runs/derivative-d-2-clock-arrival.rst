Derivative D runs 2 to 7: clock arrival against release 1.0
===========================================================

Since D takes release 1.0's place in a chip floorplan, its mean clock
arrival must lie within 3 ps of release 1.0's at SS, TT and FF, and no port
register may lie further from the mean than release 1.0's widest, which
``make check-arrival REVISION=d`` measures on both hand-off netlists and
parasitics, one corner a session. The tree of every run is revision B's:
a skew bound of 30 ps, leaf buffers of the port registers sized to hold
them within 3.5 and 7.0 ps of the mean at SS and FF at the tree stage, and
C's move of a port branch's gate to a feed within 20 um. The runs differ
only in the buffers at the tree's root, which set its mean.

Run 2: revision B's targets
---------------------------

Run 2 aimed the root buffers at revision B's means at the tree stage (228.4
and 134.7 ps at SS and FF). The tree came within +2.4 and -1.6 ps of them
without root buffers, so the search kept none. The tree stage held the port
registers within 3.8 ps of the mean at SS and 4.3 ps at FF, and 17 of the
33 leaves that drive port registers were resized. The routed layout read::

   SS       216.719   211.475   -5.244     322       322    +5.349    -4.470
   TT       159.378   154.663   -4.715     322       322    +6.373    -4.055
   FF       127.398   122.837   -4.561     322       322    +8.245    -4.137
   FAIL clock arrival SS: mean 211.475 ps against 216.719 ps of release 1.0, -5.244 ps (at most 3.0 ps either way)

(columns: corner, mean of release 1.0 and of D, change, port registers of
each, widest offset of each). The port registers met their bounds at every
corner, but the means came out about 5 ps early. From the tree stage to
the routed layout D's means fell by 19.5 ps at SS and 10.4 ps at FF, where
revision B's fell by 11.7 and 7.3 ps.

Run 3: D's own targets with a pair of root buffers
--------------------------------------------------

The targets became release 1.0's final means plus D's own fall, 236.2 and
137.8 ps, so the tree lacked 5.4 and 4.7 ps. Every pair of root buffers
added more than twice that, and the search again kept none. The run was
stopped after the tree stage, since its tree was run 2's.

Run 4: one root buffer
----------------------

With ``ROOT_BUFFERS=1`` the tree stage keeps a single buffer. It chose
BUFx4f, which brought the estimated means within +0.2 and +0.1 ps of the
targets. On routed wires that buffer added 9.7 ps at SS and 6.8 ps at FF
against the 5.9 and 4.9 ps that the tree stage estimated, and the means
came out late::

   SS       216.719   221.213   +4.494     322       322    +5.349    -4.167
   TT       159.378   162.444   +3.066     322       322    +6.373    -4.011
   FF       127.398   129.579   +2.181     322       322    +8.245    -4.188

Each of the eight root buffer sizes was then timed on run 4's routed wires
and parasitics, with the arrival check's own script and run 4's hand-off
netlist with only the root buffer's cell changed:

========== ========== ========== ========== ==============================
size       SS, ps     TT, ps     FF, ps     largest change from release 1.0
========== ========== ========== ========== ==============================
BUFx2      230.060    167.906    133.160    +13.3 ps
BUFx3      223.317    163.710    130.348    +6.6 ps
BUFx4f     221.213    162.444    129.579    +4.5 ps
BUFx6f     218.252    160.604    128.434    +1.5 ps
BUFx8      223.493    164.853    132.097    +6.8 ps
BUFx12f    219.815    162.279    130.132    +3.1 ps
BUFx16f    222.196    164.085    131.768    +5.5 ps
BUFx24     227.161    168.044    135.009    +10.4 ps
========== ========== ========== ========== ==============================

The delays do not follow the drive strength, so the size was taken from
this table rather than from the tree stage's estimate. BUFx6f came
nearest at every corner.

Run 5: BUFx6f
-------------

``ROOT_BUFFER_SIZES=6f`` limits the search to that size. The tree stage
estimated the means 3.8 and 1.5 ps below the targets, and the port
registers within 3.7 ps of the mean at SS and 4.3 ps at FF. Routed, the
means lay within 1.7 ps of release 1.0's, as the table above foretold::

   SS       216.719   218.356   +1.637     322       322    +5.349    -4.229
   TT       159.378   160.643   +1.265     322       322    +6.373    -3.927
   FF       127.398   128.441   +1.043     322       322    +8.245    -4.087
   PASS clock arrival: at SS, TT, FF the mean is within 3.0 ps of release 1.0's and no port register offset is wider than release 1.0's

================================== ========= ========= ========= =========
figure, flow's extraction           run 2     run 4     run 5     bound
================================== ========= ========= ========= =========
mean arrival change, SS             -5.2 ps   +4.5 ps   +1.6 ps   +-3 ps
mean arrival change, TT             -4.7 ps   +3.1 ps   +1.3 ps   +-3 ps
mean arrival change, FF             -4.6 ps   +2.2 ps   +1.0 ps   +-3 ps
widest port register, SS            4.5 ps    4.2 ps    4.2 ps    5.3 ps
setup WNS, SS                       +44.6 ps  +53.6 ps  +53.8 ps  +25 ps
hold WNS, FF                        +13.0 ps  +13.0 ps  +13.0 ps  +10 ps
================================== ========= ========= ========= =========

The mean and offset rows come from the arrival check on the hand-off
parasitics, the slacks from the flow's own timing on extracted wires.

Runs 6 and 7: spares beside the coefficient SRAM
------------------------------------------------

Run 5's sign-off passed every check but the planted faults, whose messages
were still C's, and its own spare check failed: a register of band 2's
engine beside the coefficient SRAM, at (93.8, 112.6) um, lay 15.3 um from
the nearest spare cell, above the 14 um that the specification states. The
spare grid drops the two anchors that fall within 4 um of that SRAM, as it
does in revisions B and B1 and in C.

Run 6 moved those two anchors beyond the keep-out (``SPARE_KEEPOUT_MOVE``)
in the spare stage, ahead of the tree. The 28 cells changed the placement
enough that the tree came out 14.9 ps later at SS at the tree stage, before
the root buffer, and the routed means 12.5, 9.4 and 7.6 ps late at SS, TT
and FF, with a port register 5.6 ps from the mean at SS against release
1.0's 5.3 ps. No root buffer can make a tree earlier.

Run 7 builds the tree on run 5's placement, which repeats run 5's tree to
the tenth of a ps, and adds the two modules after power recovery in a stage
of D's own (``4_spares``), where the legalizer moves cells around them but
the tree keeps its buffers:

================================== ========= ========= ========= =========
figure                              run 5     run 6     run 7     bound
================================== ========= ========= ========= =========
mean arrival change, SS             +1.6 ps   +12.5 ps  +1.1 ps   +-3 ps
mean arrival change, TT             +1.3 ps   +9.4 ps   +0.9 ps   +-3 ps
mean arrival change, FF             +1.0 ps   +7.6 ps   +0.8 ps   +-3 ps
widest port register, SS            4.2 ps    5.6 ps    4.2 ps    5.3 ps
largest register-to-spare distance  15.3 um   13.3 um   13.3 um   14 um
setup WNS, SS (flow)                +53.8 ps  +54.3 ps  +53.0 ps  +25 ps
hold WNS, FF (flow)                 +13.0 ps  +12.7 ps  +12.9 ps  +10 ps
================================== ========= ========= ========= =========

Run 7's layout passed the sign-off but for the comparison of its timing
views, which ``runs/derivative-d-3-input-registers.rst`` takes up.
