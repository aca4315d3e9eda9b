Revision B run 2: wider skew bound and root buffers
===================================================

Run 1's tree was 33 ps late at the slow corner. Run 2 bounds the tree's
skew to 30 ps, which makes it early (210.5 and 127.6 ps at the tree stage
against release 1.0's 232.4 and 135.8 ps), and puts two buffers between
the clock port and the tree. A new block of ``flow/cts.tcl``, set by
``CLOCK_ARRIVAL``, tries the 64 pairs of eight buffer sizes and keeps the
pair whose worse corner lies nearest its target. Its targets were release
1.0's means at the tree stage. It chose a BUFx6f pair, 3.1 ps early at the
slow corner and 4.4 ps late at the fast one.

================================== ============ ============ ============
figure, flow's extraction, final    release 1.0  run 1        run 2
================================== ============ ============ ============
mean arrival, SS                    216.7 ps     249.4 ps     217.6 ps
mean arrival, FF                    127.4 ps     142.5 ps     132.9 ps
port registers, SS                  +5.3 ps      -7.7 ps      -10.4 ps
port registers, FF                  +8.2 ps      +7.3 ps      -6.3 ps
setup WNS, SS                       +69.3 ps     +45.9 ps     +60.4 ps
hold WNS, FF                        +15.0 ps     +13.0 ps     +13.0 ps
power, TT (sign-off)                78.64 mW     76.68 mW     76.92 mW
================================== ============ ============ ============

The slow mean landed, but the fast one stayed 5.5 ps late: this tree's
ratio of slow to fast delay is lower than release 1.0's, and a buffer at
the root moves both corners in about the same ratio as the tree, so no
pair of sizes sets both. The port registers, which sit near the clock pin
on the west edge, came 10.4 ps early at SS, because the wider bound no
longer balances them. The flops' internal power rose by 0.17 mW against
run 1 and the hold buffers by 0.07 mW, so the wider bound cost 0.24 mW.

From the tree stage to the routed layout this tree's means moved by -11.7
and -7.3 ps, against -15.7 and -8.4 ps for release 1.0's. Later runs aim
the tree stage at release 1.0's final means plus this shift.
