Release 1.1
===========

Release 1.1 is commit ``a4cb54c``. It keeps release 1.0 as released and adds
the 1.2 GHz grade, built from the same RTL (frozen at ``ead038a``) and
scripts with ``GRADE=1g2``. A fresh clone of that commit, with an empty
build folder, ran::

   make signoff SIGNOFF_FLAGS=--release THREADS=8
   make signoff GRADE=1g2 SIGNOFF_FLAGS=--release THREADS=8

one after the other. Each rebuilt synthesis, the layout, the hand-off views
and the feed points, ran the whole sign-off with the release bars, the
seven own checks, the proof of the final netlist and the comparison of the
timing views with the sign-off's flat timing, and the grade's also ran
``make check-grade``. Both exited 0.

============================== ============== ==============
figure                          release 1.0    1.2 GHz grade
============================== ============== ==============
wall time                       1,161 s        1,172 s
sign-off verdict                ``SIGNOFF      ``SIGNOFF
                                PASS nlc:      PASS nlc_1g2:
                                31 passed``    31 passed``
faults caught                   13 of 13       14 of 14
own checks failed               0 of 7         0 of 7
============================== ============== ==============

The final database, DEF, GDS and netlist of release 1.0 equalled those of
the release 1.0 run byte for byte, and those of the grade equalled the
working build of grade run 3 byte for byte. The rebuilt check held each
grade's five committed views to the ones just built, and the record check
found every main figure of each within its tolerance of ``runs/signoff.csv``.
The lock check passed with both locked limit files.

Sign-off of release 1.0
-----------------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    6 of 6 items passed, 41 s
   PASS  placement    4 of 4 items passed, 44 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  grid         7 of 7 items passed, 64 s
   PASS  bench        13 of 13 items passed, 78 s
   PASS  crossings    2 of 2 items passed, 98 s
   PASS  macros       11 of 11 items passed, 112 s
   PASS  equiv        6 of 6 items passed, 126 s
   PASS  coverage     3 of 3 items passed, 131 s
   PASS  parasitics   3 of 3 items passed, 154 s
   PASS  electrical   13 of 13 items passed, 154 s
   PASS  slack        36 of 36 items passed, 157 s
   PASS  corners      11 of 11 items passed, 157 s
   PASS  mutants      2 of 2 items passed, 220 s
   PASS  lvs          7 of 7 items passed, 233 s
   PASS  routing      6 of 6 items passed, 345 s
   PASS  exceptions   3 of 3 items passed, 357 s
   PASS  constrained  19 of 19 items passed, 357 s
   PASS  clocks       10 of 10 items passed, 358 s
   PASS  sdc          20 of 20 items passed, 358 s
   PASS  gatesim      20 of 20 items passed, 382 s
   PASS  drc          3 of 3 items passed, 418 s
   PASS  rtl          7 of 7 items passed, 478 s
   PASS  power        3 of 3 items passed, 539 s
   PASS  ir           2 of 2 items passed, 695 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       13 of 13 items passed, 152 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS nlc: 31 passed; not applicable: frozen, antenna, levels

Sign-off of the 1.2 GHz grade
-----------------------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 51 s
   PASS  placement    4 of 4 items passed, 54 s
   PASS  structure    6 of 6 items passed, 56 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  bench        13 of 13 items passed, 80 s
   PASS  grid         7 of 7 items passed, 82 s
   PASS  macros       11 of 11 items passed, 110 s
   PASS  crossings    2 of 2 items passed, 116 s
   PASS  equiv        6 of 6 items passed, 146 s
   PASS  coverage     3 of 3 items passed, 148 s
   PASS  parasitics   3 of 3 items passed, 164 s
   PASS  electrical   13 of 13 items passed, 165 s
   PASS  slack        36 of 36 items passed, 169 s
   PASS  corners      11 of 11 items passed, 171 s
   PASS  lvs          7 of 7 items passed, 260 s
   PASS  mutants      2 of 2 items passed, 317 s
   PASS  routing      6 of 6 items passed, 380 s
   PASS  exceptions   3 of 3 items passed, 390 s
   PASS  clocks       10 of 10 items passed, 390 s
   PASS  constrained  19 of 19 items passed, 390 s
   PASS  sdc          20 of 20 items passed, 391 s
   PASS  gatesim      20 of 20 items passed, 396 s
   PASS  drc          3 of 3 items passed, 443 s
   PASS  power        3 of 3 items passed, 483 s
   PASS  rtl          7 of 7 items passed, 586 s
   PASS  ir           2 of 2 items passed, 649 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       14 of 14 items passed, 191 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS nlc_1g2: 31 passed; not applicable: frozen, antenna, levels

Own steps
---------

Release 1.0 printed::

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

The 1.2 GHz grade printed::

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

Figures
-------

================================= ========================== ==========================
figure                             release 1.0                1.2 GHz grade
================================= ========================== ==========================
clock                              1000 ps                    833 ps
setup slack, func, SS              +76.8 ps                   +37.7 ps
hold slack, func, SS / TT / FF     +38.2 / +23.6 / +14.3 ps   +30.8 / +19.7 / +12.3 ps
hold slack, shift, FF              +14.3 ps                   +12.3 ps
setup slack, shift, SS             +5.71 ns                   +5.75 ns
mean clock arrival, SS / TT / FF   217.3 / 160.1 / 128.1 ps   215.9 / 158.4 / 126.3 ps
port register offset, at most      8.6 ps                     9.6 ps
power, workload at TT              78.6 mW, SRAMs 45.0 mW     90.3 mW, SRAMs 49.8 mW
leakage at TT                      0.71 mW                    0.76 mW
static drop at TT, VDD / VSS       0.88% / 0.83%              0.95% / 0.90%
synthesized cells                  43,841                     45,051
placed cells                       50,929                     50,559
SLVT share                         0.91%                      10.44%
utilization, routed                49.9%                      49.9%
die area                           19,531 um2                 19,531 um2
coverage, lines / branches         99.2% / 98.3%              99.2% / 98.3%
mutants caught, all / control      96.7% / 100%               96.7% / 100%
================================= ========================== ==========================

Power and drop of the grade at SS
---------------------------------

The sign-off signs power at TT. For the integration notes, the grade's
configuration then ran the power and drop checks at SS in the same clone,
on the layout just built, in 490 s::

   signoff run signoff/nlc_1g2.toml -D power_corner=SS --only power,ir --out build/1g2/signoff/power-ir-SS

   PASS  power        3 of 3 items passed, 267 s
   PASS  ir           2 of 2 items passed, 488 s
   figures: power_mw=84.092

It gave 84.1 mW on the workload at SS (leakage 1.51 mW, SRAMs 49.8 mW) and
a drop of 7.40 mV (1.17%) on VDD and 7.00 mV (1.11%) on VSS. The SS figures
of release 1.0 are those of its own release record.

Estimated or not run
--------------------

* Every timing and power figure that passes through the SRAMs is an
  estimate: they have typical views only, timed with a 10% derate, and
  their power is the Liberty figure plus 4 mW each.
* The drop assumes ideal feed points where the chip's M8 pairs are
  expected to cross the M7 straps, the first pair 5.4 um above the lower
  edge.
* The sign-off's comparison of the final netlist with the RTL leaves 1,351
  of 28,323 compare points of release 1.0, and 1,377 of the grade, to
  20,000 random cycles. ``make equiv-final`` proves each final netlist in
  full, with ``scan_en`` at 0.
* DRC ran on 40 of the die's 200 windows, as the sign-off draws them.
* No top was timed with either grade. The views were compared with flat
  timing of the block inside a wrapper, and crosstalk was modelled in
  neither.
* Later commits add the grade's layout picture and its make target, and
  change documents only.
