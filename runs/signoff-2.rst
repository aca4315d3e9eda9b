Sign-off run 2: the hand-off layout
===================================

``make signoff`` ran in a fresh clone of commit ``9d90b1a`` with an empty
build folder, on 8 threads. It rebuilt synthesis, the layout of run 7 and
the hand-off views, compared the feed points, ran the whole sign-off, the
own checks and the proof of the final netlist, and took 15.2 minutes of
wall time. The final database, DEF and GDS of the clone equalled those of
the working build byte for byte, as they did in a first clone of commit
``3b7a187``.

The sign-off ended ``SIGNOFF PASS nlc: 29 passed; not applicable: lock,
frozen, antenna, rebuilt, levels``. The lock check had no locked limits to
compare in the clone. The same whole run in the working copy on the same
commit and layout ended ``SIGNOFF PASS nlc: 30 passed``, the lock check
among them, with the same figures. The report lines of the clone, in the
order they finished::

   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    6 of 6 items passed, 33 s
   PASS  placement    4 of 4 items passed, 38 s
   PASS  grid         7 of 7 items passed, 61 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  bench        13 of 13 items passed, 80 s
   PASS  crossings    2 of 2 items passed, 80 s
   PASS  macros       11 of 11 items passed, 91 s
   PASS  coverage     3 of 3 items passed, 107 s
   PASS  equiv        6 of 6 items passed, 111 s
   PASS  parasitics   3 of 3 items passed, 137 s
   PASS  electrical   13 of 13 items passed, 137 s
   PASS  corners      11 of 11 items passed, 138 s
   PASS  slack        36 of 36 items passed, 139 s
   PASS  mutants      2 of 2 items passed, 196 s
   PASS  lvs          7 of 7 items passed, 211 s
   PASS  exceptions   3 of 3 items passed, 302 s
   PASS  constrained  19 of 19 items passed, 302 s
   PASS  clocks       10 of 10 items passed, 302 s
   PASS  sdc          20 of 20 items passed, 303 s
   PASS  gatesim      20 of 20 items passed, 318 s
   PASS  drc          3 of 3 items passed, 361 s
   PASS  routing      6 of 6 items passed, 371 s
   PASS  power        3 of 3 items passed, 413 s
   PASS  rtl          7 of 7 items passed, 447 s
   PASS  ir           2 of 2 items passed, 540 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       11 of 11 items passed, 133 s
   PASS  record       16 of 16 items passed, 0 s

The own steps that followed printed::

   PASS scan shift: 9175 flops on 8 chains of 1146 to 1147, each scan_out matched after its length over 2358 cycles
   PASS reset x rtl: control outputs known at all 129 edges after a 2-cycle reset
   PASS reset x synthesis: control outputs known at all 129 edges after a 2-cycle reset
   PASS slvt share: 0.91% (466 of 50929 standard cells, limit 35%; left out 5 BLOCK, 3407 CORE_WELLTAP, 308358 CORE_SPACER)
   floorplan and scan of the final layout: 38 passed, 0 failed
   checks: 0 of 5 failed
   PASS equivalence: build/equiv-final/nlc_logic.v proved equal to the RTL

The feed-point comparison passed before the sign-off began.

Figures
-------

=============================== ==================================
figure                           value
=============================== ==================================
setup slack, func at SS          +76.8 ps
hold slack at FF, both modes     +14.3 ps, goal +10 ps
hold slack at TT and SS          +23.6 ps, +38.2 ps
setup slack, shift at SS         +5.71 ns
clock latency, skew              217 ps, 16.7 ps
port registers from the mean     8.6 ps at most
clock-pin slew                   33.3 ps
power of the workload            78.6 mW, 45.0 mW of it in the SRAMs
static IR drop                   0.88% (6.2 mV)
synthesized cells                43,841
cells of the final layout        50,929
utilization of the core          49.9%
wire length                      260,393 um
lines and branches covered       99.2%, 98.3%
mutants caught                   96.7%, 100% of the control ones
planted faults caught            11 of 11
bench figures                    4.0 symbols a cycle, latency 22
=============================== ==================================

What was not judged
-------------------

Antenna rules are not judged, since the kit has none. The DRC deck checks 40
of the die's 200 windows, and 19,401 markers of rules that stock blocks also
break are counted apart and not judged. The SRAMs have typical timing views
and no layout, so they are black boxes in DRC and LVS and their timing and
power are estimates. The ``rtl`` check leaves 1,351 of its 28,323 compare
points to 20,000 random cycles, and the proof of ``make equiv-final``
covers the final netlist in full with ``scan_en`` at 0. Mutant 5 of the
draw survives, and ``make queue-proof`` shows that it changes no output.
The power figure leaves out glitch power, since the activity comes from a
run without cell delays.
