Revision B run 3: thresholds of the routed tree
===============================================

SLVT and LVT buffers share a footprint, so a routed tree can change
threshold without new placement or routing. On run 2's routed layout, all
clock buffers at LVT moved the means by +17.1 ps at SS and +5.4 ps at FF, a
ratio of about three where root buffers give about 1.6. That is the lever
that run 2 lacked, so run 3 built the tree of run 2 without root buffers
and tuned the routed tree by threshold alone, in a stage of its own after
detailed routing (the changes found on extracted wires in one session and
applied to the routed database in another, since the extraction drops the
router's patches). It tried whole levels of the tree at LVT or SLVT and
then the leaf buffers of port registers, and kept a change only where the
worst of the four figures against its bound fell and hold at FF stayed
above 11 ps.

============================= ============ =========== ============ ============
figure, flow's extraction      release 1.0  routed      every level   tuned
                                            tree        tried         leaves
============================= ============ =========== ============ ============
mean arrival, SS               216.7 ps     194.0 ps    206.3 ps     206.3 ps
mean arrival, FF               127.4 ps     117.8 ps    121.5 ps     121.5 ps
port registers, SS             +5.3 ps      -10.2 ps    -14.4 ps     -12.2 ps
port registers, FF             +8.2 ps      -6.5 ps     -8.2 ps      -8.1 ps
============================= ============ =========== ============ ============

Only the first two levels could go to LVT. Every deeper level, and the
whole tree, moved the port registers, which hang near the root on shallow
branches, further from the mean than the means came nearer their targets:
the whole tree at LVT put them 21.8 ps late. A first version that changed
single buffers on the port registers' paths without the hold guard lost
hold at FF (+8.2 ps). The stage was dropped, and the thresholds stay as
the tree stage and the repairs leave them.
