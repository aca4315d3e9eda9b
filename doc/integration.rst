NLC integration notes
=====================

The NLC block is delivered as one flat hard macro with a single clock, a
synchronous reset and eight scan chains. These notes give what the top-level
owner needs to place, supply, time and test it. The function and the ports
are given in the specification and the interface description.

Views
-----

``make handoff`` writes every view into ``build/handoff`` from the final
database.

================== ===================================================
file                content
================== ===================================================
``nlc.gds``         layout, cells as instances of the kit's cells
``nlc.lef``         abstract, pins on M4, supplies on M7
``nlc_SS.lib``      timing view at SS 0.63 V 100 C
``nlc_TT.lib``      timing view at TT
``nlc_FF.lib``      timing view at FF
``nlc.v``           final netlist with scan
``nlc.spef``        parasitics of the final layout
``nlc.sdc``         functional constraints as applied to the block
``pin_order.txt``   every pin with its layer and place, north to south
================== ===================================================

Each timing view is written in a session that loads its own corner alone,
from the functional constraints without input drivers, so that the top's
drivers are not counted twice. The SRAMs have typical views only, so every
figure that rests on them is an estimate.

Outline and pins
----------------

The block is 98.82 um wide and 197.64 um high, with its long edge to the
west. All 317 signal pins are on M4 at the west edge, in the bit order of
the symbol spine from north to south: ``in_sym[0]`` to ``in_sym[127]``,
``in_valid``, ``in_frame``, ``in_hold``, the ``cfg_in`` group, ``rst_n``,
``clk``, ``scan_en`` and ``scan_in``, then ``scan_out``, the ``cfg_out``
group, ``out_valid`` and ``out_sym[0]`` to ``out_sym[127]``. Inputs lie on
the north half and outputs on the south half. Signals use M1 to M7 only, so
M8 and M9 are free over the whole block.

Supplies
--------

The supply pins are the block's vertical M7 straps, VDD and VSS in pairs.
The chip grid is expected to drop onto them from M8 straps running east to
west, a VDD and VSS pair every 10.8 um, the first VSS strap 5.4 um above the
block's lower edge. Sign-off computes the static drop with feed points at
those 198 crossings per net. The drop limit is 3% per rail for the block
alone, and a top that adds its own drop must share the limit between the
levels.

Clock and reset
---------------

``clk`` enters at the west pin and drives one balanced tree. The mean clock
arrival at the registers is about 217 ps at SS and 127 ps at FF, and every
register on a port path lies within 9 ps of it. The SRAM clock pins are hung
on the register tree, within 10 ps of the mean. Port budgets count from the
mean arrival, so a top that times the block from its timing views sees the
insertion delay in every arc.

``rst_n`` is sampled by a port register and must stay low for at least two
cycles. Scan shift runs at 100 MHz on the same clock with ``scan_en`` high.
The eight chains hold 1,146 or 1,147 flops each and run from ``scan_in[i]``
to ``scan_out[i]``. The flops have inverting outputs, so a chain inverts
where it passes an odd number of them. The chains have no lockup latches,
since there is one clock. They are stitched along the clock tree, so
consecutive flops mostly share a leaf, and a top that reorders them must
expect more hold buffers on the shift paths.

Hold inside the block is signed off with at least +10 ps at FF in both modes
(+14.3 ps in sign-off run 2), which leaves room for flat timing at the top
with one set of RC rules and the SRAMs' typical views.

Constraints for the top
-----------------------

The block's own budgets are those of the interface description (input delay
400 ps for symbols, 500 ps for hold and reset, 550 ps for configuration;
output delay 450 ps for symbols and 550 ps for configuration, all at
1.0 GHz). The top must deliver its inputs and take its outputs within the
rest of the period. In mode ``shift`` every port has 4.0 ns of the 10 ns
period outside the block.
