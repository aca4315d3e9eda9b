Layout runs
===========

Each run starts from the placement that ``make place`` builds and goes as
far as the stage named. Slack is in ps at the slow corner for setup and the
fast corner for hold, on the flow's own timing of the last stage reached
(estimated wires up to global route, extracted wires after it). Area is
the cell area with taps and without fill. Times are wall times on 8
threads for the stages run.

=====================================  ==========  =====  ===  =========  ========  ===  ==========  ========
run                                    stage       WNS    TNS  hold WNS   overflow  DRC  area (um2)  time
=====================================  ==========  =====  ===  =========  ========  ===  ==========  ========
:doc:`placement-1`                     place       +56.9  0    n/a        0         n/a  n/a         11 s
:doc:`layout-1-sram-clocks`            tree        n/a    n/a  n/a        n/a       n/a  n/a         10 s
:doc:`layout-2-hold-margin`            cts         +50.7  0    +15.0      n/a       n/a  9,544       23 s
:doc:`layout-3-first-gds`              GDS         +80.4  0    +5.6       0         0    9,376       1.5 min
:doc:`layout-4-tree-load`              cts         +57.7  0    +5.2       n/a       n/a  not kept    25 s
:doc:`layout-5-signed-layout`          GDS         +62.2  0    +5.9       0         0    9,320       1.4 min
:doc:`layout-6-tool-procs`             GDS         +62.2  0    +5.9       0         0    9,320       1.2 min
:doc:`layout-7-leaf-chains`            GDS         +69.3  0    +15.0      0         0    9,434       1.6 min
:doc:`floorplan-units`                 grt         +58.9  0    +7.0       0         n/a  9,320       1.4 min
=====================================  ==========  =====  ===  =========  ========  ===  ==========  ========

The runs of the 1.2 GHz grade build into ``build/1g2`` with ``GRADE=1g2``
and time against 833 ps:

=========================================  ==========  =====  =======  =========  ========  ===  ==========  ========
run                                        stage       WNS    TNS      hold WNS   overflow  DRC  area (um2)  time
=========================================  ==========  =====  =======  =========  ========  ===  ==========  ========
:doc:`grade-1g2-1-released-layout`         sign-off    -90.2  -22,420  +14.3      n/a       n/a  9,434       2.1 min
:doc:`grade-1g2-2-synthesis`               GDS         +29.9  0        +15.0      0         0    9,590       1.4 min
:doc:`grade-1g2-3-hold-margin`             GDS         +29.7  0        +12.8      0         0    9,428       1.6 min
=========================================  ==========  =====  =======  =========  ========  ===  ==========  ========

Layout revision B builds into ``build/b`` with ``REVISION=b``. Its runs
judged the clock tree against release 1.0's arrival and the power against
the revision's goal of 76.5 mW, each on the sign-off's power check:

=========================================  ==========  =====  ===  =========  ========  ===  ==========  ========
run                                        stage       WNS    TNS  hold WNS   overflow  DRC  area (um2)  time
=========================================  ==========  =====  ===  =========  ========  ===  ==========  ========
:doc:`revision-b-1-gating`                 final       +45.9  0    +13.0      0         0    9,254       3 min
:doc:`revision-b-2-root-buffers`           final       +60.4  0    +13.0      0         0    not kept    6 min
:doc:`revision-b-3-routed-thresholds`      route       +46.1  0    +12.6      0         n/a  not kept    5 min
:doc:`revision-b-4-port-leaves`            GDS         +62.4  0    +12.9      0         0    9,260       6 min
=========================================  ==========  =====  ===  =========  ========  ===  ==========  ========

Slacks are the flow's own on extracted wires. Run 3 tuned the routed
layout of run 2's tree without root buffers and was not finished. The
times include the tree stage's searches.

Layout revision B1 builds into ``build/b1`` with ``REVISION=b1``. Its one
run made the change on revision B's final database and was judged by the
slack of the touched paths and of the flags' clock leaf before and after,
and by the sign-off's ``frozen`` check against revision B:

=========================================  ==========  =====  ===  =========  ========  ===  ==========  ========
run                                        stage       WNS    TNS  hold WNS   overflow  DRC  area (um2)  time
=========================================  ==========  =====  ===  =========  ========  ===  ==========  ========
:doc:`revision-b1-1-spares`                GDS         +62.4  0    +12.9      n/a       0    9,260       20 s
=========================================  ==========  =====  ===  =========  ========  ===  ==========  ========

Its overflow is not applicable, since only the 47 changed nets were routed,
by the detailed router with every other wire held.

Derivative C builds into ``build/c`` with ``REVISION=c``. Its run compared
four floorplans of the compact outline, each trial in a folder of its own,
by the router's congestion and routability figures and, for the two that
were finished, by the sign-off's clock and goal checks:

=========================================  ==========  =====  ===  =========  ========  ===  ==========  ========
run                                        stage       WNS    TNS  hold WNS   overflow  DRC  area (um2)  time
=========================================  ==========  =====  ===  =========  ========  ===  ==========  ========
:doc:`derivative-c-1-floorplan`, A         GDS         +45.2  0    +13.0      0         0    not kept    not kept
:doc:`derivative-c-1-floorplan`, B         grt         +44.5  0    +12.0      0         n/a  not kept    2.3 min
:doc:`derivative-c-1-floorplan`, C         grt         +47.9  0    +12.0      0         n/a  not kept    2.1 min
:doc:`derivative-c-1-floorplan`, D         GDS         +59.0  0    +13.0      0         0    9,270       2.6 min
=========================================  ==========  =====  ===  =========  ========  ===  ==========  ========

Floorplan D is the layout of derivative C. Its time is from floorplan to
final database on 4 threads, and B and C ran on 4 threads to global route.
Floorplan A's sign-off failed
the clock slew limit and the port skew goal, and floorplans B and C were
stopped at global route.

Derivative D builds into ``build/d`` with ``REVISION=d``. Its runs judged
the floorplan by the router's congestion figures, and the clock tree, the
spares and the timing views by the arrival, spare and view checks against
release 1.0's bounds:

===============================================  ==========  =====  ===  =========  ========  =====  ==========  ========
run                                              stage       WNS    TNS  hold WNS   overflow  DRC    area (um2)  time
===============================================  ==========  =====  ===  =========  ========  =====  ==========  ========
:doc:`derivative-d-1-floorplan`, A               GDS         +45.2  0    +9.2       0         1,257  9,691       not kept
:doc:`derivative-d-1-floorplan`, B               grt         +42.6  0    +12.0      0         n/a    not kept    not kept
:doc:`derivative-d-2-clock-arrival`, run 2       GDS         +44.6  0    +13.0      0         0      9,751       not kept
:doc:`derivative-d-2-clock-arrival`, run 3       cts         n/a    n/a  n/a        n/a       n/a    not kept    not kept
:doc:`derivative-d-2-clock-arrival`, run 4       GDS         +53.6  0    +13.0      0         0      9,782       not kept
:doc:`derivative-d-2-clock-arrival`, run 5       GDS         +53.8  0    +13.0      0         0      9,782       not kept
:doc:`derivative-d-2-clock-arrival`, run 6       GDS         +54.3  0    +12.7      0         0      9,812       not kept
:doc:`derivative-d-2-clock-arrival`, run 7       GDS         +53.0  0    +12.9      0         0      9,784       not kept
:doc:`derivative-d-3-input-registers`, run 8     GDS         +50.3  0    +13.0      0         0      9,787       not kept
:doc:`derivative-d-3-input-registers`, run 9     GDS         +50.6  0    +13.0      0         0      9,750       not kept
:doc:`derivative-d-3-input-registers`, run 10    GDS         +50.6  0    +12.9      0         0      9,752       not kept
:doc:`derivative-d-3-input-registers`, run 11    GDS         +50.6  0    +12.9      0         0      9,752       not kept
:doc:`derivative-d-3-input-registers`, run 12    GDS         +50.9  0    +13.0      0         0      9,752       not kept
:doc:`derivative-d-3-input-registers`, run 13    GDS         +50.9  0    +13.0      0         0      9,752       not kept
===============================================  ==========  =====  ===  =========  ========  =====  ==========  ========

Floorplan A is run 1. Run 1's A and B ran on 4 threads each side by side,
the later runs on 8 threads beside other work, so their times are not
comparable and were not kept. Run 3 was stopped after the tree stage, since
its tree was run 2's. Run 13 is run 12 with two threshold swaps on the
routed database and is the layout of derivative D.

Grade run 1 is the layout of release 1.0 timed by the sign-off against the
grade's clock, so its slacks are sign-off figures and its time is that of
the sign-off's slack check.

Run 1 compared ways of hanging the SRAM clock pins before timing repair,
so it has no slack of its own. Run 4 was stopped at the clock tree stage
because port registers lay 43 ps from the mean clock arrival. The
floorplan-units run rebuilt the layout of run 5 up to global route on 3
threads.

Sign-off and hand-off runs
--------------------------

=====================================  ====================================================
run                                    result
=====================================  ====================================================
:doc:`synthesis-groups`                cell counts at ``GROUPS`` = 1, 2 and 3
:doc:`signoff-1`                       first whole sign-off of the routed layout
:doc:`signoff-2`                       ``SIGNOFF PASS`` on the layout of run 7
:doc:`views-1`                         timing views within 8 ps of flat timing
:doc:`release-1.0`                     release 1.0, ``SIGNOFF PASS`` with the release bars
:doc:`release-1.1`                     release 1.1, both grades ``SIGNOFF PASS`` with the release bars
:doc:`release-1.2`                     release 1.2, release 1.0, the grade and revision B ``SIGNOFF PASS``, the SHA-256 of every final layout
:doc:`release-1.3`                     release 1.3, release 1.0, the grade, revisions B and B1 ``SIGNOFF PASS``, the SHA-256 of every final layout
:doc:`release-1.4`                     release 1.4, the four released layouts byte for byte and derivative C, all ``SIGNOFF PASS``, the SHA-256 of every final layout
:doc:`derivative-d-4-signed-layout`     derivative D's sign-off, its power and drop at SS and its worst setup paths by unit and kind
:doc:`release-1.5`                     release 1.5, the five released layouts byte for byte, derivative D ``SIGNOFF PASS`` after a fix to its sign-off target, the SHA-256 of every final layout
=====================================  ====================================================
