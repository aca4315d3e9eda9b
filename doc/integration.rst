NLC integration notes
=====================

The NLC block is a flat hard macro with one clock, a synchronous reset and
eight scan chains. The chip places 32 instances of it along the symbol
spine. These notes give what the chip team needs to place, supply, time and
test each instance. Function and ports are given in the specification and
the interface description. Figures name the run that measured them: the
release run and the power and drop run at SS are recorded in
``runs/release-1.0.rst``, views run 1 in ``runs/views-1.rst``.

Views
-----

``make handoff`` builds every view into ``build/handoff`` from the final
database. The abstract, the timing views and the pin order are also
committed in ``views/`` (``make commit-views``), and the sign-off's rebuilt
check holds the committed copies equal to the ones just built.

====================== ============== =============================================
file                   committed       content
====================== ============== =============================================
``nlc.gds``            no             layout, with the kit's cells as instances
``nlc.lef``            ``views/``     abstract: pins, M7 supply straps, obstructions
``nlc_SS.lib``         ``views/``     timing view at SS, 0.63 V, 100 C
``nlc_TT.lib``         ``views/``     timing view at TT
``nlc_FF.lib``         ``views/``     timing view at FF
``nlc.v``              no             final netlist with scan, fill and taps
``nlc.spef``           no             parasitics of the final layout
``nlc.sdc``            no             functional constraints the block was signed with
``nlc_shift.sdc``      no             scan shift constraints the block was signed with
``pin_order.txt``      ``views/``     every signal pin with its layer and place
``scan_chains.txt``    no             every chain's flops in shift order
====================== ============== =============================================

``make check-lef`` holds the abstract and the pin order to the final DEF,
and ``make check-views`` holds the timing views to flat timing. Both run in
``make checks``.

Outline and pins
----------------

The block is 98.82 um wide and 197.64 um high, a whole number of placement
sites (1,830 of 0.054 um across and 732 of 0.27 um up), with its origin at
the lower left corner. It is placed
unrotated (N), with its long edge to the west on the spine. All 317 signal
pins are on M4 at the west edge, each 0.084 um deep and 0.024 um high,
inputs on the north half and outputs on the south half. From north to
south:

=================== ======= ==================== ========================
pins                 count   centres (um)         note
=================== ======= ==================== ========================
``in_sym``           128     197.340 to 119.388   bit 0 at the north end
``in_valid``,        3       118.764 to 117.564
``in_frame``,
``in_hold``
``cfg_in_*``         19      116.940 to 105.900   data bit 0 first
``rst_n``            1       105.276
``clk``              1       104.652
``scan_en``          1       104.028
``scan_in``          8       103.404 to 99.132    chain 0 first
``scan_out``         8       98.508 to 94.092     chain 0 first
``cfg_out_*``        19      93.420 to 82.044
``out_valid``        1       81.420
``out_sym``          128     80.748 to 0.300      bit 0 at the north end
=================== ======= ==================== ========================

``pin_order.txt`` gives the exact place of every pin. Signals use M1 to M7
only. The abstract obstructs M1 to M7 over the whole die, pins included, as
the layout tool writes it, and has nothing on M8 or M9. A top router must
be allowed to reach a pin that lies under an obstruction of its own layer.

Supplies
--------

The supply pins are the block's vertical M7 straps, 0.544 um wide, from
1.071 um to 196.569 um above the lower edge. Each VDD strap is 0.768 um east
of a VSS strap.

====== ====================================================================
net     strap centres, x in um
====== ====================================================================
VSS     2.714, 10.814, 13.514, 16.214, 24.314, 35.114, 45.914, 56.714,
        67.514, 78.314, 89.114
VDD     3.482, 11.582, 14.282, 16.982, 25.082, 35.882, 46.682, 57.482,
        68.282, 79.082, 89.882
====== ====================================================================

The pairs stand 10.8 um apart over most of the block and 2.7 um apart over
the deskew SRAM column, from 10.8 um to 17.3 um. The chip grid is expected to cross them with horizontal M8 straps,
a VSS and VDD pair every 10.8 um, the first VSS strap 5.4 um above the
block's lower edge and its VDD strap 0.768 um above that. Sign-off computes
the static drop with ideal feed points at those 198 crossings on each net.
The chip floorplan must confirm this assumption, or move the feed points
and run the drop check again.

The drop of the block alone, with the workload's power and 4 mW added for
each SRAM, is:

====== ============================ ============================
corner  VDD                          VSS
====== ============================ ============================
TT      6.18 mV, 0.88% (release)     5.84 mV, 0.83% (release)
SS      6.86 mV, 1.09% (SS run)      6.49 mV, 1.03% (SS run)
====== ============================ ============================

The SS figures come from the power and drop run at SS.
The worst point is at the coefficient SRAM on both nets. The limit of 3% per
rail holds for the whole path from the bumps to the cells, so the chip grid
must keep its own drop at the block's feed points within 3% less the
block's share, which leaves 1.9% of the supply at SS.

Clock
-----

``clk`` enters at its west pin and drives one balanced tree. The SRAM
clock pins are hung on the register tree. Every timing arc of the views
counts from the clock pin, so it carries the insertion delay to the
registers:

======= ==================== =========================== ======================
corner  mean clock arrival   register nearest the mean   port register offset
======= ==================== =========================== ======================
SS      217.3 ps             200.0 to 234.5 ps           4.6 ps at most
TT      160.1 ps             148.0 to 172.0 ps           6.8 ps at most
FF      128.1 ps             118.4 to 137.6 ps           8.6 ps at most
======= ==================== =========================== ======================

The arrivals are measured from the clock pin driven by ``BUFx2_ASAP7_75t_L``
(release run, and views run 1 for the early and late arrival at the register
nearest the mean). The port budgets of the interface description count from
the mean arrival, so a top register that launches into the block sees its
budget move later by the insertion delay. A top that balances its own
registers to the block's must take these arrivals, not those of an earlier
stage of the layout.

Hold inside the block is signed off with at least +10 ps at FF in both modes
(+14.3 ps in the release run). That margin is kept for flat timing at the chip, which
reads hold inside a block a few ps worse than the block alone. The top must
not spend it, for example by clocking the block later than the tree that the
views were written with, or by timing the block's inputs against a view
without the margin that the views leave out (below).

Reset
-----

``rst_n`` is synchronous and active low, sampled by a port register with
the data. It must be low for at least two consecutive cycles, with the clock
running. A slot or request word sampled with ``rst_n`` low is dropped, and
one sampled at the first edge with ``rst_n`` high is accepted. ``out_valid``
and ``cfg_out_valid`` are low after the edge that follows the first edge
sampling ``rst_n`` low, and stay low until new traffic produces output.
Reset clears every control register, the windows and the coefficient banks,
but not the SRAMs. The block has no reset synchronizer: ``rst_n`` is timed
as a synchronous input with a 500 ps budget, so the top must deliver it
from a register on ``clk``.

Scan
----

Scan shift runs at 100 MHz on ``clk`` with ``scan_en`` high, which also
holds every clock gate open. Every flop is on one of eight chains, from
``scan_in[i]`` to ``scan_out[i]``. The flops have an inverting output, so the
bit at ``scan_out`` is the complement of the one shifted in wherever the
chain holds an odd number of them.

====== ====== ============
chain   flops  inverting
====== ====== ============
0 to 3  1,147  yes
4       1,146  no
5 to 7  1,147  yes
====== ====== ============

``scan_chains.txt`` lists the flops of each chain in shift order, with
whether each one holds the complement of the bit shifted in. The chains are
stitched along the clock tree, so consecutive flops mostly share a leaf. The
chains have no lockup latches, since there is one clock. A top that
concatenates chains of several instances must time the links between them
for hold, because the instances' trees are not balanced to each other.

Power
-----

The workload run of the testbench (``test=workload``, 12,969 ns at the
signed-off period) gives, for one instance, the power of the release run at TT and
that of the power and drop run at SS recorded with it:

====== ========== ====================== ============
corner  total      SRAMs (estimate)       leakage
====== ========== ====================== ============
TT      78.6 mW    45.0 mW                0.71 mW
SS      73.2 mW    45.0 mW                1.23 mW
====== ========== ====================== ============

The SRAM share is an estimate: the SRAMs have a typical view only, whose
power is the same at every corner, and the sign-off adds 4 mW for each of
the five macros on top of it. The 32 instances take about 2.3 W at SS.

Timing views
------------

Each view was written in a session that loads its corner alone, from the
final database with the hand-off parasitics and the functional SDC without
its input drivers, so that the top's drivers are not counted twice. The
views model functional mode, with ``scan_en`` held low.

The setup and hold arcs carry the block's 5% on-chip variation derates. The
clock-to-output arcs carry none, so the top must apply its usual
``-cell_delay`` derates to the block's arcs as to any cell. Views run 1 timed
each view inside a wrapper with the block's own budgets and compared every
port with flat timing of the layout that the sign-off read:

============== ======================================================
ports           view against flat timing
============== ======================================================
inputs          setup up to 5.8 ps better, hold up to 6.5 ps better
outputs         setup 1.4 to 20.7 ps worse, hold up to 0.6 ps better
============== ======================================================

A top that times the block through the views must therefore keep 7 ps of
hold margin at the block's inputs (6.5 ps, on ``scan_in``, at SS). The views
read the outputs pessimistically because flat timing credits the clock path
that a launching register shares with the register the budgets count from.
``make check-views`` fails where any slack reads more than 8 ps better
through a view.

The views leave out:

* the SRAMs' own corners, since the SRAMs have a typical view only, which
  the block times with a 10% derate at every corner,
* the insertion delay as a separate figure, since every arc carries it,
* crosstalk, which neither the views nor the sign-off models,
* scan shift mode,
* the outline, since the view's area is the cell area (9,299 um2), and
  power, which is given above.

Constraints for the top
-----------------------

The block's own budgets are those of the interface description: input
delay 400 ps for symbols, 500 ps for hold and reset and 550 ps for
configuration, output delay 450 ps for symbols and 550 ps for
configuration, all at 1.0 GHz and counted from the mean clock arrival. The
top must deliver its inputs and take its outputs within the rest of the
period. In mode ``shift`` every port has 4.0 ns of the 10 ns period outside
the block. ``nlc.sdc`` sources the sign-off installation's helper for the
mean clock arrival, so a top that reads it needs that helper, or the
reference register of each corner from the table above.

The 1.2 GHz grade
-----------------

The 1.2 GHz grade is the same RTL synthesized and laid out for a period of
833 ps at SS, in the same outline, with the same pins, pin order, supply
straps and feed points. Everything above holds for it except the figures of
this section, the scan chain that does not invert, and the budgets, which
keep their absolute values and so leave the top 433 ps of the period for
symbols in, 383 ps for symbols out, 333 ps for ``in_hold`` and ``rst_n``
and 283 ps for configuration. ``make
handoff GRADE=1g2`` builds its views into ``build/1g2/handoff``, and the
abstract, the timing views and the pin order are committed in
``views/1g2/``. The functional SDC is ``constraints/nlc_1g2_func.sdc``, and
``make check-grade`` holds it and the grade's pin order to those of release
1.0. Figures come from the grade's sign-off run, and those at SS from its
power and drop run at SS, both recorded in ``runs/release-1.1.rst``.

======= ==================== =========================== ======================
corner  mean clock arrival   register nearest the mean   port register offset
======= ==================== =========================== ======================
SS      215.9 ps             198.3 to 233.4 ps           9.6 ps at most,
TT      158.4 ps             146.7 to 170.1 ps           over the three corners
FF      126.3 ps             116.6 to 135.9 ps
======= ==================== =========================== ======================

Hold inside the block is signed off with +12.3 ps at FF in both modes, and
the top must keep that margin as for release 1.0. Through the grade's views
the inputs read up to 5.7 ps better in setup and up to 3.3 ps better in hold
than flat timing, and the outputs up to 18.9 ps worse, so a top that times
the grade through its views must keep 4 ps of hold margin at the block's
inputs.

Scan has the eight chains of release 1.0, with chain 2 of 1,146 flops the
one that does not invert, and the other seven of 1,147 flops inverting.

======================== ====================== ======================
figure                    TT                     SS
======================== ====================== ======================
power, one instance       90.3 mW                84.1 mW
SRAMs (estimate)          49.8 mW                49.8 mW
leakage                   0.76 mW                1.51 mW
IR drop, VDD              6.66 mV, 0.95%         7.40 mV, 1.17%
IR drop, VSS              6.30 mV, 0.90%         7.00 mV, 1.11%
======================== ====================== ======================

The power is that of the workload run at 833 ps. The SRAM share is an
estimate, as for release 1.0. SLVT cells are 10.44% of the standard cells
(5,277 of 50,559, ``make check-slvt GRADE=1g2``), against 0.91% in release
1.0 and a limit of 35% for the chip's leakage budget. Leakage is 7% higher
at TT than that of release 1.0 (0.71 mW) and 23% higher at SS (1.23 mW).
The 32 instances take about 2.7 W at SS. The drop leaves the chip grid
1.8% of the supply at SS, against 1.9% for release 1.0.

Layout revision B
-----------------

Revision B is a new layout of the 1.0 GHz block that a chip floorplan takes
in place of release 1.0 with no other change. Function, latency, ports,
budgets, outline, pins, pin order, supply straps and feed points are those
of release 1.0, and the sign-off's frozen check holds its pins, pin order
and outline to release 1.0's final layout. It differs in three ways: 1,121
idle registers are clocked behind 38 gates of their own, 51 modules of
spare cells stand ready for a fix in the metal layers, and the power is
2.46 mW lower. ``make handoff REVISION=b`` builds its views into
``build/b/handoff``, and the abstract, the timing views, the pin order and
the spare list are committed in ``views/b/``. Figures come from the
revision's sign-off run and its power and drop run at SS, recorded in
``runs/release-1.2.rst``.

Clock
~~~~~

The revision's tree is built anew for the gated groups and held to release
1.0's mean arrival, so a top balanced to release 1.0 needs no change for
the means:

======= ==================== ==================== =========================
corner  mean clock arrival   release 1.0          port register offset
======= ==================== ==================== =========================
SS      218.7 ps             217.3 ps             7.4 ps (release 1.0: 4.6)
TT      160.0 ps             160.1 ps             3.3 ps (6.8)
FF      127.0 ps             128.1 ps             4.6 ps (8.6)
======= ==================== ==================== =========================

At SS the widest port register, ``u_port_out.out_sym[87]``, clocks 7.4 ps
before the mean, 2.8 ps beyond release 1.0's widest. A top that allowed
for release 1.0's offsets sees that output launch up to 2.8 ps earlier at
SS, which takes as much from the hold margin of the register that it feeds
and adds it to setup. The timing views carry each port register's own
arrival, so a top timed through them sees it. This is the one figure of the
clock that exceeds release 1.0's, and it stays open in the project's list. The tree's skew is 23.2 ps and the worst slew at a register pin
39.1 ps at TT.

Hold inside the block is signed off with +12.3 ps at FF in both modes
(+14.3 ps in release 1.0), repaired to 12 ps as in the 1.2 GHz grade.
Through the revision's views the inputs read up to 6.1 ps better in setup
and up to 6.3 ps better in hold than the sign-off's flat timing, and the
outputs worse, so a top that times the revision through its views must keep
7 ps of hold margin at the block's inputs, as for release 1.0.

Spare cells
~~~~~~~~~~~

The spares are 714 cells in 51 modules, 1.5% of the standard cells. Each
module holds two flops (``DFFHQNx1``), two NAND2, two NOR2, two inverters,
a BUFx2, an AO22 (the multiplexer, with a spare inverter on its select), an
XOR2, an AOI21 and an OAI21, with a tie-low cell. 41 modules stand on a
grid of 5 by 10 over the core, those on or beside an SRAM left out, 6 over
the configuration unit and 4 over the control logic. ``views/b/spares.txt``
lists every spare with its cell, place and module, and ``make check-spares
REVISION=b`` holds the list to the layout.

Every spare input is tied to its module's tie cell and every output is
open. The spare flops' clock pins are tied too, so spare flops are on no
scan chain and on no clock net, and they draw no clock power. A fix cuts the
inputs that it uses from the tie net, wires them and the output in the
metal layers, and connects a spare flop's clock pin to the leaf of the
clock tree, or the clock gate, of the registers that it works with. The
flop is then timed as any register but stays off the scan chains, and the
scan checks keep exempting it because it is still listed. The fix's RTL
change names the flop, so that the equivalence proof matches it by name.

Scan
~~~~

The eight chains are those of release 1.0 in count and length, restitched
on the revision's tree. Chain 3 of 1,146 flops does not invert, and the
other seven of 1,147 flops do. ``scan_chains.txt`` of the revision's
hand-off gives their order. The 102 spare flops are on no chain.

Power and drop
~~~~~~~~~~~~~~

======================== ====================== ======================
figure                    TT                     SS
======================== ====================== ======================
power, one instance       76.18 mW               71.08 mW
SRAMs (estimate)          45.0 mW                45.0 mW
flip-flops                14.43 mW               12.03 mW
clock tree and gates      4.14 mW                3.32 mW
hold buffers              1.07 mW                0.91 mW
logic                     11.57 mW               9.86 mW
spare cells               0.001 mW               0.006 mW
leakage                   0.70 mW                1.21 mW
IR drop, VDD              6.17 mV, 0.88%         6.86 mV, 1.09%
IR drop, VSS              5.84 mV, 0.83%         6.49 mV, 1.03%
======================== ====================== ======================

At TT release 1.0 takes 15.70 mW in its flip-flops, 4.75 mW in its clock
tree and gates, 1.56 mW in hold buffers and 11.65 mW in logic, so the
revision saves 2.46 mW, 7.3% of what is not the SRAMs' estimate. The
classes come from ``make power-classes REVISION=b`` on the sign-off's
per-instance tables, and the SRAM share is the same estimate as for release
1.0. Leakage is the layout's total, the SRAMs' included. SLVT cells are 0.35% of the standard cells (168 of
48,591). The 32 instances take about 2.3 W at SS, and the drop leaves the
chip grid 1.9% of the supply at SS, as for release 1.0.

Layout revision B1
------------------

Revision B1 is revision B with two sticky flags in STATUS (bits 11 and 12,
refused and dropped), made from revision B's spare cells on revision B's
routed database. A chip that has taken revision B's base layers takes B1
with new metal and via masks only. Everything else is revision B's:
function, latency, response timing, ports, budgets, outline, pins, pin
order, supply straps, feed points and clock tree. The specification's
section on revision B1 gives the function and the interface document the
fields' timing; the other layouts read 0 in bits 15:11. ``make handoff
REVISION=b1`` builds the views into ``build/b1/handoff``, and the abstract,
the timing views, the pin order, both spare lists and the list of changed
masks are committed in ``views/b1/``. Figures come from the revision's
sign-off run with ``--record`` and its power and drop run at SS, both on
the layout that the release 1.3 run rebuilt.

Masks
~~~~~

The sign-off's ``frozen`` check holds B1's base layers, pins, pin order
and outline to revision B's final layout: 2 cells added and 2 removed (the
two spare flops under their register names), none resized or moved, 47
nets rerouted. ``make check-masks REVISION=b1`` compares the two GDS files
layer by layer, with the layer names of the kit's layer map, and
``views/b1/masks.txt`` lists what differs. Ten of 37 layers change, all of
them metal or via:

=========== ================== ==================
layers       shapes only in B   shapes only in B1
=========== ================== ==================
M2, V1       71, 62             113, 82
V2, M3       80, 45             175, 122
V3, M4       22, 12             90, 65
V4, M5       9, 4               43, 23
V5, M6       0, 0               4, 2
=========== ================== ==================

M1, V0, M7 and above, and every base layer are equal, so the masks to
make again are M2 to M6 and V1 to V5.

Views
~~~~~

======================== ==============================================================
view                      against revision B's
======================== ==============================================================
``nlc.lef``               the same pins, straps and obstructions; the power pins come
                          in another order in the file
``pin_order.txt``         equal
``nlc_SS/TT/FF.lib``      timing tables within 0.15 ps, pin capacitances within
                          0.04 fF (wires added beside some input nets)
``nlc.v``, ``nlc.spef``   the change: 22 spare cells rewired, two flops renamed
``nlc.sdc``, shift SDC    equal (the same constraints)
``scan_chains.txt``       equal chains; the two used flops are on none
``spares.txt``            692 free spares (714 in revision B's)
``spares_used.txt``       new: the 22 used spares, each with its pins and function
``masks.txt``             new: the changed masks with their shape counts
======================== ==============================================================

A top that was timed with revision B's views can keep that timing; the
differences are below any margin that the notes ask for.

Timing and clock
~~~~~~~~~~~~~~~~

The tree is revision B's wire for wire, with the two flag flops added to
the leaf ``clknet_leaf_131_clk`` of the response queue's first stage. The
sign-off reads the same means as for revision B (218.7, 160.0 and 127.0 ps
at SS, TT and FF) and the same port register offsets (7.4, 3.3 and 4.6 ps);
the slow corner's offset stays open as for revision B. The worst clock slew
at a register pin is 40.9 ps at TT, at the dropped flag's clock pin, against
39.1 ps in revision B, within the 60 ps limit. Setup at SS is +69.9 ps and
hold at FF +12.3 ps in both modes, as for revision B. On the flow's timing
the leaf's worst hold at FF went from +13.5 to +13.2 ps and the paths
through the changed nets keep at least +334 ps of setup at SS and +23.9 ps
of hold at FF (``runs/revision-b1-1-spares.rst``). Through the views the
inputs read up to 6.1 ps better in setup and 6.4 ps better in hold than the
sign-off's flat timing, so the 7 ps of hold margin at the inputs that these
notes ask for stands.

Power and drop
~~~~~~~~~~~~~~

======================== ====================== ======================
figure                    TT                     SS
======================== ====================== ======================
power, one instance       76.19 mW               71.09 mW
IR drop, VDD              6.17 mV, 0.88%         6.86 mV, 1.09%
IR drop, VSS              5.84 mV, 0.83%         6.49 mV, 1.03%
======================== ====================== ======================

The change adds 0.01 mW at TT to revision B's 76.18 mW: the two flops and
their gates, whose clock power is that of two more registers on the leaf.
``make power-classes REVISION=b1 POWER_BEFORE=build/b
POWER_BEFORE_CONFIG=signoff/nlc_b.toml`` gives the classes side by side.

Used spares and scan
~~~~~~~~~~~~~~~~~~~~

The change uses 22 of the 714 spares, in five modules beside the response
queue and the parser: two flops (``DFFHQNx1``), six NOR2, four NAND2, four
OAI21, four AO22, one AOI21 and one inverter. ``views/b1/spares_used.txt``
lists each with its pins and function, and ``views/b1/spares.txt`` the 692
left for a later change. ``make check-spares REVISION=b1`` holds the free
ones to their tie cells with open outputs and the used ones to the wiring
that their list gives.

The two flags are plain flops, not scan flops, so they are on no chain and
the scan checks exempt them by the used list. Scan therefore neither loads
nor observes them: a stuck-at fault on either flag flop, on its set, clear
and reset gates, or on the multiplexers that put the flags into bits 12:11
of the reply is not covered by the chains, and only a functional test of
STATUS (a refused request or a dropped word, then two STATUS reads) finds
it. The decode gates feed only the flags and those multiplexers, so their
faults are likewise outside the scan test. The chains themselves are revision B's, equal in
count, length and order.
