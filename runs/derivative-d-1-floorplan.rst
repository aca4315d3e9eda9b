Derivative D run 1: floorplan of the taller column
==================================================

Derivative D is revision B1's RTL with D's patch, in release 1.0's outline
and pins. Its synthesis gave 44,616 cells (44,593 of logic and 9,451
registers) against the plan's estimate of about 45,000. The four 128x64
register files (8.36 x 33.6 um) stand at a pitch of 36.72 um, 17 steps of
2.16 um, with the top 10 um below the die's top as in release 1.0, so the
column runs from 43.2 to 187.0 um and takes 73% of the west edge. The
floorplan check found every register file pin on an M4 track.

============================== =============== =============== ===============
band                            0               1               2
============================== =============== =============== ===============
memory, south edge              153.36 um       116.64 um       79.92 um
============================== =============== =============== ===============

Band 3's memory lies from 43.20 to 76.80 um, 42 um south of the lowest
symbol input (about 119 um) and 22 um south of the lowest configuration
and scan input (99.1 um). The column's south part faces the control
outputs and the outputs of bands 0 and 1 (band 0's at 60.5 to 80.7 um,
band 1's at 40.2 to 60.5 um).

The cells at scan size and the macros take 7,570 and 1,485 um2, 47.9% of
the core, against release 1.0's 46.1%. The placer kept release 1.0's
density of 0.6 (a minimum feasible density of 0.498), so D sets none of
its own. Spares follow derivative C's scheme: 61 modules of 14 cells (854
cells, 1.84% of all), eleven of them along the west core edge 17.0 um
apart.

Two floorplans were built to global route side by side on 4 threads each,
into folders of their own (``LAYOUT=build/d/layout-x10`` and
``layout-x12``), and judged by ``make congestion``, whose usage lines now
also cover each band's memory and the strip west of it.

Floorplans A and B
------------------

Floorplan A keeps release 1.0's column place, its west edge 10 um from the
die edge. Floorplan B moves it 2 um east, as derivative C did, for a wider
strip in front of it. The router's figures are those of ``make
congestion``; the router's own lines stand in the section on derivative D's
floorplans of the tools' log excerpts.

========================================== ============ ============
figure, after global route                  A            B
========================================== ============ ============
overflow of the first routes (tracks)       1,968        1,833
tightest area                               97%          97%
routability check, tightest area            97%          112%
M6 over the column, mean                    45.5%        46.5%
M6 over the column, tightest window         92.3%        89.7%
M6 over band 3's memory, mean / window      37.6 / 80.0% 46.2 / 87.4%
M6 over band 2's memory, mean / window      59.5 / 92.3% 55.1 / 89.7%
M5 west of band 2's memory, mean / window   34.6 / 78.7% 30.6 / 78.5%
M5 west of band 1's memory, mean / window   32.2 / 78.0% 28.5 / 70.1%
mean clock arrival at the tree stage, SS    230.8 ps     241.2 ps
mean clock arrival at the tree stage, FF    133.1 ps     139.0 ps
setup WNS at global route, SS               +39.7 ps     +42.6 ps
========================================== ============ ============

The plan expected the new load over band 3's memory and in the strip north
of it, where the write data of bands 2 and 3 run south from the inputs. In
both floorplans band 3's memory is the coolest of the four, and the strips
west of bands 1 and 2, which carry that write data, stay below 80% in
every window. The tightest area is over band 2's memory in both, at 97%
against release 1.0's 94%, where the wires of the outputs and the control
pins cross the column on M6. Floorplan B's routability check found an area
over band 1's memory at 112%, and its tree came out 13 ps later at SS
without root buffers, which cannot make a tree earlier. Floorplan A was
taken.

Detailed route of floorplan A
-----------------------------

Floorplan A routed in 52 s with 1,257 violations left, all at the register
files' pin edges (x = 18.30 to 18.32 um): 420 end-of-line spacing, 420
metal spacing, 212 corner spacing and 204 end-of-line keep-out, all on M4,
and one cut spacing on V6. The sign-off's routing check on the same layout
found the same 1,256 on M4 and the one on V6. The router reported these
places as pins boxed in by supply wires.

The kit's 128x64 register file draws its M4 supply stripes from 0.048 um to
8.312 um of its 8.36 um width, every 0.384 um, and its signal pins are
0.024 um squares at the edge, every 0.144 um. Mirrored to face east, a
stripe ends 0.024 um from the pins beside it. The 64x64 keeps 0.072 um
there. The router reached each pin with a V4 via dropped onto it, whose M4
enclosure of +-0.052 um reaches back over the stripe's end. The router's
check of floorplan A's global route database, with no detailed wires,
found only opens, so the pins themselves are not at fault.

The fix is a routing blockage on M5 along each register file's pin edge,
from 0.15 um inside it to 0.1 um beyond it (``PIN_EDGE_BLOCKAGE`` of
``flow/floorplan.tcl``). The router then leaves each pin on M4 and turns
up beyond the blockage. A trial route of floorplan A's global route
database with the blockage ended with no violations, and run 2 routed with
it in the flow:

================================== ============ ============
figure, floorplan A                 run 1        run 2
================================== ============ ============
router violations                   1,257        0
wiring faults                       1            0
setup WNS, SS (flow)                +45.2 ps     +44.6 ps
hold WNS, FF (flow)                 +9.2 ps      +13.0 ps
================================== ============ ============

Run 2's clock arrival is taken up in ``runs/derivative-d-2-clock-arrival.rst``.
