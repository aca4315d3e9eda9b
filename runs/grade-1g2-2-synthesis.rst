Grade 1g2 run 2: synthesis at the grade's clock
================================================

The RTL was synthesized against the grade's functional SDC, with every
synthesis and layout setting of release 1.0, and taken to GDS and to the
sign-off's slack, electrical and clock checks (commit ``3fd798d``, the
layout in 84 s on 8 threads, the checks in about 4 minutes).

Synthesis took SLVT cells where the paths are tight and built shorter
carry paths. The worst path after routing runs from a product to the
rounded correction value. It holds seven full-adder cells among 22 cells,
12 of them SLVT, with majority, NOR and AND-OR cells between the adders
where the worst path of 1.0 has an unbroken ripple of 13 full adders.

The first floorplan of this netlist came out at 99.63 x 199.26 um, since
the floorplan sizes the die from the cell area at 46% utilization and the
grade's cells are 118 um2 larger. That run was stopped after global route.
``flow/grades/1g2.mk`` now sets the die width of release 1.0, so the grade
starts at 46.7% in the frozen outline, and the floorplan check holds a
grade to that outline in place of the 46% start.

=================================  ===============  ===============
figure                             release 1.0      grade, run 2
=================================  ===============  ===============
clock                              1000 ps          833 ps
synthesized cells, SRAMs aside     43,841           45,051
SLVT share, synthesis              3.3%             10.4%
SLVT share, placement              1.8%             11.9%
flow setup WNS at placement        +56.9 ps         +23.4 ps
flow setup WNS after the tree      +58.6 ps         +29.7 ps
flow setup WNS, final              +69.3 ps         +29.9 ps
global route overflow              0                0
cell area, final                   9,434 um2        9,590 um2
hold buffers                       5,508            6,132
sign-off setup, func SS            +76.8 ps         +37.7 ps
sign-off hold, SS / TT / FF        +38.2 / +23.6 /  +33.3 / +20.8 /
                                   +14.3 ps         +14.2 ps
=================================  ===============  ===============

The 1.0 figures are those of its release run and of its own synthesis
summary. Every sign-off slack check passed, in both modes at the three
corners, and so did the electrical check. Setup met with 37.7 ps to spare,
so no Vt, sizing, placement or clock tree change was needed for setup, and
no useful skew was applied. What remained was the hold repair, which still
worked to the 15 ps margin of 1.0.
