Derivative C run 1: floorplan of the compact outline
====================================================

Derivative C is revision B1's RTL in the largest 2:1 outline on the site
grid within 15,625 um2, 88.29 x 176.58 um (1,635 sites by 654 rows,
15,590 um2). Its synthesis gave 42,755 cells. Four floorplans were routed
or judged at global route before the outline, pins and LEF were fixed. Each
was built with ``make REVISION=c`` on 4 to 8 threads, the trials into
folders of their own (``LAYOUT=build/cvN/layout``), and each figure below
comes from that run's logs, ``make congestion`` on its global route
database and, where named, a sign-off run.

Floorplan A: release 1.0's arrangement
--------------------------------------

The first floorplan keeps release 1.0's rules in the new outline: the
deskew column's west edge 10 um from the die edge and its top 10 um below
the die's, a band pitch of 30.24 um, the coefficient SRAM on the east edge
at mid height, and 317 pins spread evenly over each half (0.548 um apart
for the inputs, 0.566 um for the outputs). Placement ran at C's density of
0.66, and the placer kept it: it read 60.7% of its free rows taken and a
minimum feasible density of 0.616. At release 1.0's density of 0.6 it
warned and raised the density to 0.61. The router's own figures over the
column, from ``make congestion``, and the usage script's::

   usage: over the column            M6 mean  58.1%, tightest window  88.9% at (10.3 88.9) (12.5 91.2) um
   usage: west of the column         M5 mean  31.4%, tightest window  80.1% at (1.7 88.9) (4.0 91.2) um

put the overflow of the first routes at 2,564 tracks on 1,747 gcell edges,
the tightest area at 94% of what detailed routing can fill, at (11.4,
79.8) to (13.7, 82.1) um, and the routability check's tightest area at 93%,
with no part of the die above 100%. The section on derivative C's
floorplans in the tools' log excerpts keeps the router's lines of all four
floorplans.

The tightest area lies over band 2's SRAM, at release 1.0's 94%. Detailed
routing ended with no violations, and the flow's timing on extracted wires
read +45.2 ps of setup at SS and +13.0 ps of hold at FF. The sign-off of
this layout failed two items and passed every other check::

   FAIL  clocks       8 of 10 items passed, 384 s
           fail slew/func/TT: 71.433 ps (at most 60), g_band[2].u_deskew.u_ram.read_word[14]$_DFF_P_/CLK; 64 of 9173 pins over
   FAIL  goals        7 of 8 items passed, 0 s
           fail port_skew_ns: 0.009918 (at most 0.0085516)

Both misses lie in the strip between the west edge and the column. That
strip is 6.9 um wide, as in release 1.0, but the edge in front of it is
shorter (0.55 um a pin against 0.61), and it holds the port registers of
222 pins and all 64 read word registers of band 2.
The 64 registers hang on one buffer below their clock gate, as in revision
B, and its wires through the crowded strip ran long enough to slow the
clock edge to 71 ps. The port registers' leaves there were within 2.4 ps
of the mean clock arrival at the tree stage and 8.8 ps at SS after routing,
while the mean moved 13 ps earlier. The widest register at FF,
``g_band[2].u_deskew.write_slot[2]``, sits on a gated branch of seven
flops that is early at its slowest buffer, so no leaf size can reach it.

Floorplans B and C: read registers on the pin side
--------------------------------------------------

Release 1.0's floorplan record names the read data turning back over the
macros as the load on the column's M6. In floorplan A, 53, 55, 64 and 44
of the 64 read word registers of bands 0 to 3 lie west of the column. Two
floorplans held the read registers to a region east of each SRAM's pin
strip, made by a scratch copy of ``flow/place.tcl`` that was not kept:
floorplan B the 80 read word and read coarse
registers of each band in a region 6 um wide, floorplan C those and the
band's stream registers, 349 a band, in a region 10 um wide.

========================================  ============  ============  ============
figure, after global route                A             B             C
========================================  ============  ============  ============
overflow of the first routes (tracks)     2,564         2,401         1,487
tightest area                             94%           96%           94%
routability check, tightest area          93%           99%           104%
M6 over the column, mean                  58.1%         59.4%         52.3%
M6 over the column, tightest window       88.9%         88.9%         92.8%
========================================  ============  ============  ============

Neither helped. With the read registers east, their outputs run back west
to the stream logic, and with the stream logic east too, the input symbols
and the stream outputs cross instead. Both were stopped at global route.

Floorplan D: a wider pin strip
------------------------------

The fourth floorplan moves the deskew column 2 um east (``COLUMN_X=12``),
so that the strip in front of it is 8.9 um wide, and keeps everything else
of floorplan A. The M7 pair over the column follows it. The east region
loses 2 um of width. At the tree stage, the clock gate of
``u_sideband.g_entry[1]`` was hung on a feed 20 um away at most
(``PORT_GATE_REACH``), which brought every port register within its bounds
of 3.5 and 7.0 ps (``cts: ... all port registers from 1.75 to 0.89 of the
bounds``). The router's figures and the usage script's::

   usage: over the column            M6 mean  43.6%, tightest window  82.1% at (12.5 58.7) (14.8 61.0) um

put the overflow of the first routes at 1,198 tracks on 770 gcell edges,
the tightest area at 91% at (12.5, 58.1) to (14.8, 60.4) um, over band 3's
SRAM, and the routability check's tightest area at 95%, in band 2's pin
strip at (4.6, 96.9) to (6.8, 99.2) um.

Detailed routing went from 4,317 violations after the first pass to none
after the sixth, and ended with none after the repair on extracted wires.
The sign-off's timing and clock checks on this layout
(``signoff run signoff/nlc_c.toml --only clocks,timing``) passed:

========================================  ============  ============
figure                                    floorplan A   floorplan D
========================================  ============  ============
setup at SS, flow (ps)                    +45.2         +59.0
hold at FF, flow (ps)                     +13.0         +13.0
clock slew at the registers, TT (ps)      71.4          39.6
port skew, sign-off (ps)                  9.92          5.39
setup at SS, sign-off (ps)                not read      +65.6
hold at FF, sign-off (ps)                 not read      +12.2
========================================  ============  ============

Floorplan D met the freeze condition of a layout routed in detail without
violations and with at least +25 ps of setup, so its outline, pins and LEF
were fixed. Its whole sign-off, ``make signoff REVISION=c
SIGNOFF_FLAGS=--record`` on commit ``4fd748a``, ended::

   PASS  clocks       10 of 10 items passed, 404 s
   PASS  ir           2 of 2 items passed, 708 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       18 of 18 items passed, 209 s
   SIGNOFF PASS nlc_c: 30 passed; not applicable: frozen, antenna, levels, record
   checks: 0 of 8 failed
   PASS equivalence: build/c/equiv-final/nlc_logic.v proved equal to the RTL
   PASS views signoff: no boundary slack reads more than 8.0 ps better through the view at SS, TT, FF

with 76.22 mW at TT, a drop of 0.74% on VDD and 0.86% on VSS at TT, and,
in the power and drop run at SS (``signoff run signoff/nlc_c.toml --only
power,ir -D power_corner=SS``), 71.13 mW with 0.91% and 1.06%. The
largest distance from a register to a spare cell is 12.4 um, against
27.2 um with the west edge's modules left out of the list (the planted
fault ``spare_strip_dropped``) and 30.5 um on revision B's
and B1's released layouts.

Worst setup paths at SS
-----------------------

``make survey REVISION=c SURVEY_SLACK_PS=120`` on the released layout and
the sign-off's SS parasitics listed 323 endpoints below +120 ps, the worst
at +65.2 ps, all inside the correction and triplet engine units:

=====================================  =========  ============
unit                                   endpoints  worst slack
=====================================  =========  ============
``u_backend.g_band[0].u_correction``   84         +66.3 ps
``u_backend.g_band[1].u_correction``   82         +67.3 ps
``u_backend.g_band[2].u_correction``   77         +68.4 ps
``u_backend.g_band[3].u_correction``   74         +65.2 ps
``u_backend.g_band[1].u_engine``       4          +106.0 ps
``u_backend.g_band[3].u_engine``       2          +107.6 ps
=====================================  =========  ============

By kind, the correction's coefficient bank into the multiplier's partial
products (21 cells at most) and the products into the correction's value
registers (20 cells) take 301 of the 323, the correction's group
registers into the partial products 16 more, and the engine's window
decision into its value registers (15 cells) the other six. No path from or to a
port or an SRAM is within 120 ps of failing, so the compact outline costs
no setup margin at the block's edge.

Settings tried and not kept
---------------------------

On floorplan A's placement, the port register bounds at the tree stage
were tightened from 3.5 and 7.0 ps to 3.0 and 5.0 ps. The sizes reached
the same limit (port registers within +9.5 ps at SS and -9.0 ps at FF
after routing), because the early gated branch and the late leaves in the
strip cannot be moved by sizing. A buffer ahead of an early leaf was tried
in the tree stage with five buffer sizes, and none brought the branch
nearer the mean at both corners, since each adds about twice as much delay
at SS as at FF. That code was replaced by the gate move above.

Not checked
-----------

* The pins were left evenly spaced within each half. Floorplan D met every
  target without spacing them unevenly, so that was not tried.
* Floorplans B and C were not routed in detail.
