Layout run 5: the layout that sign-off read
===========================================

Runs 3 and 4 together: port buffers on the scan outputs, the SRAMs hung on
the free tree, the tree evened out again, and repair with a hold margin of
5 ps. The flow is that of commit ``dace5ec``, on the placement that
``make place`` builds. Every stage is repeatable: a second pass gave
byte-identical databases, DEF and GDS.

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

Sign-off by group
-----------------

Each group ran with a scratch configuration that adds the lines of
``build/layout/SIGNOFF_TOML_NEEDED.txt`` to the committed one.

==========================  =======  ======  ===========================================
groups                      result   time    key lines
==========================  =======  ======  ===========================================
slack, electrical, clocks   pass     6 min   hold at FF +5.6 ps, 0 of 322 port registers
                                             over, clock pin slew 33.0 ps at TT
placement, macros, grid,    pass     7 min   utilisation 49.3%, IR drop 0.88% (6.2 mV),
routing, power, ir                           0 router violations, power 78.2 mW
antenna                     N/A              the kit has no antenna rules
drc, lvs                    pass     5 min   drc on 40 of the die's 200 windows
==========================  =======  ======  ===========================================

Open points
-----------

* The hold margin at the fast corner is 5.6 ps, which leaves little for a
  change of extraction or of the SRAM views.
* DRC checks a sample of 40 windows, and 19,668 markers in 12 rules that
  stock blocks also break are not judged.
* The SRAMs are black boxes in the GDS, and their timing comes from
  typical views only.
* The supply feed points assume the chip's M8 pairs start 5.4 um above
  the block's lower edge.
* The routed netlist has not been proved equivalent to the RTL; the proof
  of the flow still stops at the stitched placement netlist.
