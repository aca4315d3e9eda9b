Layout run 5: the layout that sign-off read
===========================================

Runs 3 and 4 together: port buffers on the scan outputs, the SRAMs hung on
the free tree, the tree evened out again, and repair with a hold margin of
5 ps. The flow is that of commit ``dace5ec``, on the placement that
``make place`` builds. Its later changes add checks and leave the layout
as it is: a second pass gave a byte-identical database and DEF at every
stage. The GDS first carried time stamps, and is written
without them since, so that it repeats too.

===========================  ============  =================================
stage                        wall time     result
===========================  ============  =================================
clock tree and repair        34 s          3,605 hold buffers, 5 buffers
global route and repair      18 s          0 overflow, 661 hold buffers
detailed route and repair    16 s          0 violations, 0 wiring faults
fill and final               9 s           every row filled
GDS merge                    7 s           128 cells, both SRAMs empty
===========================  ============  =================================

The tree has 673 buffers, 552 of them leaves, and reaches 9,175 registers
and nine SRAM clock pins. The global router's first routes overflowed on
936 edges, which its further iterations cleared. The tightest area is at
the deskew column, at 94% of what the router can fill.

Timing
------

The flow's figures are on extracted wires, sign-off's on its own
extraction. Slack is in ps.

=============================  ========  ========
figure                         flow      sign-off
=============================  ========  ========
setup, func, slow              +62.2     +69.0
hold, func, slow               +20.2     +20.4
hold, func, fast               +5.9      +5.6
hold, shift, fast              +5.9      +5.6
clock skew                                19.7
port registers, widest offset  +7.3      6.5
clock pin slew, typical                  33.0
=============================  ========  ========

The worst setup path runs from the coefficient bank through the carry chain
of a multiplier, as in synthesis. The worst hold ends at a scan input::

   setup/func/SS  0.069011 ns (at least 0), u_backend.g_band[0].u_correction.bank[89]$_SDFF_PP0_/QN to u_backend.g_band[0].u_correction.g_polarization[1].g_group[2].u_multiply.low_re[11]$_DFF_P_/D
   hold/func/FF   0.005612 ns (at least 0), g_band[3].u_deskew.stream_symbol[10]$_DFF_P_/QN to u_backend.g_band[2].u_correction.g_polarization[1].g_group[2].u_multiply.product_re[9]$_DFF_P_/SI

Sign-off
--------

Every run used the committed configuration with the final DEF, the GDS
and the feed points added in a scratch copy, the same lines that the
configuration now holds. The groups
ran first, one at a time, and then the whole sign-off (about 11 minutes).

==========================  =======  ======  ===========================================
groups                      result   time    key lines
==========================  =======  ======  ===========================================
slack, electrical, clocks   pass     6 min   hold at FF +5.6 ps, 0 of 322 port registers
                                             over, clock pin slew 33.0 ps at TT
placement, macros, grid,    pass     7 min   utilisation 49.3%, IR drop 0.88% (6.2 mV),
routing, power, ir                           0 router violations, power 78.2 mW
antenna                     N/A              the kit has no antenna rules
drc, lvs                    pass     5 min   drc on 40 of the die's 200 windows
whole sign-off              fail     11 min  28 passed, record failed, 5 N/A
==========================  =======  ======  ===========================================

The whole run ended::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for nlc: run once with --record, and commit it
   SIGNOFF FAIL nlc (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The GDS written without time stamps passed drc and lvs again on its own.
The record row comes from a run of the committed configuration with
``--record``, which has not been made.

The routed netlist, with the fill and tap cells taken out, was proved
equal to the RTL with the scan enable held low, by the proof of the flow
run on a copy in a scratch folder::

   Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0; ... boxes, compared at their pins alone: 5

Open points
-----------

* The hold margin at the fast corner is 5.6 ps, which leaves little for a
  change of extraction or of the SRAM views.
* DRC checks a sample of 40 windows. A second draw (``--seed 2``) passed
  on 40 more, which may overlap the first, so at most 80 of the 200
  windows were seen. About 19,000 markers in rules that stock blocks also
  break are not judged.
* The SRAMs are black boxes in the GDS, and their timing comes from
  typical views only.
* The supply feed points assume the chip's M8 pairs start 5.4 um above
  the block's lower edge.
* The proof of the flow and CI still stop at the stitched placement
  netlist. The routed one was proved once by hand, as above.
* The clock tree stage now stops when a port register lies over 30 ps
  from the mean clock arrival. With the bound set to 5 ps on a scratch
  copy it stopped as it should (``a port register lies 7.7 ps from the
  mean clock arrival``).
