Release 1.0
===========

Release 1.0 is commit ``d7752c2``, with the RTL frozen at ``ead038a`` and
the layout of layout run 7. ``make signoff SIGNOFF_FLAGS=--release
THREADS=8`` ran in a fresh clone of that commit with an empty build folder.
It rebuilt synthesis, the layout, the hand-off views and the feed points,
ran the whole sign-off with the release bars, the seven own checks, the
proof of the final netlist and the comparison of the timing views with the
sign-off's flat timing. It exited 0 after 860 s of wall time (14.3
minutes), 10.5 of them in the sign-off command. The final database, DEF and
GDS equalled those of the working build byte for byte, and so did the
committed views.

Sign-off
--------

The sign-off ended ``SIGNOFF PASS nlc: 31 passed; not applicable: frozen,
antenna, levels``. The lock check passed in the clone, and the rebuilt
check held the five committed views to the ones just built. The report
lines, in the order they finished::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    6 of 6 items passed, 33 s
   PASS  placement    4 of 4 items passed, 38 s
   PASS  grid         7 of 7 items passed, 54 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  bench        13 of 13 items passed, 70 s
   PASS  crossings    2 of 2 items passed, 76 s
   PASS  macros       11 of 11 items passed, 92 s
   PASS  equiv        6 of 6 items passed, 99 s
   PASS  coverage     3 of 3 items passed, 109 s
   PASS  parasitics   3 of 3 items passed, 127 s
   PASS  electrical   13 of 13 items passed, 128 s
   PASS  slack        36 of 36 items passed, 131 s
   PASS  corners      11 of 11 items passed, 132 s
   PASS  lvs          7 of 7 items passed, 186 s
   PASS  mutants      2 of 2 items passed, 186 s
   PASS  exceptions   3 of 3 items passed, 278 s
   PASS  clocks       10 of 10 items passed, 278 s
   PASS  constrained  19 of 19 items passed, 278 s
   PASS  sdc          20 of 20 items passed, 278 s
   PASS  gatesim      20 of 20 items passed, 292 s
   PASS  routing      6 of 6 items passed, 298 s
   PASS  drc          3 of 3 items passed, 337 s
   PASS  power        3 of 3 items passed, 384 s
   PASS  rtl          7 of 7 items passed, 392 s
   PASS  ir           2 of 2 items passed, 504 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       13 of 13 items passed, 122 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS nlc: 31 passed; not applicable: frozen, antenna, levels

The record check found every main figure within its tolerance of
``runs/signoff.csv``, which was left as recorded in sign-off run 2.

Own steps
---------

The steps of ``make signoff`` that follow the sign-off command printed::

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

The feed-point comparison runs ahead of the sign-off command. The view
comparisons equalled those of views run 1.

Figures
-------

======================================= ==========================
figure                                   release run
======================================= ==========================
setup slack, func, SS                    +76.8 ps
hold slack, func, SS / TT / FF           +38.2 / +23.6 / +14.3 ps
hold slack, shift, FF                    +14.3 ps
setup slack, shift, SS                   +5.71 ns
mean clock arrival, SS / TT / FF         217.3 / 160.1 / 128.1 ps
port register offset, at most            8.6 ps (FF)
power, workload at TT                    78.6 mW, SRAMs 45.0 mW
static drop at TT, VDD / VSS             0.88% / 0.83%
synthesized cells                        43,841
placed cells                             50,929
utilization, routed                      49.9%
die area                                 19,531 um2
coverage, lines / branches               99.2% / 98.3%
mutants caught, all / control            96.7% / 100%
======================================= ==========================

Power and drop at SS
--------------------

The sign-off signs power at TT. For the integration notes, the same
configuration ran the power and drop checks at SS on the same layout in
the working copy, with the sign-off configuration of commit ``e695f7b``::

   signoff run signoff/nlc.toml -D power_corner=SS --only power,ir --out build/signoff/power-ir-SS

   PASS  power        3 of 3 items passed, 233 s
   PASS  ir           2 of 2 items passed, 406 s
   SIGNOFF PARTIAL nlc (not signed off): 2 passed; not run: ...

It gave 73.15 mW on the workload at SS (leakage 1.23 mW, SRAMs 44.97 mW),
and a drop of 6.86 mV (1.09%) on VDD and 6.49 mV (1.03%) on VSS, both at
the coefficient SRAM.

Estimated or not run
--------------------

* Every timing and power figure that passes through the SRAMs is an
  estimate: they have typical views only, timed with a 10% derate, and
  their power is the Liberty figure plus 4 mW each.
* The drop assumes ideal feed points where the chip's M8 pairs are
  expected to cross the M7 straps, the first pair 5.4 um above the lower
  edge.
* The sign-off's comparison of the final netlist with the RTL leaves 1,351
  of 28,323 compare points to 20,000 random cycles. The proof of
  ``make equiv-final`` covers the final netlist in full, with ``scan_en``
  at 0.
* DRC ran on 40 of the die's 200 windows, as the sign-off draws them.
* No top was timed. The views were compared with flat timing of the block
  inside a wrapper, and crosstalk was modelled in neither.
* The drop and power at SS were run in the working copy, not in the clone.
