Revision B run 1: gated idle registers, spares and hold repair to 12 ps
=======================================================================

The first layout of revision B took every fix that release 1.0's power
table justified at the time, with release 1.0's tree settings. The RTL
patch gated the configuration unit's idle registers and the sideband
entries (858 flops behind 25 gates). Synthesis gave 42,812 cells against
43,846. The floorplan kept release 1.0's die width, 51 spare modules (714
cells) went in after placement, hold was repaired to 12 ps, and the
recovery stage gave setup slack beyond 30 ps back for area. The layout went
to the final database in about 3 minutes on 8 threads, and the sign-off's
power check read it in 281 s (``--only power``).

========================================= ============ ============
class, TT, workload run                    release 1.0  run 1
========================================= ============ ============
SRAMs (estimate, unchanged)                44.97 mW     44.96 mW
flip-flops                                 15.70 mW     14.71 mW
of it internal power                       13.31 mW     12.25 mW
clock tree and clock gates                 4.75 mW      4.38 mW
hold buffers                               1.56 mW      1.12 mW
combinational logic                        11.65 mW     11.50 mW
spare cells                                0            0.001 mW
total                                      78.64 mW     76.68 mW
hold buffers, count                        5,508        4,036
clock tree and gates, count                771          589
========================================= ============ ============

The gated groups fell from 1.06 mW to 0.04 mW, and the leaf buffers behind
their gates went with them. The power was 0.18 mW above the goal of
76.5 mW. The recovery stage resized 960 cells (741 down) for 0.2% of area
and moved little power, since most logic is already at the smallest size
the flow allows.

The tree failed the arrival bound by far:

::

   final: func_slow  mean clock arrival 249.4 ps, 322 port registers within -7.7 ps
   final: func_fast  mean clock arrival 142.5 ps, 322 port registers within +7.3 ps

against 216.7 and 127.4 ps for release 1.0's final layout on the same
extraction. At the tree stage the gated netlist's tree was 271.1 ps at the
slow corner against 232.4 ps for release 1.0. Tree-only builds of the
revision's placement with release 1.0's 25 ps skew bound came out between
240 and 296 ps whatever the slew aim, cluster size or diameter, and none
came as early as release 1.0's. With a bound of 28 ps or more the tree
builder keeps the skew that it reserves for routing instead of balancing it
away, and the same placement gave 216.1 and 129.5 ps at 2.85 mW of clock
power at SS against 3.05 mW, with port registers between -7.7 and +5.9 ps
of the mean. Run 2 takes that bound.
