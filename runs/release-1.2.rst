Release 1.2
===========

Release 1.2 is commit ``5a36e3b``. It keeps release 1.0 and the 1.2 GHz
grade as released and adds layout revision B of the 1.0 GHz block. A fresh
clone of that commit, with an empty build folder, ran::

   make signoff SIGNOFF_FLAGS=--release THREADS=8
   make signoff GRADE=1g2 SIGNOFF_FLAGS=--release THREADS=8
   make signoff REVISION=b SIGNOFF_FLAGS=--release THREADS=8

one after the other, since a whole sign-off of this design takes over
20 GB. Each rebuilt synthesis, the layout, the hand-off views and the feed
points, ran the whole sign-off with the release bars, its own checks, the
proof of the final netlist and the comparison of the timing views with the
sign-off's flat timing, and the grade's also ran ``make check-grade``. The
revision's target first built release 1.0's layout and hand-off, which were
then up to date.

================================ ============== ============== ==============
figure                            release 1.0    1.2 GHz grade  revision B
================================ ============== ============== ==============
wall time                         970 s          936 s          1,146 s
exit                              0              0              2
sign-off verdict                  ``SIGNOFF      ``SIGNOFF      ``SIGNOFF
                                  PASS nlc:      PASS nlc_1g2:  PASS nlc_b:
                                  31 passed``    31 passed``    32 passed``
faults caught                     13 of 13       14 of 14       16 of 16
own checks failed                 0 of 7         0 of 7         1 of 9
final netlist proved              yes            yes            yes
views against flat sign-off       pass           pass           pass
peak memory in use, machine       23.0 GB        21.3 GB        19.2 GB
largest process                   8.9 GB         8.8 GB         8.4 GB
================================ ============== ============== ==============

The memory figures are the highest ``used`` that ``free`` showed, sampled
every 5 s over each run, and the largest resident set of one process that
``/usr/bin/time -v`` reported. Two sign-offs side by side would take
about 45 GB of a 47 GB machine, so the three were run one after the other.

The revision's ``make signoff`` exits with an error because its clock
arrival check fails at the slow corner's port register offset, which
``signoff/pending`` lists; everything else passed.

Final layouts
-------------

=============================== ==================================================================
file                             SHA-256
=============================== ==================================================================
``build/layout/6_final.def``     ``b282313038e293251ef045bf81b41e91e384aa0b3a8181a769e513db26cbadb4``
``build/layout/6_final.gds``     ``cad937c8c42a80a7ac2e58f9cd5c656046b214e3f2d4b26763a4b7e2c9c427c3``
``build/1g2/layout/6_final.def`` ``a9c90108a9f8d491219bc42253de6b2cf4bf396f87c84faccce8dc41e5c28aba``
``build/1g2/layout/6_final.gds`` ``48cd1e77ebec72ddf3ee38266dcbf9a362c970e0d826f6c4728ea4b926c6695b``
``build/b/layout/6_final.def``   ``af1a2888454a39b02bee81feca59e4cbede0cd8284d7f68cfb19c27c5a8560c0``
``build/b/layout/6_final.gds``   ``b347c47c18fed453090f27e39c658feb3146321b0e4e8a3743854d9c15296c64``
=============================== ==================================================================

Release 1.0's DEF and GDS are those of the release 1.0 and 1.1 runs, and
the grade's those of release 1.1, byte for byte, although the clock tree,
routing and finishing scripts gained the revision's settings. The
revision's equal those of the working build that recorded its figures in
``runs/signoff.csv``.

Sign-off of release 1.0
-----------------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 38 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    6 of 6 items passed, 42 s
   PASS  grid         7 of 7 items passed, 55 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  bench        13 of 13 items passed, 76 s
   PASS  crossings    2 of 2 items passed, 86 s
   PASS  macros       11 of 11 items passed, 87 s
   PASS  equiv        6 of 6 items passed, 112 s
   PASS  coverage     3 of 3 items passed, 115 s
   PASS  parasitics   3 of 3 items passed, 138 s
   PASS  electrical   13 of 13 items passed, 138 s
   PASS  corners      11 of 11 items passed, 142 s
   PASS  slack        36 of 36 items passed, 142 s
   PASS  mutants      2 of 2 items passed, 204 s
   PASS  lvs          7 of 7 items passed, 210 s
   PASS  exceptions   3 of 3 items passed, 312 s
   PASS  constrained  19 of 19 items passed, 312 s
   PASS  clocks       10 of 10 items passed, 312 s
   PASS  sdc          20 of 20 items passed, 312 s
   PASS  gatesim      20 of 20 items passed, 333 s
   PASS  routing      6 of 6 items passed, 365 s
   PASS  drc          3 of 3 items passed, 365 s
   PASS  power        3 of 3 items passed, 431 s
   PASS  rtl          7 of 7 items passed, 446 s
   PASS  ir           2 of 2 items passed, 565 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       13 of 13 items passed, 144 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS nlc: 31 passed; not applicable: frozen, antenna, levels

Own checks::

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
   PASS  placement    4 of 4 items passed, 37 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    6 of 6 items passed, 45 s
   PASS  design       14 of 14 items passed, 52 s
   PASS  grid         7 of 7 items passed, 56 s
   PASS  bench        13 of 13 items passed, 71 s
   PASS  crossings    2 of 2 items passed, 90 s
   PASS  macros       11 of 11 items passed, 107 s
   PASS  equiv        6 of 6 items passed, 112 s
   PASS  coverage     3 of 3 items passed, 121 s
   PASS  parasitics   3 of 3 items passed, 136 s
   PASS  electrical   13 of 13 items passed, 137 s
   PASS  corners      11 of 11 items passed, 139 s
   PASS  slack        36 of 36 items passed, 139 s
   PASS  mutants      2 of 2 items passed, 201 s
   PASS  lvs          7 of 7 items passed, 204 s
   PASS  exceptions   3 of 3 items passed, 306 s
   PASS  constrained  19 of 19 items passed, 307 s
   PASS  clocks       10 of 10 items passed, 307 s
   PASS  sdc          20 of 20 items passed, 307 s
   PASS  gatesim      20 of 20 items passed, 322 s
   PASS  routing      6 of 6 items passed, 335 s
   PASS  drc          3 of 3 items passed, 352 s
   PASS  power        3 of 3 items passed, 380 s
   PASS  rtl          7 of 7 items passed, 484 s
   PASS  ir           2 of 2 items passed, 522 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       14 of 14 items passed, 158 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS nlc_1g2: 31 passed; not applicable: frozen, antenna, levels

Own checks::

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
   PASS  size         2 of 2 items passed, 37 s
   PASS  placement    4 of 4 items passed, 42 s
   PASS  structure    6 of 6 items passed, 44 s
   PASS  grid         7 of 7 items passed, 58 s
   PASS  bench        13 of 13 items passed, 89 s
   PASS  crossings    2 of 2 items passed, 99 s
   PASS  macros       11 of 11 items passed, 100 s
   PASS  parasitics   3 of 3 items passed, 130 s
   PASS  electrical   13 of 13 items passed, 132 s
   PASS  slack        36 of 36 items passed, 140 s
   PASS  design       14 of 14 items passed, 140 s
   PASS  corners      11 of 11 items passed, 142 s
   PASS  equiv        6 of 6 items passed, 143 s
   PASS  frozen       3 of 3 items passed, 162 s
   PASS  mutants      2 of 2 items passed, 173 s
   PASS  coverage     3 of 3 items passed, 174 s
   PASS  lvs          7 of 7 items passed, 242 s
   PASS  exceptions   3 of 3 items passed, 302 s
   PASS  constrained  19 of 19 items passed, 303 s
   PASS  clocks       10 of 10 items passed, 303 s
   PASS  sdc          20 of 20 items passed, 304 s
   PASS  routing      6 of 6 items passed, 327 s
   PASS  gatesim      20 of 20 items passed, 360 s
   PASS  drc          3 of 3 items passed, 394 s
   PASS  rtl          7 of 7 items passed, 410 s
   PASS  power        3 of 3 items passed, 435 s
   PASS  ir           2 of 2 items passed, 560 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        15 of 15 items passed, 0 s
   PASS  faults       16 of 16 items passed, 143 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS nlc_b: 32 passed; not applicable: antenna, levels

Own checks::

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

Figures of revision B
---------------------

================================= ========================== ==========================
figure                             release 1.0                revision B
================================= ========================== ==========================
setup slack, func, SS              +76.8 ps                   +69.9 ps
hold slack, func, SS / TT / FF     +38.2 / +23.6 / +14.3 ps   +30.1 / +20.7 / +12.3 ps
hold slack, shift, FF              +14.3 ps                   +12.3 ps
setup slack, shift, SS             +5.71 ns                   +5.75 ns
mean clock arrival, SS / TT / FF   217.3 / 160.1 / 128.1 ps   218.7 / 160.0 / 127.0 ps
port register offset, SS / TT / FF 4.6 / 6.8 / 8.6 ps         7.4 / 3.3 / 4.6 ps
power, workload at TT              78.64 mW                   76.18 mW
power, workload at SS              73.2 mW                    71.08 mW
leakage at TT                      0.71 mW                    0.70 mW
static drop at TT, VDD / VSS       0.88% / 0.83%              0.88% / 0.83%
static drop at SS, VDD / VSS       1.09% / 1.03%              1.09% / 1.03%
synthesized cells                  43,841                     42,541
standard cells, final              50,929                     48,591
clock gates                        93                         131
hold buffers                       5,508                      4,014
spare cells                        none                       714 in 51 modules
SLVT share                         0.91%                      0.35%
die area                           19,531 um2                 19,531 um2
coverage, lines / branches         99.2% / 98.3%              99.2% / 98.3%
mutants caught, all / control      96.7% / 100%               100% / 100%
================================= ========================== ==========================

The revision's SS figures come from its power and drop run at SS on the
working build's layout, whose DEF equals the release run's::

   signoff run signoff/nlc_b.toml -D power_corner=SS --only power,ir --out build/b/signoff/power-SS

   PASS  power        3 of 3 items passed, 236 s
   figures: power_mw=71.082

It gave a drop of 6.86 mV (1.09%) on VDD and 6.49 mV (1.03%) on VSS.

Estimated or not run
--------------------

* Every timing and power figure that passes through the SRAMs is an
  estimate: they have typical views only, timed with a 10% derate, and
  their power is the Liberty figure plus 4 mW each.
* The revision's SS power and drop were not run in the release clone.
* ``make check-arrival REVISION=b`` fails at SS: the widest port register
  lies 8.126 ps before the mean on the hand-off parasitics, against
  5.349 ps in release 1.0. It is the one open item of the revision.
* The drop assumes ideal feed points where the chip's M8 pairs are
  expected to cross the M7 straps, the first pair 5.4 um above the lower
  edge.
