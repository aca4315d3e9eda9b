Grade 1g2 run 3: hold repaired to the target
=============================================

Run 2 repaired hold to 15 ps, the margin of release 1.0, and sign-off then
read +14.2 ps at the fast corner, 0.8 ps below the flow's own +15.0 ps. The
target is +10 ps, so the grade now repairs to 12 ps (``HOLD_MARGIN`` in
``flow/grades/1g2.mk``): the target, the 0.8 ps by which sign-off's
extraction read below the flow's, and 1.2 ps for the spread between runs.
The run started again from the floorplan, with the same placement as run
2, and went to GDS in 97 s on 8 threads (commit ``2d5f20a``). Sign-off's
slack, electrical and clock checks passed.

==================================  ===========  ===========
figure                              run 2        run 3
==================================  ===========  ===========
hold repair margin                  15 ps        12 ps
hold buffers in all                 6,132        3,946
on scan inputs alone                1,989        641
on functional data inputs alone     2,732        2,594
before logic that feeds data pins   538          567
on scan and logic together          769          40
on SRAM inputs                      98           104
on data pins and logic, or a port   6            0
cell area, final                    9,590 um2    9,428 um2
flow setup WNS, func SS             +29.9 ps     +29.7 ps
flow hold WNS, FF, both modes       +15.0 ps     +12.8 ps
sign-off setup, func SS             +37.7 ps     +37.7 ps
sign-off hold, SS / TT / FF         +33.3 /      +30.8 /
                                    +20.8 /      +19.7 /
                                    +14.2 ps     +12.3 ps
==================================  ===========  ===========

``scripts/hold_buffers.py`` counts the buffers whose instance names the
repair gave (``hold*``) in the final netlist. Each chain of them is
followed to the pins that it drives and counted once under the class of
those pins.

Why each class is needed
------------------------

Scan inputs alone take 641 buffers. Of these, 415 sit on links whose two
flops hang on different leaves of the tree, where the clock paths part
above the leaf buffers and the derates on the two parts cost about 9 ps on
release 1.0's tree. The chains change leaf 516 times. The other 226 sit on
links within one leaf. On release 1.0 such links started at +12 to +19 ps
before repair, so those nearest the 12 ps margin take a buffer. The slack
of the grade's links before repair was not measured.

Functional data inputs take 2,594 buffers and logic ahead of them 567. The
largest groups are the crossbar's link registers (959), which take data
from another band's registers across the die, and the input port registers
(651), whose inputs may change right at the mean clock arrival, since the
port budgets give them no minimum delay. The correction multipliers (536)
and the engine sums (241) follow, with the short paths from the group and
term registers into the first stage. These are paths of the design under
the constraints, and the hold uncertainty of 10 ps applies to all of them.

The SRAM inputs take 104 buffers, since every input needs about 50 ps of
hold at each corner with the 10% derate on the SRAMs' typical views.

Wires to the output pins
------------------------

Band 0's correction lies at the north edge, while the output pins are on
the south half. ``make survey GRADE=1g2 SURVEY_SLACK_PS=300`` on this layout
and the sign-off's SS parasitics found the paths from the corrections'
value registers to the output port registers at +155.4 ps or more, the
symbol outputs themselves at +138.4 ps or more, and the configuration and
scan outputs at +72.5 ps or more. The worst setup slack, +37.7 ps, lies
inside the correction multipliers, so these wires bind nothing at 833 ps
and the placement was left as in release 1.0.

Result
------

The hold target of +10 ps at FF is met in both modes with 2.3 ps to spare,
with 2,186 fewer buffers than run 2 and the same setup slack. This layout
is the one that the grade's sign-off runs on.
