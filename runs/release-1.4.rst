Release 1.4
===========

Release 1.4 is commit ``15c018b``. It keeps release 1.0, the 1.2 GHz grade
and layout revisions B and B1 as released and adds derivative C, the
1.0 GHz block with revision B1's function in a compact outline of 88.29 x
176.58 um. A fresh clone of that commit, with an empty build folder, ran::

   make signoff SIGNOFF_FLAGS=--release THREADS=8
   make signoff GRADE=1g2 SIGNOFF_FLAGS=--release THREADS=8
   make signoff REVISION=b SIGNOFF_FLAGS=--release THREADS=8
   make signoff REVISION=b1 SIGNOFF_FLAGS=--release THREADS=8
   make signoff REVISION=c SIGNOFF_FLAGS=--release THREADS=8

one after the other. Each rebuilt synthesis, the layout, the hand-off views
and the feed points, ran the whole sign-off with the release bars, its own
checks, the proof of the final netlist and the comparison of the timing
views with the sign-off's flat timing, with the extra steps of each layout
as in release 1.3. Revision B1's target first built revision B's layout,
which was then up to date, and made its change on it. C's target built its
own layout from its synthesis.

================================ ============= ============= ============= ============= =============
figure                            release 1.0   1.2 GHz       revision B    revision B1   derivative C
================================ ============= ============= ============= ============= =============
wall time                         1,463 s       1,390 s       1,728 s       2,452 s       1,258 s
exit                              0             0             2             2             0
sign-off verdict                  ``SIGNOFF     ``SIGNOFF     ``SIGNOFF     ``SIGNOFF     ``SIGNOFF
                                  PASS nlc:     PASS          PASS          PASS          PASS
                                  31 passed``   nlc_1g2: 31   nlc_b: 32     nlc_b1: 32    nlc_c: 31
                                                passed``      passed``      passed``      passed``
faults caught                     13 of 13      14 of 14      20 of 20      27 of 27      18 of 18
own checks failed                 0 of 7        0 of 7        1 of 9        1 of 10       0 of 8
final netlist proved              yes           yes           yes           yes, in two   yes
                                                                            steps
views against flat sign-off       pass          pass          pass          pass          pass
unit proofs                       not run       not run       4 of 4 pass   config proof  not run
                                                                            passes
peak memory in use, machine       27.5 GB       22.4 GB       20.1 GB       22.8 GB       20.9 GB
largest process                   8.6 GB        8.7 GB        8.7 GB        9.7 GB        8.0 GB
================================ ============= ============= ============= ============= =============

The memory figures are the highest ``used`` that ``free`` showed, sampled
every 5 s over each run, and the largest resident set of one process that
``/usr/bin/time -v`` reported. Nothing else ran on the machine during the
release run.

Revision B's and B1's ``make signoff`` exit with an error because the clock
arrival check fails at the slow corner's port register offset, which
``signoff/pending`` lists for both, as in release 1.3; everything else
passed. Derivative C holds no clock arrival to release 1.0's, so it runs no
arrival check. Each sign-off ran the record check against the figures
recorded with ``--record`` in ``runs/signoff.csv``.

Final layouts
-------------

================================== ==================================================================
file                                SHA-256
================================== ==================================================================
``build/layout/6_final.def``       ``b282313038e293251ef045bf81b41e91e384aa0b3a8181a769e513db26cbadb4``
``build/layout/6_final.gds``       ``cad937c8c42a80a7ac2e58f9cd5c656046b214e3f2d4b26763a4b7e2c9c427c3``
``build/1g2/layout/6_final.def``   ``a9c90108a9f8d491219bc42253de6b2cf4bf396f87c84faccce8dc41e5c28aba``
``build/1g2/layout/6_final.gds``   ``48cd1e77ebec72ddf3ee38266dcbf9a362c970e0d826f6c4728ea4b926c6695b``
``build/b/layout/6_final.def``     ``af1a2888454a39b02bee81feca59e4cbede0cd8284d7f68cfb19c27c5a8560c0``
``build/b/layout/6_final.gds``     ``b347c47c18fed453090f27e39c658feb3146321b0e4e8a3743854d9c15296c64``
``build/b1/layout/6_final.def``    ``e4d68d78225ae52098e9095603d17a461c9f7a033173cdfbb933f4ac831f89d9``
``build/b1/layout/6_final.gds``    ``7456eef8b5c086e2110813350ded6e8e7cb8a81f922e6b0d2861839768716861``
``build/c/layout/6_final.def``     ``105121e095c29b4d7d7428e85312979289458618e53f5ab0ec148f9683653953``
``build/c/layout/6_final.gds``     ``84590094604900f7314b0b81a8505af0f5eb1dfbae6e0f148270ea7021538e60``
================================== ==================================================================

Release 1.0's, the grade's and revisions B's and B1's DEF and GDS are
those of the release 1.3 run byte for byte, so the settings that the shared
scripts gained for C left them unchanged. Derivative C's equal those of the
working build whose sign-off recorded its figures in ``runs/signoff.csv``.

Sign-off of release 1.0
-----------------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 51 s
   PASS  placement    4 of 4 items passed, 57 s
   PASS  structure    6 of 6 items passed, 57 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  grid         7 of 7 items passed, 86 s
   PASS  bench        13 of 13 items passed, 86 s
   PASS  macros       11 of 11 items passed, 110 s
   PASS  crossings    2 of 2 items passed, 148 s
   PASS  coverage     3 of 3 items passed, 157 s
   PASS  equiv        6 of 6 items passed, 188 s
   PASS  parasitics   3 of 3 items passed, 191 s
   PASS  electrical   13 of 13 items passed, 192 s
   PASS  slack        36 of 36 items passed, 196 s
   PASS  corners      11 of 11 items passed, 196 s
   PASS  lvs          7 of 7 items passed, 311 s
   PASS  routing      6 of 6 items passed, 384 s
   PASS  exceptions   3 of 3 items passed, 470 s
   PASS  clocks       10 of 10 items passed, 471 s
   PASS  constrained  19 of 19 items passed, 471 s
   PASS  sdc          20 of 20 items passed, 472 s
   PASS  gatesim      20 of 20 items passed, 492 s
   PASS  mutants      2 of 2 items passed, 524 s
   PASS  drc          3 of 3 items passed, 543 s
   PASS  power        3 of 3 items passed, 628 s
   PASS  rtl          7 of 7 items passed, 643 s
   PASS  ir           2 of 2 items passed, 863 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       13 of 13 items passed, 207 s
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
   PASS  placement    4 of 4 items passed, 46 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    6 of 6 items passed, 53 s
   PASS  design       14 of 14 items passed, 69 s
   PASS  grid         7 of 7 items passed, 78 s
   PASS  bench        13 of 13 items passed, 92 s
   PASS  macros       11 of 11 items passed, 128 s
   PASS  crossings    2 of 2 items passed, 138 s
   PASS  equiv        6 of 6 items passed, 161 s
   PASS  coverage     3 of 3 items passed, 169 s
   PASS  parasitics   3 of 3 items passed, 176 s
   PASS  electrical   13 of 13 items passed, 177 s
   PASS  slack        36 of 36 items passed, 182 s
   PASS  corners      11 of 11 items passed, 182 s
   PASS  mutants      2 of 2 items passed, 243 s
   PASS  lvs          7 of 7 items passed, 290 s
   PASS  routing      6 of 6 items passed, 356 s
   PASS  exceptions   3 of 3 items passed, 442 s
   PASS  clocks       10 of 10 items passed, 444 s
   PASS  constrained  19 of 19 items passed, 444 s
   PASS  sdc          20 of 20 items passed, 444 s
   PASS  gatesim      20 of 20 items passed, 462 s
   PASS  drc          3 of 3 items passed, 499 s
   PASS  power        3 of 3 items passed, 552 s
   PASS  rtl          7 of 7 items passed, 648 s
   PASS  ir           2 of 2 items passed, 758 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       14 of 14 items passed, 247 s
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
   PASS  rebuilt      6 of 6 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 60 s
   PASS  placement    4 of 4 items passed, 71 s
   PASS  structure    6 of 6 items passed, 71 s
   PASS  grid         7 of 7 items passed, 98 s
   PASS  design       14 of 14 items passed, 106 s
   PASS  bench        13 of 13 items passed, 123 s
   PASS  crossings    2 of 2 items passed, 150 s
   PASS  macros       11 of 11 items passed, 158 s
   PASS  parasitics   3 of 3 items passed, 200 s
   PASS  electrical   13 of 13 items passed, 201 s
   PASS  slack        36 of 36 items passed, 209 s
   PASS  corners      11 of 11 items passed, 210 s
   PASS  equiv        6 of 6 items passed, 212 s
   PASS  coverage     3 of 3 items passed, 235 s
   PASS  mutants      2 of 2 items passed, 243 s
   PASS  frozen       3 of 3 items passed, 250 s
   PASS  lvs          7 of 7 items passed, 331 s
   PASS  exceptions   3 of 3 items passed, 443 s
   PASS  constrained  19 of 19 items passed, 444 s
   PASS  clocks       10 of 10 items passed, 444 s
   PASS  sdc          20 of 20 items passed, 444 s
   PASS  routing      6 of 6 items passed, 520 s
   PASS  rtl          7 of 7 items passed, 527 s
   PASS  gatesim      20 of 20 items passed, 532 s
   PASS  drc          3 of 3 items passed, 589 s
   PASS  power        3 of 3 items passed, 673 s
   PASS  ir           2 of 2 items passed, 898 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        15 of 15 items passed, 0 s
   PASS  faults       20 of 20 items passed, 203 s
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
   PASS  rebuilt      8 of 8 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 52 s
   PASS  placement    4 of 4 items passed, 64 s
   PASS  structure    6 of 6 items passed, 66 s
   PASS  grid         7 of 7 items passed, 93 s
   PASS  bench        15 of 15 items passed, 120 s
   PASS  design       14 of 14 items passed, 125 s
   PASS  macros       11 of 11 items passed, 144 s
   PASS  crossings    2 of 2 items passed, 144 s
   PASS  parasitics   3 of 3 items passed, 197 s
   PASS  electrical   13 of 13 items passed, 200 s
   PASS  slack        36 of 36 items passed, 208 s
   PASS  corners      11 of 11 items passed, 210 s
   PASS  equiv        6 of 6 items passed, 234 s
   PASS  mutants      2 of 2 items passed, 240 s
   PASS  frozen       4 of 4 items passed, 255 s
   PASS  coverage     3 of 3 items passed, 256 s
   PASS  lvs          7 of 7 items passed, 347 s
   PASS  routing      6 of 6 items passed, 414 s
   PASS  exceptions   3 of 3 items passed, 417 s
   PASS  constrained  19 of 19 items passed, 418 s
   PASS  clocks       10 of 10 items passed, 418 s
   PASS  sdc          20 of 20 items passed, 419 s
   PASS  gatesim      24 of 24 items passed, 491 s
   PASS  drc          3 of 3 items passed, 541 s
   PASS  power        3 of 3 items passed, 589 s
   PASS  rtl          7 of 7 items passed, 600 s
   PASS  ir           2 of 2 items passed, 786 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        15 of 15 items passed, 0 s
   PASS  faults       27 of 27 items passed, 1021 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS nlc_b1: 32 passed; not applicable: antenna, levels

Own checks and the steps after the sign-off::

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
   PASS  placement    4 of 4 items passed, 42 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    6 of 6 items passed, 54 s
   PASS  grid         7 of 7 items passed, 62 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  bench        15 of 15 items passed, 97 s
   PASS  crossings    2 of 2 items passed, 108 s
   PASS  macros       11 of 11 items passed, 110 s
   PASS  coverage     3 of 3 items passed, 146 s
   PASS  equiv        6 of 6 items passed, 154 s
   PASS  parasitics   3 of 3 items passed, 163 s
   PASS  electrical   13 of 13 items passed, 164 s
   PASS  corners      11 of 11 items passed, 165 s
   PASS  slack        36 of 36 items passed, 167 s
   PASS  lvs          7 of 7 items passed, 244 s
   PASS  exceptions   3 of 3 items passed, 397 s
   PASS  clocks       10 of 10 items passed, 397 s
   PASS  constrained  19 of 19 items passed, 397 s
   PASS  sdc          20 of 20 items passed, 398 s
   PASS  routing      6 of 6 items passed, 401 s
   PASS  mutants      2 of 2 items passed, 429 s
   PASS  gatesim      24 of 24 items passed, 430 s
   PASS  drc          3 of 3 items passed, 472 s
   PASS  power        3 of 3 items passed, 516 s
   PASS  rtl          7 of 7 items passed, 526 s
   PASS  ir           2 of 2 items passed, 650 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       18 of 18 items passed, 234 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS nlc_c: 31 passed; not applicable: frozen, antenna, levels

Own checks and the steps after the sign-off::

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

The placement density check runs as a prerequisite of every target that
reads C's placement, so its line appears once for each of them.

Figures of derivative C
-----------------------

================================= ==========================
figure                             derivative C
================================= ==========================
die area                           15,590 um2 (88.29 x 176.58 um)
setup slack, func, SS              +65.6 ps
hold slack, func, SS / TT / FF     +33.1 / +20.8 / +12.2 ps
hold slack, shift, FF              +12.2 ps
setup slack, shift, SS             +5.76 ns
mean clock arrival, SS / TT / FF   206.1 / 153.6 / 124.2 ps
port skew                          5.4 ps
worst clock slew at a register     39.6 ps
power, workload at TT              76.22 mW
power, workload at SS              71.13 mW
static drop at TT, VDD / VSS       0.74% / 0.86%
static drop at SS, VDD / VSS       0.91% / 1.06%
synthesized cells                  42,750
standard cells, final              48,756
spare cells                        840, 12.4 um reach
coverage, lines / branches         99.2% / 98.3%
mutants caught, all / control      100% / 100%
================================= ==========================

The record check found each of the 14 recorded figures equal to the
recorded run's, to the digits that ``runs/signoff.csv`` keeps. The SS
figures come from C's power and drop run at SS on the working build's
layout, whose DEF and GDS equal the release run's::

   signoff run signoff/nlc_c.toml --only power,ir -D power_corner=SS --out build/c/signoff-ss

   PASS  power        3 of 3 items passed, 302 s
   PASS  ir           2 of 2 items passed, 463 s

Estimated or not run
--------------------

* Every timing and power figure that passes through the SRAMs is an
  estimate: they have typical views only, timed with a 10% derate, and
  their power is the Liberty figure plus 4 mW each.
* The SS power and drop runs were not repeated in the release clone.
* ``make check-arrival`` fails at SS on revisions B and B1 alike, as in
  release 1.3.
* The layout pictures were not drawn again in the release clone.
* CI was run in a clean clone of the release commit before the release run
  (17.7 minutes, passed), not during it.
