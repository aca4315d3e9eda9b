Floorplan run: the units as placed and the deskew column
========================================================

The placement of commit ``6bd2bf2`` was rebuilt with ``make place
THREADS=3`` from the synthesized netlist and then taken through the clock
tree and global route stages with ``make grt THREADS=3``. Both logs repeat
the figures of the signed-off layout, and the placed DEF was byte-identical
to that of the main build folder when this run began::

   place: setup WNS 56.9 ps, TNS 0.0 ps at SS, 44759 cells, 1.8% SLVT
   grt: func_slow  setup WNS    58.9 TNS       0.0, hold WNS   19.0 TNS      0.0 ps

The routed layout of the main build folder was rebuilt by a later flow while
this run went on, so every figure below comes from this branch's own build
folder.

Units
-----

``make placement-units-picture`` drew ``doc/placement-units.png`` from the
placed DEF. Of the 44,764 cells and macros, 9,294 carry their unit in their
names (registers, clock gates and macros). The other 35,470 take the unit of
the registers that they feed, and none was left without one. The centre of
each unit is the area-weighted mean of its cells. The main units are listed.

===================================  =======  =========  ============
unit                                 cells    um2        centre (um)
===================================  =======  =========  ============
band 0 engine                        2,104    359.6      (84.6 158.6)
band 1 engine                        3,425    577.1      (68.5 142.1)
band 2 engine                        3,410    573.5      (78.2 58.5)
band 3 engine                        2,115    361.7      (62.7 36.4)
band 0 correction                    5,183    798.3      (51.9 180.7)
band 1 correction                    5,281    809.8      (57.1 117.3)
band 2 correction                    5,277    811.0      (29.6 45.7)
band 3 correction                    5,219    801.2      (60.2 15.1)
crossbar                             1,618    331.3      (68.5 91.7)
configuration and coefficient store  3,188    606.5      (58.7 85.4)
deskew and sideband                  4,713    889.4      (21.5 111.1)
===================================  =======  =========  ============

The slices keep the band order from north to south, but they pair off north
and south of the configuration logic at mid height, in the east half. The
corrections adjoin their slices toward the deskew column and the output
pins. The shadow bank is split by output and sits with the corrections
(its eight parts have mean heights of 170, 172, 130, 100, 58, 35, 21 and
21 um). The crossbar links between slices 1 and 2 span the middle. At
placement their worst paths have 743 ps (1 to 2) and 784 ps (2 to 1) of
setup slack, against 819 to 857 ps on the other links, from
``find_timing_paths`` to each link's registers on the placed database.

Band regions
------------

A guided placement was tried first, with one region per band over a quarter
of the core height holding the named cells of the band's engine, correction
and crossbar destination (1,409 to 1,666 cells each). With the four regions
covering the core, global placement stopped, because the placer keeps every
cell that is not a member out of a region and the rest of the design then
had no rows. With a region for band 0 alone, the rest of the design was
packed to 57.7% in place of 46.6%, and the band's unnamed logic was kept
outside its own region.

=====================  ============  =====================
placement              no regions    band 0 region alone
=====================  ============  =====================
setup WNS (ps)         +56.9         +55.6
HPWL, global (um)      206,641       228,126
HPWL, legalized (um)   222,019       251,157
cells                  44,759        44,867
=====================  ============  =====================

A region can hold only cells named by their unit, and three quarters of the
cells have no such name, so a guide would first need every cell given a unit
inside the flow. The placement without regions was kept, and the
specification now describes it and why it serves the data flow. The
placement and floorplan scripts are unchanged.

Deskew column
-------------

The global router's tightest area, at 94%, lies over the band 2 SRAM. The
macros obstruct M1 to M4, so M6 is the only horizontal layer over the
column, and the deskew grid's M6 straps every 2.7 um take about a quarter
of its tracks. The route guides, counted against the free tracks by
``scripts/route_usage.py`` on the global route stage's final database, put
the column's M6 at 47% on average against 14% in the rest of the die::

   usage: over the column            M6 mean  47.2%, tightest window  88.9% at (10.3 106.0) (12.5 108.3) um
   usage: rest of the die            M6 mean  14.3%, tightest window  68.6% at (47.9 20.5) (50.2 22.8) um
   usage: tightest window 88.9% on M6 over the column, (10.3 106.0) (12.5 108.3) um

Of the 527 nets that run on M6 over the column, 162 are SRAM read data, 126
write data and masks, 40 port nets and 73 nets with a scan input. In the
tightest area 14 of the 18 nets are read data of the band 2 SRAM. Its pins
face east, but 62 of its 64 read word registers are placed west of the
column (48 of 64 in band 1), so the read data run back over the macro.

The hold buffers to come were stood in for by raising the hold margin of the
repair in the clock tree and global route stages from 5 ps to 15 and 20 ps,
in scratch copies of the two scripts. The planned 4,000 buffers lie between
the counts that the two margins added. Each stage's final database was then routed once more with the
route stage's settings, for the guides and the routability check.

============================================  ===========  ===========  ===========
figure                                        5 ps (flow)  15 ps        20 ps
============================================  ===========  ===========  ===========
hold buffers, clock tree and global route     4,266        7,477        11,335
hold buffers beyond the flow's                none         3,211        7,069
hold buffers west of the column               1,173        1,525        1,829
cell density west of the column               58%          62%          64%
first routes, gcell edges over capacity       936          1,024        990
gcell edges over capacity at the end          0            0            0
tightest area, first global route             94%          94%          92%
tightest area, final database routed again    92%          92%          92%
routability check, tightest area              100%         97%          94%
M6 over the column, mean                      47.2%        47.0%        47.1%
M6 over the column, tightest window           88.9%        88.9%        88.9%
nets on M6 over the column                    527          524          526
wire of the first global route (um)           354,974      359,159      363,763
setup WNS, slow, after global route (ps)      +58.9        +57.5        +58.4
hold WNS, fast, after global route (ps)       +7.0         +15.0        +20.0
============================================  ===========  ===========  ===========

The routability check gives the share of what detailed routing fills with
ease, and in every case it found no part of the die above 100%. The router's
own lines are kept in the Floorplan units section of the log excerpts.

Conclusion
----------

The 94% needs no change before the hold buffers are added. Hold buffers are
cells, none can sit over the SRAMs, and each one splits a net that is
already there, so the traffic over the column stays as it is (527, 524 and
526 nets) while 3,211 and 7,069 buffers are added. The tightest area stays
at 92 to 94%, and the signed-off route of this layout had no violations at
94%. The buffers fill the channel west of the column from 58% to 64%, and
every case was legalized.

Should the column need relief, the cause to act on is the read data turning
back over the macros. Keeping the read word registers on the pin side of the
SRAMs would take most of the 162 read data nets off M6, and needs a change
to the placement that was not tried here. A wider channel adds no
horizontal track over the macros, where the traffic is, and spreading the
pins acts directly on the 40 port nets alone.

Not checked
-----------

* Detailed routing was not run with the 15 and 20 ps margins, so those
  cases have no router violation counts.
* The margins stand in for the planned buffers. Buffers put in by another
  change near the scan paths may be placed differently.
* ``scripts/route_usage.py`` leaves out the grid's via arrays and the cells'
  pin shapes. Its demand agrees with the router's within 2% on every layer,
  but its capacities exceed the router's by 5% (M3 to M5), 16% (M6, M7) and
  38% (M2), so its percentages read lower than the router's.
* OpenROAD's own global route of a copy of ``4_cts.def`` put 3.5% of M6 in
  use against the router's 18.3%, so its map was not used. Its heat map gave
  the same dump whatever layer was set.
* The picture's unit of an unnamed cell is the majority unit of the
  registers that it feeds, and a cell that feeds several units is drawn in
  one of them.
* The nets on M6 by kind, the hold buffers and cell density west of the
  column, the placement of the read word and shadow registers and the link
  slacks came from short queries of the DEFs, the guides and the placed
  database that are not kept in the project.
