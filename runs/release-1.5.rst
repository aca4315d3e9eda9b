Release 1.5
===========

Release 1.5 is commit ``73ef485``. It keeps release 1.0, the 1.2 GHz
grade, layout revisions B and B1 and derivative C as released and adds
derivative D, the 1.0 GHz block with skews of 0 to 128 slots in release
1.0's outline, pins and supply straps.

A fresh clone of commit ``69b1957``, with an empty build folder, ran::

   make signoff SIGNOFF_FLAGS=--release THREADS=8
   make signoff GRADE=1g2 SIGNOFF_FLAGS=--release THREADS=8
   make signoff REVISION=b SIGNOFF_FLAGS=--release THREADS=8
   make signoff REVISION=b1 SIGNOFF_FLAGS=--release THREADS=8
   make signoff REVISION=c SIGNOFF_FLAGS=--release THREADS=8
   make signoff REVISION=d SIGNOFF_FLAGS=--release THREADS=8

one after the other. Each rebuilt synthesis, the layout, the hand-off views
and the feed points, ran the whole sign-off with the release bars, its own
checks, the proof of the final netlist and the comparison of the timing
views with the sign-off's flat timing, with the extra steps of each layout
as in release 1.4. D's target first built release 1.0's hand-off, which was
then up to date, for the clock arrival it is held to. The first five
signed off. D's sign-off failed in its faults group alone: the planted
fault ``arrival_mean_moved`` reads the arrival tables of D and of release
1.0, which ``make checks`` writes only after the sign-off, so its clean run
found no table for D. Commit ``73ef485`` makes D's sign-off target write
both tables first, and changes nothing else but documents: it touches
``flow/revisions/d_rules.mk`` alone, which only ``REVISION=d`` reads. A
fresh clone of ``73ef485`` with an empty build folder then ran ``make
signoff REVISION=d SIGNOFF_FLAGS=--release THREADS=8`` alone, which built
release 1.0's layout and hand-off before D's. The five earlier layouts
were not run again at ``73ef485``; their make files and inputs are those
of ``69b1957``.

Two earlier attempts were stopped. At commit ``fcbc109`` release 1.0
signed off, and the grade's check of its files against release 1.0's
failed, since release 1.0's SDC named the register files by a pattern and
the grade's SDC still by name (fixed in ``e59053f``). The run at
``e59053f`` was stopped during release 1.0's layout, when D's placement
check in CI was found to fail on the two spare modules that D places after
the tree (fixed in ``69b1957``, at which CI passed).

================================ ============= ============= ============= ============= ============= ============= =============
figure                            release 1.0   1.2 GHz       revision B    revision B1   derivative C  derivative D  derivative D
                                                                                                        at 69b1957    at 73ef485
================================ ============= ============= ============= ============= ============= ============= =============
wall time                         1,125 s       1,296 s       1,629 s       2,331 s       1,241 s       1,586 s       1,482 s
exit                              0             0             2             2             0             2             0
sign-off verdict                  ``SIGNOFF     ``SIGNOFF     ``SIGNOFF     ``SIGNOFF     ``SIGNOFF     ``SIGNOFF     ``SIGNOFF
                                  PASS nlc:     PASS          PASS          PASS          PASS          FAIL nlc_d``  PASS
                                  31 passed``   nlc_1g2: 31   nlc_b: 32     nlc_b1: 32    nlc_c: 31     (faults)      nlc_d: 31
                                                passed``      passed``      passed``      passed``                    passed``
faults caught                     13 of 13      14 of 14      20 of 20      27 of 27      19 of 19      18 of 19,     19 of 19
                                                                                                        one error
own checks failed                 0 of 7        0 of 7        1 of 9        1 of 10       0 of 8        0 of 10       0 of 10
final netlist proved              yes           yes           yes           yes, in two   yes           yes           yes
                                                                            steps
views against flat sign-off       pass          pass          pass          pass          pass          pass          pass
unit proofs                       not run       not run       4 of 4 pass   config proof  not run       not run       not run
                                                                            passes
peak memory in use, machine       23.2 GiB      21.7 GiB      20.0 GiB      20.9 GiB      18.6 GiB      24.2 GiB      21.3 GiB
largest process                   7.70 GiB      7.98 GiB      8.13 GiB      8.79 GiB      7.49 GiB      8.17 GiB      8.22 GiB
================================ ============= ============= ============= ============= ============= ============= =============

The memory figures are the highest ``used`` that ``free -m`` showed,
sampled every 5 s over each run, and the largest resident set of one
process that ``/usr/bin/time -v`` reported, both in GiB. Only file reads
and edits ran beside the release run. D's run at ``73ef485`` includes the
synthesis, layout and hand-off of release 1.0, which its fresh clone did
not have yet.

Revision B's and B1's ``make signoff`` exit with an error because the clock
arrival check fails at the slow corner's port register offset, which
``signoff/pending`` lists for both, as in release 1.4; everything else
passed. D's run at ``69b1957`` exits with an error for the faults group
above; its own checks, the proof and the view comparison passed. Each
sign-off ran the record check against the figures recorded with
``--record`` in ``runs/signoff.csv``, and each passed it.

Final layouts
-------------

=================================== ==================================================================
file                                SHA-256
=================================== ==================================================================
``build/layout/6_final.def``        ``b282313038e293251ef045bf81b41e91e384aa0b3a8181a769e513db26cbadb4``
``build/layout/6_final.gds``        ``cad937c8c42a80a7ac2e58f9cd5c656046b214e3f2d4b26763a4b7e2c9c427c3``
``build/1g2/layout/6_final.def``    ``a9c90108a9f8d491219bc42253de6b2cf4bf396f87c84faccce8dc41e5c28aba``
``build/1g2/layout/6_final.gds``    ``48cd1e77ebec72ddf3ee38266dcbf9a362c970e0d826f6c4728ea4b926c6695b``
``build/b/layout/6_final.def``      ``af1a2888454a39b02bee81feca59e4cbede0cd8284d7f68cfb19c27c5a8560c0``
``build/b/layout/6_final.gds``      ``b347c47c18fed453090f27e39c658feb3146321b0e4e8a3743854d9c15296c64``
``build/b1/layout/6_final.def``     ``e4d68d78225ae52098e9095603d17a461c9f7a033173cdfbb933f4ac831f89d9``
``build/b1/layout/6_final.gds``     ``7456eef8b5c086e2110813350ded6e8e7cb8a81f922e6b0d2861839768716861``
``build/c/layout/6_final.def``      ``105121e095c29b4d7d7428e85312979289458618e53f5ab0ec148f9683653953``
``build/c/layout/6_final.gds``      ``84590094604900f7314b0b81a8505af0f5eb1dfbae6e0f148270ea7021538e60``
``build/d/layout/6_final.def``      ``1a38c166aba0a4afcbd3198288fd23fe190f9aa375226fce9dbb244077f9b8e7``
``build/d/layout/6_final.gds``      ``487f6ed1ab47dcb85a77d68edf8b0565f9966dcaf023935193f483b3a853aff3``
=================================== ==================================================================

The first ten are those of the release 1.4 run byte for byte, so the
settings that the shared scripts gained for D left the five released
layouts unchanged. D's DEF and GDS were the same in both release runs of
D, in the fresh clone of ``73ef485`` and in the clean build of ``fcbc109``
whose power and drop run at SS and path survey are recorded in
``runs/derivative-d-4-signed-layout.rst``. The fresh clone of ``73ef485``
also rebuilt release 1.0's DEF and GDS with the hashes above.

Run of all six at c4f2fd4
-------------------------

A fresh clone of commit ``c4f2fd4``, whose files differ from ``73ef485``'s
in documents only, with an empty build folder, then ran the six ``make
signoff`` commands above one after the other on 8 threads, with nothing
else running but file reads:

================ ========== ===== ==================================================== ========= ============ ==========
layout           wall time  exit  sign-off verdict                                     faults    checks fail  peak, GiB
================ ========== ===== ==================================================== ========= ============ ==========
release 1.0      1,319 s    0     ``SIGNOFF PASS nlc: 31 passed``                      13 of 13  0 of 7       21.7
1.2 GHz grade    1,250 s    0     ``SIGNOFF PASS nlc_1g2: 31 passed``                  14 of 14  0 of 7       21.6
revision B       1,828 s    2     ``SIGNOFF PASS nlc_b: 32 passed``                    20 of 20  1 of 9       20.0
revision B1      2,675 s    2     ``SIGNOFF PASS nlc_b1: 32 passed``                   27 of 27  1 of 10      20.8
derivative C     1,406 s    0     ``SIGNOFF PASS nlc_c: 31 passed``                    19 of 19  0 of 8       19.0
derivative D     1,242 s    0     ``SIGNOFF PASS nlc_d: 31 passed``                    19 of 19  0 of 10      21.6
================ ========== ===== ==================================================== ========= ============ ==========

Revision B's and B1's runs exit with an error for the clock arrival check
that ``signoff/pending`` lists, as above. Every own check of release 1.0,
the grade, C and D passed, each final netlist was proved and every view
comparison passed. All twelve final DEF and GDS files have the SHA-256 of
the table of final layouts above, D's included.

Sign-off of release 1.0
-----------------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 42 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    6 of 6 items passed, 49 s
   PASS  design       14 of 14 items passed, 61 s
   PASS  grid         7 of 7 items passed, 68 s
   PASS  bench        13 of 13 items passed, 77 s
   PASS  macros       11 of 11 items passed, 103 s
   PASS  crossings    2 of 2 items passed, 110 s
   PASS  coverage     3 of 3 items passed, 146 s
   PASS  equiv        6 of 6 items passed, 147 s
   PASS  parasitics   3 of 3 items passed, 162 s
   PASS  electrical   13 of 13 items passed, 162 s
   PASS  corners      11 of 11 items passed, 166 s
   PASS  slack        36 of 36 items passed, 167 s
   PASS  lvs          7 of 7 items passed, 245 s
   PASS  mutants      2 of 2 items passed, 321 s
   PASS  routing      6 of 6 items passed, 338 s
   PASS  exceptions   3 of 3 items passed, 353 s
   PASS  clocks       10 of 10 items passed, 353 s
   PASS  constrained  19 of 19 items passed, 353 s
   PASS  sdc          20 of 20 items passed, 354 s
   PASS  gatesim      20 of 20 items passed, 387 s
   PASS  drc          3 of 3 items passed, 419 s
   PASS  power        3 of 3 items passed, 446 s
   PASS  rtl          7 of 7 items passed, 470 s
   PASS  ir           2 of 2 items passed, 617 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       13 of 13 items passed, 182 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS nlc: 31 passed; not applicable: frozen, antenna, levels

Own checks and the steps after the sign-off::

   PASS feed points: signoff/nlc.toml holds the feed points of build/layout/6_final_sources.toml
   PASS scan shift: 9175 flops on 8 chains of 1146 to 1147, each scan_out matched after its length over 2358 cycles
   PASS reset x rtl: control outputs known at all 129 edges after a 2-cycle reset
   PASS reset x synthesis: control outputs known at all 129 edges after a 2-cycle reset
   PASS slvt share: 0.91% (466 of 50929 standard cells, limit 35%; left out 5 BLOCK, 3407 CORE_WELLTAP, 308358 CORE_SPACER)
   floorplan and scan of the final layout: 38 passed, 0 failed
   PASS lef: macro nlc of 98.820 x 197.640 um (1830 asap7sc7p5t sites by 732 rows), 317 signal pins and their order, 11 VDD and 11 VSS straps on M7, OBS over the die on M1 to M7, nothing on V7 M8 V8 M9 V9 Pad in the LEF or in 59014 nets and 2 special nets
   PASS views handoff: no boundary slack reads more than 8.0 ps better through the view at SS, TT, FF
   checks: 0 of 7 failed
   PASS equivalence: build/equiv-final/nlc_logic.v proved equal to the RTL
   PASS views signoff: no boundary slack reads more than 8.0 ps better through the view at SS, TT, FF

Sign-off of the 1.2 GHz grade
-----------------------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    6 of 6 items passed, 51 s
   PASS  placement    4 of 4 items passed, 55 s
   PASS  design       14 of 14 items passed, 59 s
   PASS  bench        13 of 13 items passed, 79 s
   PASS  grid         7 of 7 items passed, 80 s
   PASS  macros       11 of 11 items passed, 108 s
   PASS  crossings    2 of 2 items passed, 112 s
   PASS  coverage     3 of 3 items passed, 139 s
   PASS  equiv        6 of 6 items passed, 144 s
   PASS  parasitics   3 of 3 items passed, 176 s
   PASS  electrical   13 of 13 items passed, 177 s
   PASS  slack        36 of 36 items passed, 183 s
   PASS  corners      11 of 11 items passed, 184 s
   PASS  lvs          7 of 7 items passed, 277 s
   PASS  routing      6 of 6 items passed, 358 s
   PASS  gatesim      20 of 20 items passed, 427 s
   PASS  exceptions   3 of 3 items passed, 436 s
   PASS  constrained  19 of 19 items passed, 436 s
   PASS  clocks       10 of 10 items passed, 436 s
   PASS  sdc          20 of 20 items passed, 437 s
   PASS  mutants      2 of 2 items passed, 466 s
   PASS  drc          3 of 3 items passed, 489 s
   PASS  power        3 of 3 items passed, 556 s
   PASS  rtl          7 of 7 items passed, 589 s
   PASS  ir           2 of 2 items passed, 737 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       14 of 14 items passed, 204 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS nlc_1g2: 31 passed; not applicable: frozen, antenna, levels

Own checks and the steps after the sign-off::

   PASS feed points: signoff/nlc_1g2.toml holds the feed points of build/1g2/layout/6_final_sources.toml
   PASS grade files: constraints/nlc_1g2_func.sdc and design_1g2.json differ from release 1.0's only in the clock of 833 ps, and the 317 pins stand as in release 1.0
   PASS scan shift: 9175 flops on 8 chains of 1146 to 1147, each scan_out matched after its length over 2358 cycles
   PASS reset x rtl: control outputs known at all 129 edges after a 2-cycle reset
   PASS reset x synthesis: control outputs known at all 129 edges after a 2-cycle reset
   PASS slvt share: 10.44% (5277 of 50559 standard cells, limit 35%; left out 5 BLOCK, 3407 CORE_WELLTAP, 307959 CORE_SPACER)
   floorplan and scan of the final layout: 38 passed, 0 failed
   PASS lef: macro nlc of 98.820 x 197.640 um (1830 asap7sc7p5t sites by 732 rows), 317 signal pins and their order, 11 VDD and 11 VSS straps on M7, OBS over the die on M1 to M7, nothing on V7 M8 V8 M9 V9 Pad in the LEF or in 58449 nets and 2 special nets
   PASS views handoff: no boundary slack reads more than 8.0 ps better through the view at SS, TT, FF
   checks: 0 of 7 failed
   PASS equivalence: build/1g2/equiv-final/nlc_logic.v proved equal to the RTL
   PASS views signoff: no boundary slack reads more than 8.0 ps better through the view at SS, TT, FF

Sign-off of revision B
----------------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    6 of 6 items passed, 63 s
   PASS  placement    4 of 4 items passed, 64 s
   PASS  grid         7 of 7 items passed, 85 s
   PASS  bench        13 of 13 items passed, 114 s
   PASS  crossings    2 of 2 items passed, 124 s
   PASS  macros       11 of 11 items passed, 140 s
   PASS  design       14 of 14 items passed, 141 s
   PASS  parasitics   3 of 3 items passed, 181 s
   PASS  electrical   13 of 13 items passed, 182 s
   PASS  slack        36 of 36 items passed, 191 s
   PASS  corners      11 of 11 items passed, 193 s
   PASS  equiv        6 of 6 items passed, 194 s
   PASS  mutants      2 of 2 items passed, 220 s
   PASS  frozen       3 of 3 items passed, 226 s
   PASS  coverage     3 of 3 items passed, 236 s
   PASS  lvs          7 of 7 items passed, 310 s
   PASS  exceptions   3 of 3 items passed, 404 s
   PASS  constrained  19 of 19 items passed, 405 s
   PASS  clocks       10 of 10 items passed, 405 s
   PASS  sdc          20 of 20 items passed, 406 s
   PASS  routing      6 of 6 items passed, 462 s
   PASS  gatesim      20 of 20 items passed, 489 s
   PASS  rtl          7 of 7 items passed, 503 s
   PASS  drc          3 of 3 items passed, 528 s
   PASS  power        3 of 3 items passed, 556 s
   PASS  ir           2 of 2 items passed, 771 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        15 of 15 items passed, 0 s
   PASS  faults       20 of 20 items passed, 216 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS nlc_b: 32 passed; not applicable: antenna, levels

Own checks and the steps after the sign-off::

   PASS feed points: signoff/nlc_b.toml holds the feed points of build/b/layout/6_final_sources.toml
   PASS scan shift: 9175 flops on 8 chains of 1146 to 1147, each scan_out matched after its length over 2358 cycles
   PASS reset x rtl: control outputs known at all 129 edges after a 2-cycle reset
   PASS reset x synthesis: control outputs known at all 129 edges after a 2-cycle reset
   PASS slvt share: 0.35% (168 of 48591 standard cells, limit 35%; left out 5 BLOCK, 3407 CORE_WELLTAP, 313891 CORE_SPACER)
   floorplan and scan of the final layout: 39 passed, 0 failed
   PASS lef: macro nlc of 98.820 x 197.640 um (1830 asap7sc7p5t sites by 732 rows), 317 signal pins and their order, 11 VDD and 11 VSS straps on M7, OBS over the die on M1 to M7, nothing on V7 M8 V8 M9 V9 Pad in the LEF or in 56025 nets and 2 special nets
   PASS views handoff: no boundary slack reads more than 8.0 ps better through the view at SS, TT, FF
   PASS spares: 714 cells in 51 modules, 102 of them flops, placed as listed in views/b/spares.txt, each input on its own tie cell, each output open, no spare on a clock net
   FAIL clock arrival SS: port register offset -8.126 ps at u_port_out.out_sym[87]$_SDFF_PP0_ (out_sym[87]), wider than the 5.349 ps of release 1.0
   checks: 1 of 9 failed
   PASS equivalence: build/b/equiv-final/nlc_logic.v proved equal to the RTL
   PASS views signoff: no boundary slack reads more than 8.0 ps better through the view at SS, TT, FF
   PASS gating proof: every other file of the copy is release 1.0's
   PASS gating proof nlc_config: every output equals release 1.0's with scan_en low, proved by k-induction from reset
   PASS gating proof nlc_marker: every output equals release 1.0's with scan_en low, proved by k-induction from reset
   PASS gating proof nlc_sideband: every output equals release 1.0's with scan_en low, proved by k-induction from reset
   PASS gating proof nlc: the top connects every unit as release 1.0 does, and scan_en to the marker and configuration units

Sign-off of revision B1
-----------------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    6 of 6 items passed, 66 s
   PASS  placement    4 of 4 items passed, 70 s
   PASS  grid         7 of 7 items passed, 104 s
   PASS  bench        15 of 15 items passed, 123 s
   PASS  crossings    2 of 2 items passed, 130 s
   PASS  macros       11 of 11 items passed, 166 s
   PASS  design       14 of 14 items passed, 182 s
   PASS  parasitics   3 of 3 items passed, 200 s
   PASS  electrical   13 of 13 items passed, 201 s
   PASS  slack        36 of 36 items passed, 210 s
   PASS  corners      11 of 11 items passed, 212 s
   PASS  equiv        6 of 6 items passed, 232 s
   PASS  mutants      2 of 2 items passed, 250 s
   PASS  frozen       4 of 4 items passed, 256 s
   PASS  coverage     3 of 3 items passed, 269 s
   PASS  lvs          7 of 7 items passed, 351 s
   PASS  exceptions   3 of 3 items passed, 421 s
   PASS  constrained  19 of 19 items passed, 422 s
   PASS  clocks       10 of 10 items passed, 422 s
   PASS  sdc          20 of 20 items passed, 422 s
   PASS  routing      6 of 6 items passed, 486 s
   PASS  gatesim      24 of 24 items passed, 506 s
   PASS  drc          3 of 3 items passed, 542 s
   PASS  power        3 of 3 items passed, 580 s
   PASS  rtl          7 of 7 items passed, 639 s
   PASS  ir           2 of 2 items passed, 774 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        15 of 15 items passed, 0 s
   PASS  faults       27 of 27 items passed, 955 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS nlc_b1: 32 passed; not applicable: antenna, levels

Own checks and the steps after the sign-off::

   PASS masks: 10 of 37 layers differ between build/b/layout/6_final.gds and build/b1/layout/6_final.gds, all of them metal or via layers (M2, V1, V2, M3, V3, M4, V4, M5, V5, M6)
   PASS feed points: signoff/nlc_b1.toml holds the feed points of build/b1/layout/6_final_sources.toml
   PASS scan shift: 9175 flops on 8 chains of 1146 to 1147, each scan_out matched after its length over 2358 cycles
   PASS reset x rtl: control outputs known at all 129 edges after a 2-cycle reset
   PASS reset x synthesis: control outputs known at all 129 edges after a 2-cycle reset
   PASS slvt share: 0.35% (168 of 48591 standard cells, limit 35%; left out 313891 CORE_SPACER, 3407 CORE_WELLTAP, 5 BLOCK)
   floorplan and scan of the final layout: 40 passed, 0 failed
   PASS lef: macro nlc of 98.820 x 197.640 um (1830 asap7sc7p5t sites by 732 rows), 317 signal pins and their order, 11 VDD and 11 VSS straps on M7, OBS over the die on M1 to M7, nothing on V7 M8 V8 M9 V9 Pad in the LEF or in 56047 nets and 2 special nets
   PASS views handoff: no boundary slack reads more than 8.0 ps better through the view at SS, TT, FF
   PASS spares: the 714 spares of views/b/spares.txt in 51 modules, 692 free and 22 used, 100 and 2 of them flops; the free ones placed as listed in views/b1/spares.txt, each input on its own tie cell, each output open, none on a clock net; the used ones placed and connected as listed in views/b1/spares_used.txt
   FAIL clock arrival SS: port register offset -8.141 ps at u_port_out.out_sym[87]$_SDFF_PP0_ (out_sym[87]), wider than the 5.349 ps of release 1.0
   PASS masks: 10 of 37 layers differ between build/b/layout/6_final.gds and build/b1/layout/6_final.gds, all of them metal or via layers (M2, V1, V2, M3, V3, M4, V4, M5, V5, M6)
   checks: 1 of 10 failed
   PASS equivalence: build/b1/equiv-final/nlc_logic.v proved equal to build/b1/synth/nlc.v
   PASS equivalence: build/b1/synth/nlc.v proved equal to the RTL
   PASS views signoff: no boundary slack reads more than 8.0 ps better through the view at SS, TT, FF
   PASS config proof: every file of the copy outside the configuration unit is revision B's
   PASS config proof: every output equals revision B's but bits 12:11 of a STATUS data word, proved by k-induction from reset
   PASS config proof: STATUS data words with the refused and with the dropped flag set are reached

Sign-off of derivative C
------------------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 32 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    6 of 6 items passed, 40 s
   PASS  grid         7 of 7 items passed, 51 s
   PASS  bench        15 of 15 items passed, 84 s
   PASS  macros       11 of 11 items passed, 104 s
   PASS  crossings    2 of 2 items passed, 107 s
   PASS  design       14 of 14 items passed, 123 s
   PASS  equiv        6 of 6 items passed, 131 s
   PASS  coverage     3 of 3 items passed, 134 s
   PASS  parasitics   3 of 3 items passed, 167 s
   PASS  electrical   13 of 13 items passed, 168 s
   PASS  slack        36 of 36 items passed, 175 s
   PASS  corners      11 of 11 items passed, 181 s
   PASS  lvs          7 of 7 items passed, 238 s
   PASS  routing      6 of 6 items passed, 325 s
   PASS  exceptions   3 of 3 items passed, 393 s
   PASS  constrained  19 of 19 items passed, 394 s
   PASS  clocks       10 of 10 items passed, 394 s
   PASS  sdc          20 of 20 items passed, 394 s
   PASS  gatesim      24 of 24 items passed, 420 s
   PASS  mutants      2 of 2 items passed, 424 s
   PASS  drc          3 of 3 items passed, 454 s
   PASS  power        3 of 3 items passed, 487 s
   PASS  rtl          7 of 7 items passed, 590 s
   PASS  ir           2 of 2 items passed, 640 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       19 of 19 items passed, 221 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS nlc_c: 31 passed; not applicable: frozen, antenna, levels

Own checks and the steps after the sign-off::

   PASS placement density: the placer kept the density that C sets
   PASS feed points: signoff/nlc_c.toml holds the feed points of build/c/layout/6_final_sources.toml
   PASS placement density: the placer kept the density that C sets
   PASS scan shift: 9173 flops on 8 chains of 1146 to 1147, each scan_out matched after its length over 2358 cycles
   PASS reset x rtl: control outputs known at all 129 edges after a 2-cycle reset
   PASS reset x synthesis: control outputs known at all 129 edges after a 2-cycle reset
   PASS slvt share: 0.59% (288 of 48756 standard cells, limit 35%; left out 5 BLOCK, 2905 CORE_WELLTAP, 179944 CORE_SPACER)
   floorplan and scan of the final layout: 39 passed, 0 failed
   PASS lef: macro nlc of 88.290 x 176.580 um (1635 asap7sc7p5t sites by 654 rows), 317 signal pins and their order, 10 VDD and 10 VSS straps on M7, OBS over the die on M1 to M7, nothing on V7 M8 V8 M9 V9 Pad in the LEF or in 56061 nets and 2 special nets
   PASS placement density: the placer kept the density that C sets
   PASS views handoff: no boundary slack reads more than 8.0 ps better through the view at SS, TT, FF
   PASS spares: 840 cells in 60 modules, 120 of them flops, placed as listed in views/c/spares.txt, each input on its own tie cell, each output open, no spare on a clock net; the largest distance from a register to a spare cell is 12.4 um (u_backend.u_crossbar.g_destination\[1\].g_source\[1\].g_polarization\[1\].g_group\[2\].g_link.sum_im\[4\]$_DFF_P_), at most 14.0
   checks: 0 of 8 failed
   PASS placement density: the placer kept the density that C sets
   PASS equivalence: build/c/equiv-final/nlc_logic.v proved equal to the RTL
   PASS placement density: the placer kept the density that C sets
   PASS views signoff: no boundary slack reads more than 8.0 ps better through the view at SS, TT, FF

Sign-off of derivative D at 73ef485
-----------------------------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    6 of 6 items passed, 35 s
   PASS  placement    4 of 4 items passed, 38 s
   PASS  grid         7 of 7 items passed, 59 s
   PASS  bench        15 of 15 items passed, 82 s
   PASS  crossings    2 of 2 items passed, 83 s
   PASS  design       14 of 14 items passed, 89 s
   PASS  macros       11 of 11 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 133 s
   PASS  parasitics   3 of 3 items passed, 140 s
   PASS  electrical   13 of 13 items passed, 140 s
   PASS  slack        36 of 36 items passed, 144 s
   PASS  corners      11 of 11 items passed, 146 s
   PASS  coverage     3 of 3 items passed, 151 s
   PASS  lvs          7 of 7 items passed, 224 s
   PASS  mutants      2 of 2 items passed, 298 s
   PASS  exceptions   3 of 3 items passed, 350 s
   PASS  clocks       10 of 10 items passed, 350 s
   PASS  constrained  19 of 19 items passed, 350 s
   PASS  sdc          20 of 20 items passed, 351 s
   PASS  routing      6 of 6 items passed, 351 s
   PASS  gatesim      24 of 24 items passed, 412 s
   PASS  drc          3 of 3 items passed, 440 s
   PASS  power        3 of 3 items passed, 483 s
   PASS  rtl          7 of 7 items passed, 564 s
   PASS  ir           2 of 2 items passed, 649 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       19 of 19 items passed, 291 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS nlc_d: 31 passed; not applicable: frozen, antenna, levels

Own checks and the steps after the sign-off::

   PASS feed points: signoff/nlc_d.toml holds the feed points of build/d/layout/6_final_sources.toml
   PASS scan shift: 9451 flops on 8 chains of 1181 to 1182, each scan_out matched after its length over 2428 cycles
   PASS reset x rtl: control outputs known at all 129 edges after a 2-cycle reset
   PASS reset x synthesis: control outputs known at all 129 edges after a 2-cycle reset
   PASS slvt share: 0.92% (466 of 50595 standard cells, limit 35%; left out 5 BLOCK, 3591 CORE_WELLTAP, 293191 CORE_SPACER)
   floorplan and scan of the final layout: 39 passed, 0 failed
   PASS lef: macro nlc of 98.820 x 197.640 um (1830 asap7sc7p5t sites by 732 rows), 317 signal pins and their order, 11 VDD and 11 VSS straps on M7, OBS over the die on M1 to M7, nothing on V7 M8 V8 M9 V9 Pad in the LEF or in 57875 nets and 2 special nets
   PASS views handoff: no boundary slack reads more than 8.0 ps better through the view at SS, TT, FF
   PASS spares: 882 cells in 63 modules, 126 of them flops, placed as listed in views/d/spares.txt, each input on its own tie cell, each output open, no spare on a clock net; the largest distance from a register to a spare cell is 13.7 um (g_band\[0\].u_deskew.u_ram.read_word\[33\]$_DFF_P_), at most 14.0
   PASS clock arrival: at SS, TT, FF the mean is within 3.0 ps of release 1.0's and no port register offset is wider than release 1.0's
   PASS pins: outline of 98.820 x 197.640 um and 317 signal pins in place and order as in views/nlc.lef
   checks: 0 of 10 failed
   PASS equivalence: build/d/equiv-final/nlc_logic.v proved equal to the RTL
   PASS views signoff: no boundary slack reads more than 8.0 ps better through the view at SS, TT, FF

The placement density check runs as a prerequisite of every target that
reads C's placement, so its line appears once for each of them. D's
sign-off at ``69b1957`` gave the same group lines but for the faults group
(``FAIL  faults  18 of 19 items passed``) and the same own check lines.
