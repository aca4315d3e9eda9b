Revision B run 4: gated marker registers and port register leaves
=================================================================

Run 4 adds the second part of the RTL patch, which gates 263 more idle
flops in the marker unit and the configuration unit (42,546 cells, 131
clock gates), and a step of the tree stage for the port registers: each
leaf buffer that drives a port register beyond its bound (``PORT_OFFSET``,
3.5 ps at SS and 7.0 ps at FF at the tree stage) tries seven sizes at both
thresholds and keeps the one that brings its port registers nearest the
mean. The root buffer search now keeps the tree without root buffers where
that comes nearest, since this netlist's tree came out 4.4 ps late at the
slow corner and on target at the fast one.

::

   cts: mean clock arrival 232.8 and 134.7 ps against 228.4 and 134.7 ps
   cts: root buffers none and none, mean clock arrival +4.4 and +0.0 ps from the targets
   cts: 17 of 49 port register leaves changed, port registers within 1.45 of their bounds

The layout went to GDS in about 6 minutes on 8 threads. The sign-off's
power, slack and clock checks (``--only power,clocks,slack``) passed.

================================== ============ ============ ============
figure, sign-off                    release 1.0  run 4        bound
================================== ============ ============ ============
mean arrival, SS                    217.3 ps     218.7 ps     +-3 ps
mean arrival, TT                    160.1 ps     160.0 ps     +-3 ps
mean arrival, FF                    128.1 ps     127.0 ps     +-3 ps
port register offset, SS            4.6 ps       7.4 ps       4.6 ps
port register offset, TT            6.8 ps       3.3 ps       6.8 ps
port register offset, FF            8.6 ps       4.6 ps       8.6 ps
setup WNS, func SS                  +76.8 ps     +69.9 ps     +25 ps
hold WNS, FF, both modes            +14.3 ps     +12.3 ps     +10 ps
power, TT                           78.64 mW     76.18 mW     76.5 mW
================================== ============ ============ ============

The means and the power now meet their bounds, but the slow corner's widest
port register, ``u_port_out.out_sym[87]``, clocks 7.4 ps before the mean,
2.8 ps beyond release 1.0's widest. The port registers drift about 3 ps
earlier at the slow corner from the tree stage to the routed layout. Two
further tries at the tree stage did not close it:

============================================== ============ ============
try, sign-off or flow's extraction, SS          mean         port offset
============================================== ============ ============
run 4, bound 3.5 ps (sign-off)                  218.7 ps     7.4 ps
bound 2.0 ps (sign-off)                         218.0 ps     7.7 ps
bound 2.0 ps, then registers that their leaf    219.3 ps     7.6 ps
cannot hold moved to another leaf within
15 um (flow)
============================================== ============ ============

The leaves near the west edge, where the port registers sit beside the
clock pin, all come early on this tree, so neither their sizes nor a move
to a neighbouring leaf gains more than a few tenths of a ps. The revision
keeps run 4's settings, and the slow corner's port register offset stays
open with its figure.

Power by class
--------------

========================================= ============ ============
class, TT, workload run                    release 1.0  run 4
========================================= ============ ============
SRAMs (estimate, unchanged)                44.97 mW     44.97 mW
flip-flops                                 15.70 mW     14.43 mW
of it internal power                       13.31 mW     12.00 mW
clock tree and clock gates                 4.75 mW      4.14 mW
of it leaf buffers                         3.54 mW      2.88 mW
hold buffers                               1.56 mW      1.07 mW
combinational logic                        11.65 mW     11.57 mW
spare cells                                0            0.001 mW
total                                      78.64 mW     76.18 mW
clock gates, count                         93           131
hold buffers, count                        5,508        4,014
SLVT cells                                 466          168
========================================= ============ ============

The gated groups fell from 1.06 mW to 0.04 mW in the configuration unit
and by about 0.25 mW in the marker unit. The classes come from
``scripts/power_classes.py`` on the sign-off's per-instance table.

The arrival check
-----------------

``make check-arrival REVISION=b`` measures both layouts on their hand-off
netlists and parasitics, one corner a session, and fails on the revision:

::

   SS       216.719   217.097   +0.378     322       320    +5.349    -8.126
   TT       159.378   158.590   -0.788     322       320    +6.373    -3.165
   FF       127.398   125.815   -1.583     322       320    +8.245    -4.402
   FAIL clock arrival SS: port register offset -8.126 ps at u_port_out.out_sym[87]$_SDFF_PP0_ (out_sym[87]), wider than the 5.349 ps of release 1.0

(columns: corner, mean of release 1.0 and of the revision, change, port
registers of each, widest offset of each). Against release 1.0's own
tables it passes, and with ``tests/cases/arrival_mean_moved.py``, which
moves the FF mean of a copy of those tables by 5 ps, it fails::

   FAIL clock arrival FF: mean 132.398 ps against 127.398 ps of release 1.0, +5.000 ps (at most 3.0 ps either way)

The revision's configuration has no planted fault for this check, since
the check already fails on the revision.
