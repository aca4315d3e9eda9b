Layout run 7: scan chains by clock-tree leaf
=============================================

Run 5 reached +5.6 ps of hold at the fast corner, the margin that the flow
repaired to, with 4,266 hold buffers. More than half of them sat on scan
paths. The chains were stitched by location after global placement, so a
chain changed clock-tree leaf at 4,205 of its 9,175 links. Before repair,
at the fast corner of the functional mode, the scan input of a flop fed from
the same leaf had at least +12.0 ps of hold slack (median +18.8), and one
fed from another leaf had a median of +9.7 ps and 273 misses. The clock
paths of two leaves part above the leaf buffers, and the 5% derate on that
part costs about 9 ps.

The clock tree stage now takes the chains apart once the tree is built and
stitches them again along a walk down the tree (the flops of a leaf nearest
first, then the nearest branch), cut into eight chains of 1,146 and 1,147
flops. The chains now change leaf 502 times. The repair margin was then
raised from 5 to 15 ps at the clock tree, global route and detailed route
stages, because the flow's extraction read up to 1 ps more hold slack than
sign-off's and the target is +10 ps. All runs start from the same placement.

===============================  ===========  ===========  ===========
figure                           run 5        leaf chains  leaf chains
===============================  ===========  ===========  ===========
hold repair margin               5 ps         5 ps         15 ps
leaf changes on the chains       4,205        502          502
hold buffers, clock tree stage   3,605        1,641        3,762
hold buffers, global route       661          659          850
hold buffers, detailed route     0            610          896
hold buffers in all              4,266        2,910        5,508
on scan inputs alone             2,145        127          1,788
on functional D inputs           1,308        2,055        2,293
cell area, taps included         9,320 um2    not kept     9,434 um2
flow setup WNS, func SS          +62.2 ps     +66.5 ps     +69.3 ps
flow hold WNS, FF, both modes    +5.9 ps      +9.6 ps      +15.0 ps
sign-off setup, func SS          +69.0 ps     not run      +76.8 ps
sign-off hold, FF, both modes    +5.6 ps      not run      +14.3 ps
sign-off hold, TT                +12.5 ps     not run      +23.6 ps
sign-off power                   78.2 mW      not run      78.6 mW
sign-off IR drop                 0.88%        not run      0.88%
===============================  ===========  ===========  ===========

Buffers are counted by the instance names of the repair in the final
netlist and sorted by the pins that they end at. The whole sign-off of the
last column ended ``SIGNOFF PASS nlc: 28 passed``, with the two hold goals
of +10 ps met.

At 15 ps the stitching by location took about 6,800 buffers at the clock
tree stage alone (run 2), against 3,762 now. Scan inputs still take 1,788
buffers of their own and share 722 with functional loads: a same-leaf link
starts at +12 to +19 ps, below the new margin. The functional buffers sit
mostly on the crossbar's link registers between bands (772), the input
port registers (689, whose budget gives the input no minimum delay), the
correction multipliers (242) and the engine sums (216). Setup stays
positive by +76.8 ps at sign-off, against the 30 ps of setup uncertainty
that the constraints already hold.

The global router's tightest area moved from the deskew column at (10.3,
100.3) um and 94% to (14.8, 106.0) um and 92%. The hold buffers were not
counted by region, and the run with the 5 ps margin and leaf chains was not
taken to sign-off.
