Derivative D run 4: the signed layout
=====================================

Run 13 of ``runs/derivative-d-3-input-registers.rst`` is the layout of
derivative D. A clean build at commit ``fcbc109`` (``make handoff
REVISION=d`` into an empty build folder, 4 threads) gave the abstract, the
three timing views, the pin order and the spare list of ``views/d/`` byte
for byte, with flow figures of +50.9 ps setup at SS and +13.0 ps hold at FF
after the finishing stage. Its final DEF and GDS have the SHA-256
``1a38c166...`` and ``487f6ed1...``, and every later build of D gave the
same two files (``runs/release-1.5.rst``). The survey and the power and
drop run at SS below ran on that build.

The release 1.5 run's first sign-off of D, at commit ``69b1957``, passed
every group but one::

   SIGNOFF FAIL nlc_d (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

with ``arrival_mean_moved error the command fails without the fault: FAIL
clock arrival: cannot read build/d/arrival/SS.txt``. That planted fault
reads the arrival tables of D and of release 1.0, which ``make checks``
writes only after the sign-off; the working build had them from earlier
runs, a fresh clone does not. D's sign-off target now writes both tables
before the sign-off (``arrival-tables`` in ``flow/revisions/d_rules.mk``),
and the sign-off below is that of a fresh clone of commit ``73ef485``.

Sign-off
--------

``make signoff REVISION=d SIGNOFF_FLAGS=--release THREADS=8`` in a fresh
clone of commit ``73ef485`` with an empty build folder:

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

Figures
-------

================================== ==============================
figure                             derivative D
================================== ==============================
die area                           19,531 um2 (98.82 x 197.64 um)
setup slack, func, SS              +58.5 ps
hold slack, func, SS / TT / FF     +32.0 / +21.1 / +12.3 ps
hold slack, shift, FF              +12.3 ps
setup slack, shift, SS             +5.71 ns
mean clock arrival, SS / TT / FF   220.1 / 162.9 / 130.5 ps
port register offset, SS / TT / FF 4.9 / 5.4 / 6.3 ps
port skew                          6.3 ps
tree skew                          20.0 ps
worst clock slew at a register     36.2 ps at TT
power, workload at TT              76.60 mW
power, workload at SS              71.46 mW
static drop at TT, VDD / VSS       0.88% / 0.83%
static drop at SS, VDD / VSS       1.09% / 1.03%
synthesized cells                  44,611
standard cells, final              50,595
utilization, routed                51.6%
wire length                        275,704 um
spare cells                        882, 13.7 um reach
coverage, lines / branches         99.2% / 98.3%
mutants caught, all / control      100% / 100%
timing views against flat timing   6.8 ps at most (inputs' hold)
================================== ==============================

The SS power and drop come from ``signoff run signoff/nlc_d.toml --only
power,ir -D power_corner=SS`` on the clean build of this layout::

   PASS  power        3 of 3 items passed, 370 s
   PASS  ir           2 of 2 items passed, 594 s
   figures: power_mw=71.46

with the drop items ``drop/VDD 1.0889 % (at most 3), 6.86 mV`` and
``drop/VSS 1.0292 % (at most 3), 6.48 mV``, both at the coefficient SRAM.
On the hand-off parasitics ``make check-arrival REVISION=d`` read:

====== ============ ============ ======== ====================== ======================
corner  release 1.0  D            change   widest port register   release 1.0's widest
====== ============ ============ ======== ====================== ======================
SS      216.72 ps    218.93 ps    +2.21    4.70 ps, ``in_hold``   5.35 ps
TT      159.38 ps    161.90 ps    +2.52    5.44 ps, ``in_hold``   6.37 ps
FF      127.40 ps    129.63 ps    +2.23    6.37 ps, ``in_hold``   8.25 ps
====== ============ ============ ======== ====================== ======================

Worst setup paths at SS
-----------------------

``make survey REVISION=d SURVEY_SLACK_PS=120`` on the final layout and the
sign-off's SS parasitics (a sign-off run of the parasitics alone on the
clean build above) listed 319 endpoints below +120 ps, the worst at
+57.9 ps, all inside the correction and triplet engine units:

=====================================  =========  ============
unit                                   endpoints  worst slack
=====================================  =========  ============
``u_backend.g_band[3].u_correction``   83         +57.9 ps
``u_backend.g_band[2].u_correction``   81         +58.4 ps
``u_backend.g_band[1].u_correction``   76         +63.8 ps
``u_backend.g_band[0].u_correction``   77         +65.9 ps
``u_backend.g_band[2].u_engine``       2          +107.4 ps
=====================================  =========  ============

By kind, with the units folded over the bands:

=============================================================  =========  ============  =======================
start -> end                                                   endpoints  worst slack   cells on the worst
=============================================================  =========  ============  =======================
correction's coefficient bank -> multiplier partial products   204        +57.9 ps      19 to 22, one SLVT
multiplier products -> correction's value registers            95         +65.8 ps      20 to 22, none SLVT
correction's group registers -> multiplier partial products    18         +72.6 ps      16 to 21
engine's window decision -> engine's value registers           2          +107.4 ps     16, one SLVT
=============================================================  =========  ============  =======================

These are derivative C's kinds of path in the same proportions (C: 323
endpoints, worst +65.2 ps). No path from or to a port, a register file or
an SRAM is within 120 ps of failing, so the deeper register files and the
taller column cost no setup margin at the column or the block's edge. The
survey times with the layout tool on the sign-off's parasitics; the
sign-off's own slack is +58.5 ps.

Weaknesses found
----------------

* On the sign-off's own parasitics the clock check reads the widest port
  register 4.9 ps from the mean at SS, where release 1.0's sign-off read
  4.6 ps. The arrival check, which reads both layouts on the hand-off
  parasitics, gives 4.7 ps against release 1.0's 5.3 ps and passes, and the
  sign-off's port skew goal (8.55 ps) is met with 6.3 ps. The two
  extractions differ by a few tenths of a ps on the port leaves; the
  project's bound is the arrival check's.
* A second mutant draw on D's copies leaves two mutants alive
  (``signoff/pending``, ``derivative_d_mutant_draw_seed3``).
* The RTL and bench copies in ``build/d`` are made once from the frozen
  files and the patches. A copy edited by hand in the build folder is not
  made again until a patch or a frozen file changes, so a stale copy can
  outlive a planted fault in a working build. A fresh clone is not
  affected.
