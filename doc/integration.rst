NLC integration notes
=====================

The NLC block is a flat hard macro with one clock, a synchronous reset and
eight scan chains. The chip places 32 instances of it along the symbol
spine. These notes give what the chip team needs to place, supply, time and
test each instance. The targets, status and open points of each layout are
given in its own section. Function and ports are given in the specification and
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

The GDS and the final netlist are those of ``make gds``, copied by the
hand-off. ``flow/handoff.tcl`` writes the abstract and the parasitics, and
``flow/timing_view.tcl`` writes each timing view in a session of its own
corner. The two SDC files are copies of ``constraints/``, and
``scripts/pin_order.py`` and ``scripts/scan_chains.py`` write the pin order
and the chain order. The grade and the revisions build and commit their
views in folders of their own, given in their sections below. The revisions
add their spare lists (``scripts/spare_list.py``), and revision B1 the list
of changed masks (``scripts/gds_layers.py``).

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

A shift leaves every register and the coefficient SRAM with unknown
contents, so a reset and new coefficient writes must follow before
functional operation.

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
the block. ``nlc.sdc`` sources the sign-off installation's procedure for
the mean clock arrival (``at_mean_arrival``), so a top that reads it needs
that procedure, or the reference register of each corner from the table
above.

Targets of release 1.0
----------------------

Measured figures come from the release 1.1 run, which gave those of the
release 1.0 run (``runs/release-1.0.rst``), unless another source is
named. The release 1.2 and 1.3 runs rebuilt the same layout byte for byte.

========================================= ==================== ================================ ==========================
target                                     limit                measured                         source
========================================= ==================== ================================ ==========================
compute clock, setup at SS with OCV        1.0 ns               +76.8 ps slack                   sign-off slack
hold at SS and TT                          0 ps slack           +38.2 ps at SS, +23.6 ps at TT   sign-off slack
hold at FF, func and shift                 +10 ps slack         +14.3 ps in both modes           sign-off goals
scan shift at 100 MHz, setup               0 ps slack           +5.71 ns                         sign-off slack
port budgets, uncertainty, derates         specification        as specified                     sign-off sdc
throughput                                 4.0 symbols a cycle  4.0                              bench ``test=workload``
latency, port register to port register    23 + skew            22 + skew                        bench ``test=workload``
10% random hold, bit-exact                 bit-exact            bit-exact on RTL and netlists    bench and gate simulation
SLVT share                                 35% of cells         0.91%                            ``make check-slvt``
static IR drop, 4 mW per SRAM              3% per rail          0.88% (6.2 mV) at TT,            sign-off ir
                                                                1.09% (6.9 mV) at SS
power, workload                            no limit             78.6 mW at TT, 73.2 mW at SS     sign-off power
size                                       about 50,000 cells   43,841 synthesized, 50,929       sign-off size, placement
                                                                in the final layout
die area, frozen outline, um2              19,530 to 19,531     19,531                           sign-off goals
starting utilization                       46%                  46.1%, 49.9% when routed         floorplan check, placement
DRC, LVS, routing                          no violation         none                             sign-off drc, lvs, routing
coverage                                   90% lines, branches  99.2%, 98.3%                     sign-off coverage
mutants caught                             85%, 70% control     96.7%, 100%                      sign-off mutants
own checks seen to fail                    every one            13 planted faults caught         sign-off faults
timing views against flat timing           own bound 8 ps       6.5 ps at most                   ``make views-signoff``
========================================= ==================== ================================ ==========================

The SS figures of drop and power come from the power and drop run at SS
recorded with release 1.0 (``runs/release-1.0.rst``). Every figure that
passes through the SRAMs is an estimate, since they have typical views
only.

The locked ``cells`` setting of 100,000 is a ceiling at twice the planned
size on purpose, since synthesis settings alone move the count by half.
The size is judged by the synthesized count against the planned 50,000,
which the targets table of each layout gives (43,841 for release 1.0,
45,051 for the grade, 42,541 for revision B and 42,750 for B1's RTL).

Shared open points
------------------

These points hold for release 1.0, the 1.2 GHz grade and revision B alike.

* The SRAMs have typical timing views only. Every timing and power figure
  that passes through them is an estimate, with the 10% derate that the
  specification asks for.
* The power of the SRAMs is the Liberty figure plus the specification's
  4 mW per macro, so the drop figure rests on that assumption.
* One mutant of release 1.0's default draw survives (a response queue
  entry written without a push). The revision's draw, which the patch
  moves, caught every mutant. The bars are met. ``test=config`` holds the
  response queue full at its five descriptors for 61 responses and checks
  every word, and ``make queue-proof`` proves that a full queue always pops
  on the same edge, so that the mutant changes no output.
* The sign-off's comparison of the final netlist with the RTL proves all but
  1,351 of 28,323 compare points in release 1.0, 1,377 in the grade and
  1,362 in revision B (multiplier product bits among them), which rest on
  20,000 random cycles. ``make equiv-final`` proves each final netlist
  against its RTL in full, with ``scan_en`` at 0.
* The chip grid's first M8 pair is assumed 5.4 um above the block's lower
  edge for the feed points, which the chip floorplan must confirm.
* Release 1.0 repairs hold to 15 ps and takes 5,508 buffers, 1,788 of them
  on scan inputs alone, because a link within one leaf starts at +12 to
  +19 ps. It is kept as released, so it keeps that margin.
* Release 1.0's views read input slacks up to 6.5 ps better than flat
  timing. The views of both grades carry no derate on their clock-to-output
  arcs, and these notes ask a top to keep 7 ps of hold margin at release
  1.0's inputs and to derate the block's arcs as any cell's.
* The hand-off SPEF comes from the layout tool's extraction, which reads
  the worst setup path worse at SS than the sign-off's, by 7 ps in release
  1.0 (69.3 against 76.5 ps) and 8 ps in the grade (29.7 against 37.7 ps),
  and single port paths up to 9 ps apart.
* The engine slices are not stacked across the middle as first planned.
  Band regions made wire length 13% worse, so the specification describes
  the placement as built. The deskew column's M6 is the tightest area of
  the global route (92% in layout run 7).
* The STATUS window of the preload's end is 3 to 4 edges wide with the RTL
  at its late end, so a field up to 3 cycles early would pass. One-edge
  windows are judged only where a read lands on that edge.
* The RTL simulation of the four-state reset check takes an unknown
  condition as false and drops a write to an unknown index, so some control
  registers left unreset (the write index of the valid sideband, for one)
  are caught only by the check of the synthesized netlist.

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

.. image:: layout-1g2.png
   :width: 200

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

Targets
~~~~~~~

Measured figures come from the grade's part of the release 1.1 run, and
the SS figures of drop and power from its power and drop run at SS in the
same clone (``runs/release-1.1.rst``).

========================================= ==================== ================================ ==========================
target                                     limit                measured                         source
========================================= ==================== ================================ ==========================
compute clock, setup at SS with OCV        833 ps               +37.7 ps slack                   sign-off slack
hold at SS and TT                          0 ps slack           +30.8 ps at SS, +19.7 ps at TT   sign-off slack
hold at FF, func and shift                 +10 ps slack         +12.3 ps in both modes           sign-off goals
scan shift at 100 MHz, setup               0 ps slack           +5.75 ns                         sign-off slack
port budgets, uncertainty, derates         as release 1.0       as specified                     sign-off sdc,
                                                                                                 ``make check-grade``
throughput                                 4.0 symbols a cycle  4.0                              bench ``test=workload``
latency, port register to port register    23 + skew            22 + skew                        bench ``test=workload``
10% random hold, bit-exact                 bit-exact            bit-exact on RTL and netlists    bench and gate simulation
SLVT share                                 35% of cells         10.44%                           ``make check-slvt``
static IR drop, 4 mW per SRAM              3% per rail          0.95% (6.7 mV) at TT,            sign-off ir
                                                                1.17% (7.4 mV) at SS
power, workload                            no limit             90.3 mW at TT, 84.1 mW at SS     sign-off power
size                                       about 50,000 cells   45,051 synthesized, 50,559       sign-off size, placement
                                                                in the final layout
outline and pins                           as release 1.0       98.82 x 197.64 um, the same      floorplan check,
                                                                317 pins in the same places      ``make check-grade``
die area, frozen outline, um2              19,530 to 19,531     19,531                           sign-off goals
DRC, LVS, routing                          no violation         none                             sign-off drc, lvs, routing
coverage                                   90% lines, branches  99.2%, 98.3%                     sign-off coverage
mutants caught                             85%, 70% control     96.7%, 100%                      sign-off mutants
own checks seen to fail                    every one            14 planted faults caught         sign-off faults
timing views against flat timing           own bound 8 ps       5.7 ps at most                   ``make views-signoff``
========================================= ==================== ================================ ==========================

The grade starts at 46.7% utilization in the outline of release 1.0, against
46.1% for release 1.0, since its netlist is 118 um2 larger.

Status and open points
~~~~~~~~~~~~~~~~~~~~~~

Closed for the grade are synthesis at the grade's clock in the frozen
outline, hold repair tied to the +10 ps target, its sign-off, own checks and
faults, its hand-off views and these notes, CI through placement, and
release 1.1. CI runs the grade as release 1.0, with the sign-off checks of
the lock and the design description and ``make check-grade-placed`` in
place of the bench, mutant, coverage and queue runs, which do not depend on
the grade.

* Hold at FF passes with +12.3 ps against the +10 ps target, since the
  grade repairs hold to 12 ps (grade run 3). A top that times the block
  flat reads hold inside it a few ps worse than the block alone, as for
  release 1.0, but with 2.3 ps of margin rather than 4.3 ps.
* The grade's hold repair takes 3,946 buffers: 641 on scan inputs alone
  (415 on links between leaves of the tree), 2,594 on functional data
  inputs and 567 ahead of logic. The slack of the scan links before repair
  was not measured on the grade.
* Setup passes with +37.7 ps at SS. The worst paths are still the
  correction multipliers' sums (grade run 2), and no useful skew was
  applied.
* The grade's views read input slacks up to 5.7 ps better than flat
  timing, and these notes ask a top to keep 4 ps of hold margin at its
  inputs. No top was timed with either grade.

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

The gates of the configuration and marker units are an RTL patch in
``eco/`` that make applies to a copy of the frozen RTL.

.. image:: layout-b.png
   :width: 200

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

Build stages and targets
~~~~~~~~~~~~~~~~~~~~~~~~

The revision's own stages are the RTL copy with its patch (set in
``flow/revisions/b.mk``), spares after placement and power recovery after
the tree (``flow/revisions/spare_rules.mk``, which
``flow/revisions/b_rules.mk`` includes, with ``flow/spares.tcl`` and
``flow/recover.tcl``). Release 1.0 and the grade do not run them. ``make
signoff REVISION=b`` builds release 1.0's layout and hand-off first, since
the frozen check and the arrival check read them. CI runs the revision
through its spare cells, with the sign-off checks of the lock, the design
description and the bench on the patched RTL, the queue proof and the proofs
of the gated units (``make gating-proofs``) on the patched RTL, the proof of
the netlist with spares, both early sign-offs and the floorplan and scan
check with the committed spare list.

====================== ================================================================
target                 result with ``REVISION=b``
====================== ================================================================
``rtl-copy``           the frozen RTL with ``eco/b/rtl.patch`` applied, in ``build/b/rtl``
``gating-proofs``      proofs that the gated configuration unit, marker unit and
                       sideband equal release 1.0's with ``scan_en`` low, and that the
                       top connects them alike
``check-spares``       the committed spare list against the final layout
``layout-picture``     the routed layout picture, ``doc/layout-b.png``
====================== ================================================================

Targets
~~~~~~~

Revision B keeps every target of release 1.0 (its sign-off configuration
includes release 1.0's locked limits) and adds goals of its own. Measured
figures come from the revision's sign-off run with ``--record`` at commit
``db55975``, whose layout the release 1.2 run rebuilt byte for byte, and
the SS figures from its power and drop run at SS (``runs/release-1.2.rst``).

========================================= ==================== ================================ ==========================
target                                     limit                measured                         source
========================================= ==================== ================================ ==========================
compute clock, setup at SS with OCV        1.0 ns, +25 ps goal  +69.9 ps slack                   sign-off goals
hold at SS and TT                          0 ps slack           +30.1 ps at SS, +20.7 ps at TT   sign-off slack
hold at FF, func and shift                 +10 ps slack         +12.3 ps in both modes           sign-off goals
scan shift at 100 MHz, setup               0 ps slack           +5.75 ns                         sign-off slack
power, workload at TT                      76.5 mW              76.18 mW (78.64 in release 1.0)  sign-off goals
power, workload at SS                      no limit             71.1 mW (73.2 in release 1.0)    sign-off power at SS
mean clock arrival, SS / TT / FF           1.0's +-3 ps         218.7 / 160.0 / 127.0 ps         sign-off goals
                                                                (217.3 / 160.1 / 128.1)
port register offset, SS / TT / FF         release 1.0's        7.4 / 3.3 / 4.6 ps               sign-off clocks,
                                           (4.6 / 6.8 / 8.6)    (SS open, see below)             ``make check-arrival``
pins, pin order, outline                   release 1.0's        equal                            sign-off frozen
spare cells                                about 1 to 2%        714 cells in 51 modules, 1.5%    ``make check-spares``
throughput, latency                        as release 1.0       4.0 symbols a cycle, 22 + skew   bench ``test=workload``
SLVT share                                 35% of cells         0.35%                            ``make check-slvt``
static IR drop, 4 mW per SRAM              3% per rail          0.88% (6.2 mV) at TT,            sign-off ir
                                                                1.09% (6.9 mV) at SS
size                                       about 50,000 cells   42,541 synthesized, 48,591       sign-off size, slvt check
                                                                in the final layout
DRC, LVS, routing                          no violation         none                             sign-off drc, lvs, routing
coverage                                   90% lines, branches  99.2%, 98.3%                     sign-off coverage
mutants caught                             85%, 70% control     100%, 100%                       sign-off mutants
own checks seen to fail                    every one            20 planted faults caught (16 in  sign-off faults
                                                                release 1.2, 4 on the proofs
                                                                added since)
timing views against flat timing           own bound 8 ps       6.3 ps at most                   ``make views-signoff``
========================================= ==================== ================================ ==========================

Status and open points
~~~~~~~~~~~~~~~~~~~~~~

Revision B ended ``SIGNOFF PASS nlc_b: 32 passed`` in the release runs of
1.2 and 1.3, with the release bars, the record check, ``frozen`` judged
(pins, pin order and outline equal to release 1.0's final layout) and its
goals met. Power is 76.18 mW at TT against 76.5 mW, setup +69.9 ps against
+25 ps and hold +12.3 ps at FF against +10 ps, and the mean clock arrival
lies within 1.4 ps of release 1.0's at SS, TT and FF. Of its nine own
checks, eight pass (scan shift with the spare flops exempted, the
four-state reset of the patched RTL and of its netlist, SLVT share,
floorplan and scan, the LEF, the views and the spare list), as do the proof
of the final netlist against the patched RTL and the comparison of the
views with the sign-off's flat timing. The clock arrival check fails at the
slow corner's port register offset, 8.1 ps on the hand-off parasitics
against release 1.0's 5.3 ps (7.4 against 4.6 ps on the sign-off's), so
``make signoff REVISION=b`` exits with an error. Four runs and three tries
on the tree stage did not close it (``runs/revision-b-1-gating.rst`` to
``runs/revision-b-4-port-leaves.rst``). It stands in ``signoff/pending``
with its figure, and the revision is released with it listed.

Closed for the revision are the RTL patch with the testbench, coverage,
mutants, four-state reset and the queue proof on the patched copy, spare
cells with their list and checks, power recovered by class, the tree held
to release 1.0's means, hold repair to 12 ps, its sign-off with 20 planted
faults caught, the proofs of its gated units against release 1.0's as a
make target in CI and in its sign-off target, hand-off views and spare
list, these notes, CI through placement, and release 1.2. Commits after
release 1.2 added the revision's layout picture, the proofs of its gated
units as a make target, and revision B1 (release 1.3).

* The slow corner's widest port register, ``u_port_out.out_sym[87]``, lies
  7.4 ps before the mean clock arrival at sign-off (8.1 ps on the hand-off
  parasitics), against release 1.0's 4.6 ps (5.3 ps). The port registers
  beside the clock pin come early on the revision's tree at SS. The means,
  and the offsets at TT (3.3 ps) and FF (4.6 ps), meet their bounds.
* The tree is bounded to 30 ps of skew instead of 25 ps, and its skew at
  sign-off is 23.2 ps against 16.7 ps. Which tree the builder makes depends
  on small changes of the placement, so a later netlist change may need the
  root buffers that the tree stage can add, and its means and offsets must
  be checked again.
* Hold at FF passes with +12.3 ps, repaired to 12 ps as in the grade, so a
  top timed flat has 2.3 ps of margin inside the block rather than
  release 1.0's 4.3 ps.
* The shadow bank's reset and some enable terms of the marker unit's gates
  cannot be seen at the outputs, so the testbench would pass a gate without
  them. The sign-off's RTL check compares the final netlist register by
  register with the patched RTL.
* While ``scan_en`` is high every new gate is open and the configuration
  and marker registers load on every edge, as the rest of the block does.
  Equivalence with release 1.0 is claimed with ``scan_en`` low.
* Spare flops are plain ``DFFHQNx1`` cells, so a fix that uses one leaves
  it off the scan chains.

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

.. image:: layout-b1.png
   :width: 200

.. image:: layout-b1-change.png
   :width: 200

The second picture is a close-up of the change, with the 47 rerouted nets
and the used spares highlighted over revision B's cells.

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

Build stages and targets
~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff REVISION=b1`` builds revision B's layout first (and so
release 1.0's), synthesizes B1's patched RTL, and makes the change on
revision B's final database in one scripted stage (``flow/eco_b1.tcl``,
``flow/def_splice.py`` and ``flow/eco_finish.tcl``, named in
``flow/revisions/b1_rules.mk``). The stage opens that database by query,
rewires spares only, routes the changed nets with every other wire held,
and writes B1's final database and GDS. CI runs B1's sign-off checks of
the lock, the design description and the bench on its patched copies of the
RTL and the bench, and the proof of its configuration unit against revision
B's (``make config-proof``). The change needs revision B's routed database,
so it runs in ``make signoff REVISION=b1`` only.

====================== ================================================================
target                 result with ``REVISION=b1``
====================== ================================================================
``rtl-copy``           the frozen RTL with ``eco/b/rtl.patch`` and ``eco/b1/rtl.patch``
                       applied, in ``build/b1/rtl``, and the bench with
                       ``eco/b1/tb.patch`` in ``build/b1/tb``
``config-proof``       proof that B1's configuration unit equals revision B's on every
                       output but bits 12:11 of a STATUS data word, with ``scan_en``
                       low and from reset
``eco-paths``          slack of every path through the changed nets and of the flags'
                       clock leaf, before and after
``check-masks``        revision B's and B1's GDS compared layer by layer, failing on
                       any change outside metal and vias
``check-spares``       the free and the used spare list against the final layout
``layout-picture``     the routed layout picture, ``doc/layout-b1.png``
``change-picture``     the close-up of the change, ``doc/layout-b1-change.png``
====================== ================================================================

Targets
~~~~~~~

Revision B1 keeps every goal of revision B's configuration (its sign-off
configuration includes release 1.0's locked limits) and holds its base
layers, pins, pin order and outline to revision B's final layout. Measured
figures come from the release 1.3 run, whose sign-off figures equalled those
recorded with ``--record`` in ``runs/signoff.csv``, and the SS figures from
the power and drop run at SS on the same layout (``runs/release-1.3.rst``).

========================================= ==================== ================================ ==========================
target                                     limit                measured                         source
========================================= ==================== ================================ ==========================
compute clock, setup at SS with OCV        1.0 ns, +25 ps goal  +69.9 ps slack                   sign-off goals
hold at SS and TT                          0 ps slack           +30.1 ps at SS, +20.7 ps at TT   sign-off slack
hold at FF, func and shift                 +10 ps slack         +12.3 ps in both modes           sign-off goals
scan shift at 100 MHz, setup               0 ps slack           +5.75 ns                         sign-off slack
power, workload at TT                      76.5 mW              76.19 mW (76.18 in revision B)   sign-off goals
power, workload at SS                      no limit             71.1 mW                          sign-off power at SS
mean clock arrival, SS / TT / FF           1.0's +-3 ps         218.7 / 160.0 / 127.0 ps         sign-off goals
                                                                (217.3 / 160.1 / 128.1)
port skew                                  8.55 ps              7.4 ps                           sign-off goals
port register offset, SS / TT / FF         release 1.0's        7.4 / 3.3 / 4.6 ps               sign-off clocks,
                                           (4.6 / 6.8 / 8.6)    (SS open, as revision B)         ``make check-arrival``
base layers, pins, pin order, outline      revision B's         equal, cells 2 added, 2          sign-off frozen
                                                                removed, 0 resized, 0 moved,
                                                                47 nets rerouted
masks                                      metal and via only   10 of 37 layers differ, M2 to    ``make check-masks``
                                                                M6 and V1 to V5
spare cells                                both lists held      692 free, 22 used               ``make check-spares``
sticky flags, bits 12:11 of STATUS         specification        15 bench runs pass, the          sign-off bench,
                                                                configuration unit proved equal  ``make config-proof``
                                                                to revision B's but those bits
throughput, latency                        as release 1.0       4.0 symbols a cycle, 22 + skew   bench ``test=workload``
SLVT share                                 35% of cells         0.35%                            ``make check-slvt``
static IR drop, 4 mW per SRAM              3% per rail          0.88% (6.2 mV) at TT,            sign-off ir
                                                                1.09% (6.9 mV) at SS
size                                       about 50,000 cells   42,750 synthesized, 48,591       sign-off size, slvt check
                                                                in the final layout
DRC, LVS, routing                          no violation         none                             sign-off drc, lvs, routing
coverage                                   90% lines, branches  99.2%, 98.3%                     sign-off coverage
mutants caught                             85%, 70% control     100%, 100%                       sign-off mutants
own checks seen to fail                    every one            27 planted faults caught         sign-off faults
timing views against flat timing           own bound 8 ps       6.4 ps at most                   ``make views-signoff``
========================================= ==================== ================================ ==========================

The synthesized count of 42,750 cells is that of B1's RTL, which the
sign-off's equivalence and RTL checks compare the layout against. The
layout itself keeps revision B's cells. Revision B1's run record
(``runs/revision-b1-1-spares.rst``) gives the spares used, the nets and the
slack of every touched path and of the flags' clock leaf before and after.

Status and open points
~~~~~~~~~~~~~~~~~~~~~~

Revision B1 ended ``SIGNOFF PASS nlc_b1: 32 passed`` in the release run,
with the release bars, the record check, ``frozen`` judged against revision
B's final DEF (base layers, pins, pin order and outline kept, 2 cells added
and 2 removed, which are the two spare flops renamed to their registers,
none resized or moved, 47 nets rerouted), every goal of revision B met and
27 planted faults caught. Of its ten own checks nine pass (scan shift and
floorplan and scan with the free and used spares exempted, the four-state
reset of the patched RTL and of its netlist, SLVT share, the LEF, the
views, both spare lists and the mask comparison), as do the two-step proof
of the final netlist, the proof of the configuration unit against revision
B's and the comparison of the views with flat timing. The clock arrival
check fails at the slow corner's port register offset exactly as on
revision B, whose tree B1 keeps, with 8.1 ps on the hand-off parasitics
against release 1.0's 5.3 ps. A change in the metal layers cannot move the
tree's buffers, so it stays in ``signoff/pending`` for B1 too, and ``make
signoff REVISION=b1`` exits with an error for that check alone.
``signoff/pending`` holds the project's two rows for that offset, one for
revision B and one for B1.

Closed for the revision are the RTL and bench patches on copies, the bench
on the patched copies with seven planted bugs, the proof of the
configuration unit, the change on revision B's routed database from spares
only with every other wire held, the two-step proof of its netlist, the
free and used spare lists with their checks, the mask comparison, the
sign-off with ``frozen`` judged and 27 planted faults caught, the hand-off
views, these notes, CI on the patched copies, and release 1.3.

* The slow corner's port register offset is revision B's (7.4 ps at
  sign-off, 8.1 ps on the hand-off parasitics, against release 1.0's 4.6
  and 5.3 ps), since B1 keeps revision B's tree wire for wire. The points of
  revision B above hold for B1 as well.
* The two flag flops are plain flops off the scan chains, so scan neither
  loads nor observes them. Stuck-at faults on the flags, their set, clear
  and reset gates, the decode and the two multiplexers into bits 12:11 are
  found only by a functional test of STATUS (Used spares and scan, above).
* The spare modules beside the response queue gave 20 of their cells to
  the change (``spare_2_4`` 7, ``spare_config_0_0`` 6, ``spare_config_0_1``
  5, ``spare_1_5`` 2) and ``spare_2_3`` its two flops, so a later fix there
  has fewer spares within reach. 692 spares remain.
* Of the six event timings that the bench aims at around a read's sampling
  edge R + 2, two cannot occur and were counted 0 in ``test=flags`` and
  ``test=flag_traffic``. A refused request that counts on R + 2 would end on
  the read's own edge R, and a word dropped so that it counts on R + 1 would
  be sampled on R, where the read's own word is sampled (NLC interface,
  STATUS flags of layout revision B1). The other four are reached.
* The proofs of the configuration unit (B1 against B) and of the gated
  units (B against release 1.0) start both copies in one shared state at
  power-up and then from reset, so they do not show a difference that only
  an unreset register's power-up value could make.
* A mutation probe with a second draw (seed 3) on B1's copies, run once
  outside the sign-off and not repeated since, reported two mutants alive in
  code that B1 does not change (the coefficient store, line 144, and the
  reset unit, line 13). The sign-off's own draw caught every mutant. No
  better test was written for them, since the bench files of that code are
  locked.

Compact derivative C
--------------------

Derivative C is the 1.0 GHz block in a smaller outline, for chip
floorplans that place the 32 instances closer together. Its function,
latency, ports, budgets and response timing are revision B1's, sticky
STATUS flags included, and its pins keep release 1.0's order and halves.
It has its own outline, pin positions, supply straps, feed points, clock
tree and LEF, so a chip takes it with a floorplan of its own and times it
with its own views and arrivals. ``make handoff REVISION=c`` builds the
views into ``build/c/handoff``, and the abstract, the timing views, the pin
order and the spare list are committed in ``views/c/``. Figures come from
C's sign-off run with ``--record`` and its power and drop run at SS.

.. image:: layout-c.png
   :width: 200

Outline and pins
~~~~~~~~~~~~~~~~

The block is 88.29 um wide and 176.58 um high (1,635 sites by 654 rows,
15,590 um2), with its origin at the lower left corner, placed unrotated
with its long edge to the west. The 317 signal pins are on M4 at the west
edge, 0.084 um deep and 0.024 um high, inputs on the north half and outputs
on the south half, in release 1.0's order, 0.548 um apart for the inputs
and 0.566 um for the outputs:

=================== ======= ====================
pins                 count   centres (um)
=================== ======= ====================
``in_sym``           128     176.316 to 106.668
``in_valid``,        3       106.092 to 105.036
``in_frame``,
``in_hold``
``cfg_in_*``         19      104.460 to 94.620
``rst_n``            1       94.044
``clk``              1       93.516
``scan_en``          1       92.940
``scan_in``          8       92.412 to 88.572
``scan_out``         8       87.996 to 84.060
``cfg_out_*``        19      83.484 to 73.308
``out_valid``        1       72.732
``out_sym``          128     72.156 to 0.300
=================== ======= ====================

``views/c/pin_order.txt`` gives the exact place of every pin, and
``views/c/nlc.lef`` the abstract, which obstructs M1 to M7 over the whole
die as release 1.0's does.

Supplies and drop
~~~~~~~~~~~~~~~~~

The supply pins are vertical M7 straps, 0.544 um wide, from 1.071 um to
175.509 um above the lower edge, each VDD strap 0.768 um east of a VSS
strap:

====== ====================================================================
net     strap centres, x in um
====== ====================================================================
VSS     4.712, 12.812, 15.512, 18.212, 26.312, 37.112, 47.912, 58.712,
        69.512, 80.312
VDD     5.480, 13.580, 16.280, 18.980, 27.080, 37.880, 48.680, 59.480,
        70.280, 81.080
====== ====================================================================

The pairs stand 10.8 um apart, and 2.7 um apart over the deskew column
from 12.8 um to 19.0 um. The chip's M8 pairs are expected every 10.8 um, the
first VSS strap 5.4 um above the lower edge, which gives 160 feed points on
each net (``make feed-points REVISION=c`` holds the sign-off configuration
to them). The drop of the block alone, with the workload's power and 4 mW
added for each SRAM, is:

================================= ====================== ======================
figure                             TT                     SS
================================= ====================== ======================
power, one instance                76.22 mW               71.13 mW
IR drop, VDD                       5.17 mV, 0.74%         5.75 mV, 0.91%
IR drop, VSS                       6.03 mV, 0.86%         6.70 mV, 1.06%
power density over the die         4.89 W/mm2             4.56 W/mm2
chip grid's share of the 3%        2.14%                  1.94%
================================= ====================== ======================

The worst point is at the coefficient SRAM on both nets. The limit of 3% per
rail holds from the bumps to the cells, so the chip grid must keep its own
drop at C's feed points within the share above. C draws about as much as
revision B1 (76.19 mW at TT) on 80% of the area, so the chip grid carries
about a quarter more current per area than under release 1.0 or B1
(4.56 against 3.64 W/mm2 at SS), while its share of the drop is about the same
as for them, since C's own drop at SS is 1.06% against B1's 1.09%. A
chip grid sized for release 1.0's current per area and share must be
checked again for C.

Clock
~~~~~

``clk`` enters at its west pin and drives one tree, built for C with
revision B's gated groups. The means are C's own and differ from release
1.0's, so a top must be balanced to these:

======= ==================== ======================
corner  mean clock arrival   release 1.0
======= ==================== ======================
SS      206.1 ps             217.3 ps
TT      153.6 ps             160.1 ps
FF      124.2 ps             128.1 ps
======= ==================== ======================

Every port register lies within 5.4 ps of the mean at every corner (the
sign-off's port skew, held to 8.55 ps). The tree's skew is 20.5 ps and the
worst slew at a register pin 39.6 ps at TT. Hold inside the block is signed
off with +12.2 ps at FF in both modes, and setup with +65.6 ps at SS.
Through C's views the boundary slacks read at most 6.7 ps better
than the sign-off's flat timing, so a top that times C through its views
keeps 7 ps of hold margin at the block's inputs, as for release 1.0.

Spare cells and scan
~~~~~~~~~~~~~~~~~~~~

The spares are 840 cells in 60 modules of revision B's contents, 1.9% of
the standard cells: 40 on the grid of 5 by 10 over the core, 6 over the
configuration unit, 4 over the control logic and 10 along the west core
edge in front of the deskew column, 16.1 um apart. No register lies more
than 12.4 um from a spare cell (``make check-spares REVISION=c``, which
fails above 14 um). ``views/c/spares.txt`` lists every spare with its cell,
place and module. The 120 spare flops are on no chain. The eight chains
hold 9,173 flops, 1,146 or 1,147 each, and chains 0, 1, 2, 5 and 6 invert.
``scan_chains.txt`` of C's hand-off gives their order.

Targets
~~~~~~~

C carries release 1.0's locked limits with the outline goal replaced by a
die area of at most 15,625 um2, and revision B's goals for setup, hold,
power and port skew. Measured figures come from C's sign-off run with
``--record`` (``runs/signoff.csv``) and the SS figures from its power and
drop run at SS on the same layout.

========================================= ==================== ================================ ==========================
target                                     limit                measured                         source
========================================= ==================== ================================ ==========================
die area                                   15,625 um2           15,590 um2 (88.29 x 176.58 um)   sign-off goals
compute clock, setup at SS with OCV        1.0 ns, +25 ps goal  +65.6 ps slack                   sign-off goals
hold at SS and TT                          0 ps slack           +33.1 ps at SS, +20.8 ps at TT   sign-off slack
hold at FF, func and shift                 +10 ps slack         +12.2 ps in both modes           sign-off goals
scan shift at 100 MHz, setup               0 ps slack           +5.76 ns                         sign-off slack
power, workload at TT                      76.5 mW              76.22 mW                         sign-off goals
power, workload at SS                      no limit             71.13 mW                         sign-off power at SS
port skew                                  8.55 ps              5.4 ps                           sign-off goals
mean clock arrival, SS / TT / FF           recorded             206.1 / 153.6 / 124.2 ps         sign-off clocks
clock slew at the registers, TT            60 ps                39.6 ps                          sign-off clocks
throughput, latency                        as release 1.0       4.0 symbols a cycle, 22 + skew   bench ``test=workload``
sticky flags, bits 12:11 of STATUS         specification        B1's bench runs pass on C's RTL  sign-off bench, gatesim
                                                                and both netlists
SLVT share                                 35% of cells         0.59%                            ``make check-slvt``
static IR drop, 4 mW per SRAM              3% per rail          0.86% (6.0 mV) at TT,            sign-off ir
                                                                1.06% (6.7 mV) at SS
size                                       about 50,000 cells   42,750 synthesized, 48,756       sign-off size
                                                                in the final layout
utilization of the core                    no limit             57.3% starting, 60.7% of the     floorplan check,
                                                                placer's free rows, 61.7%        placement log
                                                                routed
spare cells, reach                         14 um                840 cells, 12.4 um at most       ``make check-spares``
DRC, LVS, routing                          no violation         none                             sign-off drc, lvs, routing
coverage                                   90% lines, branches  99.2%, 98.3%                     sign-off coverage
mutants caught                             85%, 70% control     100%, 100%                       sign-off mutants
own checks                                 every one passes     8 of 8                           ``make checks``
own checks seen to fail                    every one            19 planted faults caught         sign-off faults (release 1.5)
final netlist proved equal to the RTL      one step             proved                           ``make equiv-final``
timing views against flat timing           own bound 8 ps       6.7 ps at most                   ``make views-signoff``
========================================= ==================== ================================ ==========================

Build and status
~~~~~~~~~~~~~~~~

C's own stages are the RTL copy with revision B's and B1's patches, its
floorplan settings, spares along the west edge and the gate move of the
tree stage, set in ``flow/revisions/c.mk`` with the rules of
``flow/revisions/c_rules.mk``. ``make signoff REVISION=c`` builds the layout
from its synthesis, runs the sign-off and the own checks, and proves the
final netlist against C's RTL in one step. CI runs C's lock, design and
bench checks, and the flow through its spare cells with the proof of the
stitched netlist, both early sign-offs and the floorplan and scan check.
The four floorplans that decided the outline are recorded in
``runs/derivative-c-1-floorplan.rst``.

Deep-skew derivative D
----------------------

Derivative D is the 1.0 GHz block for receivers whose subcarrier group
delay reaches four times the block's range: each band's skew runs from 0
to 128 slots, and its latency is 22 open edges plus the skew over that
range. Its ports, port timing, packets, statuses and STATUS fields are
revision B1's, sticky flags included, with the SKEW field widened to bits
7:0 (the interface description). D keeps release 1.0's outline, pins, pin
order and supply straps, so a chip floorplan made for release 1.0 takes D
in the same place with the same feed points. Its clock tree, timing views
and spare list are its own. ``make handoff REVISION=d`` builds the views
into ``build/d/handoff``, and the abstract, the timing views, the pin order
and the spare list are committed in ``views/d/``. Figures come from D's
sign-off in the release 1.5 run (``runs/release-1.5.rst``) and its power
and drop run at SS (``runs/derivative-d-4-signed-layout.rst``).

.. image:: layout-d.png
   :width: 200

Outline, pins and supplies
~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline (98.82 x 197.64 um), the 317 signal pins and their order are
release 1.0's, given above: ``make check-pins REVISION=d`` holds D's final
DEF to release 1.0's committed abstract and pin order, and D's abstract
``views/d/nlc.lef`` is release 1.0's ``views/nlc.lef`` byte for byte, as is
its pin order. The M7 straps and the 198 feed points on each net are
release 1.0's (``make feed-points REVISION=d``). The drop of the block
alone, with the workload's power and 4 mW added for each SRAM and register
file, is:

================================= ====================== ======================
figure                             TT                     SS
================================= ====================== ======================
power, one instance                76.60 mW               71.46 mW
IR drop, VDD                       6.17 mV, 0.88%         6.86 mV, 1.09%
IR drop, VSS                       5.84 mV, 0.83%         6.48 mV, 1.03%
power density over the die         3.92 W/mm2             3.66 W/mm2
chip grid's share of the 3%        2.12%                  1.91%
================================= ====================== ======================

The worst point is at the coefficient SRAM on both nets, as in release 1.0,
whose drop D repeats to the hundredth of a percent: that SRAM, its place
and its straps are release 1.0's. D draws 76.60 mW at TT against release
1.0's 78.6 mW, so a chip grid sized for release 1.0's current and share
serves D as it stands.

Clock
~~~~~

``clk`` enters at release 1.0's pin and drives a tree of D's own, built
with revision B's gated groups and balanced to release 1.0's mean arrival,
so a top balanced to release 1.0 takes D unchanged:

======= ==================== ===================== ======================
corner  mean clock arrival   release 1.0           port register offset
======= ==================== ===================== ======================
SS      220.1 ps             217.3 ps              4.9 ps at most
TT      162.9 ps             160.1 ps              5.4 ps at most
FF      130.5 ps             128.1 ps              6.3 ps at most
======= ==================== ===================== ======================

The arrival check reads both layouts on the hand-off parasitics, and the
sign-off's clock figures on its own. On the hand-off parasitics the means
lie 2.2, 2.5 and 2.2 ps after release 1.0's and every port register lies
within release 1.0's widest offset at each corner (``make check-arrival
REVISION=d``). On the sign-off's parasitics, in the table, the means lie
2.8, 2.8 and 2.4 ps after release 1.0's, and the widest port register at SS
lies 4.9 ps from the mean against release 1.0's 4.6 ps there, which the
README lists as an open point. The tree's skew is 20.0 ps and the worst
slew at a register pin 36.2 ps at TT. Hold inside the block is signed off
with +12.3 ps at FF in both modes, and setup with +58.5 ps at SS. Through
D's views the boundary slacks read at most 6.8 ps better than the
sign-off's flat timing, so a top that times D through its views keeps 7 ps
of hold margin at the block's inputs, as for release 1.0.

Spare cells and scan
~~~~~~~~~~~~~~~~~~~~

The spares are 882 cells in 63 modules of revision B's contents, 1.9% of
the cells at placement: revision B's grid, with the two anchors beside the
coefficient SRAM moved beyond its keep-out, and eleven modules along the
west core edge in front of the deskew column, 17 um apart. No register
lies more than 13.7 um from a spare cell (``make check-spares REVISION=d``,
which fails above 14 um). ``views/d/spares.txt`` lists every spare with its
cell, place and module. The 126 spare flops are on no chain. The eight
chains hold 9,451 flops, 1,181 or 1,182 each, and ``scan_chains.txt`` of
D's hand-off gives their order and which flops hold the complement of the
bit shifted in.

Targets
~~~~~~~

D carries release 1.0's locked limits and revision B's goals for setup
at SS and hold at FF, with power held to release 1.0's 78.6 mW at TT, on
which the chip's budget per instance rests, and the port skew to 8.55 ps.
Measured figures come from D's sign-off in the release 1.5 run, which
repeated those recorded with ``--record`` in ``runs/signoff.csv``, and
the SS figures from its power and drop run at SS on the same layout.

========================================= ==================== ================================ ==========================
target                                     limit                measured                         source
========================================= ==================== ================================ ==========================
outline, pins and pin order                release 1.0's        equal, abstract byte for byte    ``make check-pins``
die area                                   19,530 to 19,531     19,531 um2 (98.82 x 197.64 um)   sign-off goals
compute clock, setup at SS with OCV        1.0 ns, +25 ps goal  +58.5 ps slack                   sign-off goals
hold at SS and TT                          0 ps slack           +32.0 ps at SS, +21.1 ps at TT   sign-off slack
hold at FF, func and shift                 +10 ps slack         +12.3 ps in both modes           sign-off goals
scan shift at 100 MHz, setup               0 ps slack           +5.71 ns                         sign-off slack
power, workload at TT                      78.6 mW              76.60 mW                         sign-off goals
power, workload at SS                      no limit             71.46 mW                         sign-off power at SS
port skew                                  8.55 ps              6.3 ps                           sign-off goals
mean clock arrival, SS / TT / FF           release 1.0's        +2.2 / +2.5 / +2.2 ps            ``make check-arrival``
                                           +-3 ps               on the hand-off parasitics
widest port register, SS / TT / FF         release 1.0's        4.7 / 5.4 / 6.4 ps against       ``make check-arrival``
                                                                5.3 / 6.4 / 8.2 ps
clock slew at the registers, TT            60 ps                36.2 ps                          sign-off clocks
throughput, latency                        4.0 symbols a        4.0, 22 + skew at skews of       bench ``test=workload``,
                                           cycle, 23 + skew     0 to 128                         ``test=deep_skews``
10% random hold                            bit-exact            bit-exact on RTL and netlists    sign-off bench, gatesim
sticky flags, bits 12:11 of STATUS         specification        B1's bench runs pass on D's RTL  sign-off bench, gatesim
                                                                and both netlists
SLVT share                                 35% of cells         0.92%                            ``make check-slvt``
static IR drop, 4 mW per macro             3% per rail          0.88% (6.2 mV) at TT,            sign-off ir
                                                                1.09% (6.9 mV) at SS
scan chains                                eight, equal         1,181 or 1,182 flops each        scan shift, floorplan check
size                                       about 50,000 cells   44,611 synthesized, 50,595       sign-off size
                                                                in the final layout
utilization of the core                    no limit             47.9% starting, 49.6% placed,    floorplan checks
                                                                51.6% routed
spare cells, reach                         14 um                882 cells, 13.7 um at most       ``make check-spares``
DRC, LVS, routing                          no violation         none                             sign-off drc, lvs, routing
coverage                                   90% lines, branches  99.2%, 98.3%                     sign-off coverage
mutants caught                             85%, 70% control     100%, 100%                       sign-off mutants
own checks                                 every one passes     10 of 10                         ``make checks``
own checks seen to fail                    every one            19 planted faults caught         sign-off faults
final netlist proved equal to the RTL      one step             proved                           ``make equiv-final``
timing views against flat timing           own bound 8 ps       6.8 ps at most                   ``make views-signoff``
========================================= ==================== ================================ ==========================

Build and status
~~~~~~~~~~~~~~~~

D's own stages are the RTL and bench copies with revision B's, B1's and
D's patches, the 128x64 register files in the synthesis and the
floorplan, M5 blocked along the register files' pin edges, the input
register region of band 3, the spare stages of derivative C with a late
stage of D's own, a root buffer kept at BUFx6f, and an ECO stage on the
routed database that swaps two cells' thresholds, set in
``flow/revisions/d.mk`` with the rules of ``flow/revisions/d_rules.mk``.
``make signoff REVISION=d`` builds release 1.0's layout for the arrival
reference and D's layout from its synthesis, runs the sign-off and the own
checks, and proves the final netlist against D's RTL in one step. CI runs
D's lock, design and bench checks, and the flow through its spare cells
with the proof of the stitched netlist, both early sign-offs and the
floorplan and scan check. The runs that decided the layout are recorded in
``runs/derivative-d-1-floorplan.rst`` to
``runs/derivative-d-4-signed-layout.rst``.
