Sign-off run 1: the first routed layout
=======================================

The whole sign-off ran on layout run 5 (the layout flow of commit
``772c85a``, RTL frozen at ``ead038a``) with the configuration of commit
``1bd87a9``, and recorded its main figures in ``runs/signoff.csv``::

   signoff run signoff/nlc.toml --record --out build/signoff/nlc

It ended ``SIGNOFF PASS nlc: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``. The lines of the report, in the order
they finished::

   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    6 of 6 items passed, 39 s
   PASS  placement    4 of 4 items passed, 45 s
   PASS  grid         7 of 7 items passed, 63 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  bench        12 of 12 items passed, 92 s
   PASS  macros       11 of 11 items passed, 95 s
   PASS  crossings    2 of 2 items passed, 96 s
   PASS  coverage     3 of 3 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 133 s
   PASS  electrical   13 of 13 items passed, 158 s
   PASS  parasitics   3 of 3 items passed, 160 s
   PASS  slack        36 of 36 items passed, 163 s
           note: paths that touch fakeram7_128x64, fakeregfile_64x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 163 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  lvs          7 of 7 items passed, 237 s
   PASS  mutants      2 of 2 items passed, 249 s
   PASS  exceptions   3 of 3 items passed, 372 s
   PASS  clocks       10 of 10 items passed, 373 s
   PASS  constrained  19 of 19 items passed, 373 s
   PASS  sdc          20 of 20 items passed, 374 s
   PASS  routing      6 of 6 items passed, 403 s
   PASS  gatesim      18 of 18 items passed, 430 s
   PASS  drc          3 of 3 items passed, 448 s
   PASS  rtl          7 of 7 items passed, 463 s
   PASS  power        3 of 3 items passed, 498 s
   PASS  ir           2 of 2 items passed, 637 s
   PASS  goals        2 of 2 items passed, 0 s

Figures
-------

=============================== ==================================
figure                           value
=============================== ==================================
setup slack, func at SS          +69.0 ps
hold slack, func at FF           +5.6 ps (the worst of every mode
                                 and corner)
setup slack, shift at SS         +5.77 ns
clock latency, skew              216 ps, 19.7 ps
port registers from the mean     6.5 ps at most
clock-pin slew at TT             33.0 ps
power of the workload            78.2 mW, 45.0 mW of it in the SRAMs
static IR drop                   0.88% (6.2 mV)
synthesized cells                43,841
placed cells                     49,660
utilization of the core          49.3%
wire length                      254,189 um, none on M8 or M9
lines and branches covered       99.2%, 98.3%
mutants caught                   96.7%, 100% of the control ones
bench figures                    4.0 symbols a cycle, latency 22
=============================== ==================================

What was not judged
-------------------

Antenna rules are not judged, since the kit has none. The DRC deck checks a
sample of the die's windows, and about 19,700 markers of rules that stock
blocks also break are counted apart and not judged. The SRAMs have typical
timing views and no layout, so they are black boxes in DRC and LVS and their
timing is an estimate. No ECO and no frozen comparison applies yet.

Rebuild from a clean checkout
-----------------------------

``make signoff`` was then run in a fresh clone of commit ``60a21a2``, with
an empty build folder. It rebuilt synthesis, the layout to GDS and the
hand-off views in 12.5 minutes of wall time together with the sign-off, and
gave the same figures: ``SIGNOFF PASS nlc: 29 passed`` (the record check
now compared against ``runs/signoff.csv`` and passed), and ``checks: 0 of
4 failed``. The ``rtl`` check noted that 1,337 of its 28,323 compare points
(the first it names are product bits of the first multiplier stage) rest on
20,000 random cycles rather than a proof. ``equiv`` proved the final netlist
against the synthesized one with ``scan_en`` at 0, and the CI proves the
placed netlist against the RTL in the same mode.
