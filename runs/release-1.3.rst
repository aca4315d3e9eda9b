Release 1.3
===========

Release 1.3 is commit ``c3e295f``. It keeps release 1.0, the 1.2 GHz grade
and layout revision B as released and adds layout revision B1, revision B
with two sticky STATUS flags made in the metal layers from its spare cells.
A fresh clone of that commit, with an empty build folder, ran::

   make signoff SIGNOFF_FLAGS=--release THREADS=8
   make signoff GRADE=1g2 SIGNOFF_FLAGS=--release THREADS=8
   make signoff REVISION=b SIGNOFF_FLAGS=--release THREADS=8
   make signoff REVISION=b1 SIGNOFF_FLAGS=--release THREADS=8

one after the other. Each rebuilt synthesis, the layout, the hand-off views
and the feed points, ran the whole sign-off with the release bars, its own
checks, the proof of the final netlist and the comparison of the timing
views with the sign-off's flat timing; the grade's also ran ``make
check-grade``, revision B's the proofs of its gated units (``make
gating-proofs``), and revision B1's the proof of its configuration unit
(``make config-proof``) and the slack of the paths that its change touched
(``make eco-paths``). Revision B1's target first built revision B's
layout, which was then up to date, and made its change on it.

================================ ============== ============== ============== ==============
figure                            release 1.0    1.2 GHz grade  revision B     revision B1
================================ ============== ============== ============== ==============
wall time                         1,182 s        1,032 s        1,590 s        1,956 s
exit                              0              0              2              2
sign-off verdict                  ``SIGNOFF      ``SIGNOFF      ``SIGNOFF      ``SIGNOFF
                                  PASS nlc:      PASS nlc_1g2:  PASS nlc_b:    PASS nlc_b1:
                                  31 passed``    31 passed``    32 passed``    32 passed``
faults caught                     13 of 13       14 of 14       20 of 20       27 of 27
own checks failed                 0 of 7         0 of 7         1 of 9         1 of 10
final netlist proved              yes            yes            yes            yes, in two
                                                                               steps
views against flat sign-off       pass           pass           pass           pass
unit proofs                       not run        not run        4 of 4 pass    config proof
                                                                               passes
peak memory in use, machine       23.3 GB        21.6 GB        20.2 GB        22.1 GB
largest process                   7.9 GB         8.6 GB         9.8 GB         9.9 GB
================================ ============== ============== ============== ==============

The memory figures are the highest ``used`` that ``free`` showed, sampled
every 5 s over each run, and the largest resident set of one process that
``/usr/bin/time -v`` reported. CI (``.ci/run``, 15 minutes, at most 1.4 GB
in one process) ran in a second clone during the first 15 minutes of
release 1.0's run, which added to that run's wall time and memory figure.

Revision B's and B1's ``make signoff`` exit with an error because the clock
arrival check fails at the slow corner's port register offset, which
``signoff/pending`` lists for both; everything else passed. B1's sign-off
ran the record check against the figures recorded with ``--record``, and
every figure equalled them (the figures of its ``report.json`` differ from
the recorded run's only in the RTL simulation's time).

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
================================== ==================================================================

Release 1.0's, the grade's and revision B's DEF and GDS are those of the
release 1.2 run byte for byte. Revision B1's equal those of the working
build whose sign-off recorded its figures in ``runs/signoff.csv``.

Sign-off of release 1.0
-----------------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 42 s
   PASS  placement    4 of 4 items passed, 43 s
   PASS  structure    6 of 6 items passed, 49 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  grid         7 of 7 items passed, 76 s
   PASS  bench        13 of 13 items passed, 86 s
   PASS  crossings    2 of 2 items passed, 110 s
   PASS  macros       11 of 11 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 140 s
   PASS  coverage     3 of 3 items passed, 148 s
   PASS  parasitics   3 of 3 items passed, 182 s
   PASS  electrical   13 of 13 items passed, 186 s
   PASS  corners      11 of 11 items passed, 189 s
   PASS  slack        36 of 36 items passed, 190 s
   PASS  lvs          7 of 7 items passed, 294 s
   PASS  exceptions   3 of 3 items passed, 473 s
   PASS  constrained  19 of 19 items passed, 474 s
   PASS  clocks       10 of 10 items passed, 474 s
   PASS  sdc          20 of 20 items passed, 474 s
   PASS  gatesim      20 of 20 items passed, 516 s
   PASS  mutants      2 of 2 items passed, 527 s
   PASS  drc          3 of 3 items passed, 542 s
   PASS  routing      6 of 6 items passed, 554 s
   PASS  power        3 of 3 items passed, 602 s
   PASS  rtl          7 of 7 items passed, 701 s
   PASS  ir           2 of 2 items passed, 742 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       13 of 13 items passed, 142 s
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
   PASS  placement    4 of 4 items passed, 43 s
   PASS  structure    6 of 6 items passed, 49 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  grid         7 of 7 items passed, 66 s
   PASS  bench        13 of 13 items passed, 70 s
   PASS  crossings    2 of 2 items passed, 99 s
   PASS  macros       11 of 11 items passed, 106 s
   PASS  coverage     3 of 3 items passed, 131 s
   PASS  equiv        6 of 6 items passed, 134 s
   PASS  electrical   13 of 13 items passed, 136 s
   PASS  parasitics   3 of 3 items passed, 138 s
   PASS  slack        36 of 36 items passed, 142 s
   PASS  corners      11 of 11 items passed, 142 s
   PASS  mutants      2 of 2 items passed, 198 s
   PASS  lvs          7 of 7 items passed, 229 s
   PASS  routing      6 of 6 items passed, 289 s
   PASS  exceptions   3 of 3 items passed, 325 s
   PASS  constrained  19 of 19 items passed, 326 s
   PASS  clocks       10 of 10 items passed, 326 s
   PASS  sdc          20 of 20 items passed, 326 s
   PASS  gatesim      20 of 20 items passed, 360 s
   PASS  drc          3 of 3 items passed, 386 s
   PASS  power        3 of 3 items passed, 485 s
   PASS  rtl          7 of 7 items passed, 520 s
   PASS  ir           2 of 2 items passed, 616 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       14 of 14 items passed, 140 s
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
   PASS  placement    4 of 4 items passed, 49 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  structure    6 of 6 items passed, 64 s
   PASS  grid         7 of 7 items passed, 70 s
   PASS  bench        13 of 13 items passed, 99 s
   PASS  design       14 of 14 items passed, 112 s
   PASS  macros       11 of 11 items passed, 114 s
   PASS  crossings    2 of 2 items passed, 130 s
   PASS  parasitics   3 of 3 items passed, 160 s
   PASS  electrical   13 of 13 items passed, 161 s
   PASS  corners      11 of 11 items passed, 168 s
   PASS  slack        36 of 36 items passed, 168 s
   PASS  equiv        6 of 6 items passed, 182 s
   PASS  frozen       3 of 3 items passed, 192 s
   PASS  mutants      2 of 2 items passed, 199 s
   PASS  coverage     3 of 3 items passed, 205 s
   PASS  lvs          7 of 7 items passed, 276 s
   PASS  exceptions   3 of 3 items passed, 354 s
   PASS  clocks       10 of 10 items passed, 354 s
   PASS  constrained  19 of 19 items passed, 354 s
   PASS  sdc          20 of 20 items passed, 355 s
   PASS  routing      6 of 6 items passed, 376 s
   PASS  gatesim      20 of 20 items passed, 443 s
   PASS  rtl          7 of 7 items passed, 464 s
   PASS  drc          3 of 3 items passed, 502 s
   PASS  power        3 of 3 items passed, 638 s
   PASS  ir           2 of 2 items passed, 817 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        15 of 15 items passed, 0 s
   PASS  faults       20 of 20 items passed, 171 s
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
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    6 of 6 items passed, 56 s
   PASS  placement    4 of 4 items passed, 61 s
   PASS  grid         7 of 7 items passed, 80 s
   PASS  bench        15 of 15 items passed, 98 s
   PASS  crossings    2 of 2 items passed, 99 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  macros       11 of 11 items passed, 130 s
   PASS  parasitics   3 of 3 items passed, 149 s
   PASS  electrical   13 of 13 items passed, 150 s
   PASS  slack        36 of 36 items passed, 156 s
   PASS  corners      11 of 11 items passed, 166 s
   PASS  equiv        6 of 6 items passed, 179 s
   PASS  frozen       4 of 4 items passed, 187 s
   PASS  mutants      2 of 2 items passed, 190 s
   PASS  coverage     3 of 3 items passed, 198 s
   PASS  lvs          7 of 7 items passed, 261 s
   PASS  exceptions   3 of 3 items passed, 320 s
   PASS  constrained  19 of 19 items passed, 320 s
   PASS  clocks       10 of 10 items passed, 320 s
   PASS  sdc          20 of 20 items passed, 320 s
   PASS  routing      6 of 6 items passed, 365 s
   PASS  gatesim      24 of 24 items passed, 418 s
   PASS  drc          3 of 3 items passed, 436 s
   PASS  rtl          7 of 7 items passed, 483 s
   PASS  power        3 of 3 items passed, 505 s
   PASS  ir           2 of 2 items passed, 655 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        15 of 15 items passed, 0 s
   PASS  faults       27 of 27 items passed, 795 s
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

Figures of revision B1
----------------------

================================= ========================== ==========================
figure                             revision B                 revision B1
================================= ========================== ==========================
setup slack, func, SS              +69.9 ps                   +69.9 ps
hold slack, func, SS / TT / FF     +30.1 / +20.7 / +12.3 ps   +30.1 / +20.7 / +12.3 ps
hold slack, shift, FF              +12.3 ps                   +12.3 ps
setup slack, shift, SS             +5.75 ns                   +5.75 ns
mean clock arrival, SS / TT / FF   218.7 / 160.0 / 127.0 ps   218.7 / 160.0 / 127.0 ps
port skew                          7.4 ps                     7.4 ps
worst clock slew at a register     39.1 ps                    40.9 ps
power, workload at TT              76.18 mW                   76.19 mW
power, workload at SS              71.08 mW                   71.09 mW
static drop at TT, VDD / VSS       0.88% / 0.83%              0.88% / 0.83%
static drop at SS, VDD / VSS       1.09% / 1.03%              1.09% / 1.03%
synthesized cells                  42,541                     42,750 (B1's RTL)
standard cells, final              48,591                     48,591
frozen against revision B          n/a                        2 added, 2 removed,
                                                              0 resized, 0 moved,
                                                              47 nets rerouted
masks changed                      n/a                        M2 to M6, V1 to V5
spare cells                        714 free                   692 free, 22 used
coverage, lines / branches         99.2% / 98.3%              99.2% / 98.3%
mutants caught, all / control      100% / 100%                100% / 100%
================================= ========================== ==========================

Revision B's column is from the release 1.2 run. B1's SS figures come from
its power and drop run at SS on the working build's layout, whose DEF and
GDS equal the release run's::

   signoff run signoff/nlc_b1.toml -D power_corner=SS --only power,ir --out build/b1/signoff/power-SS

   PASS  power        3 of 3 items passed, 372 s
   PASS  ir           2 of 2 items passed, 699 s

It gave 71.09 mW and a drop of 6.86 mV (1.09%) on VDD and 6.49 mV (1.03%)
on VSS.

Estimated or not run
--------------------

* Every timing and power figure that passes through the SRAMs is an
  estimate: they have typical views only, timed with a 10% derate, and
  their power is the Liberty figure plus 4 mW each.
* The SS power and drop runs were not repeated in the release clone.
* ``make check-arrival`` fails at SS on revisions B and B1 alike: the
  widest port register lies 8.126 ps (B) and 8.141 ps (B1) before the mean
  on the hand-off parasitics, against 5.349 ps in release 1.0.
* The layout pictures were not drawn again in the release clone.
