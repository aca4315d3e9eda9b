Placement run 1: first placement of the full design
===================================================

The first synthesized netlist at ``GROUPS`` = 3 (43,846 cells) was placed
with the floorplan, scan and placement scripts of the flow::

   make place

The floorplan came out at 98.82 x 197.64 um with 46.1% starting
utilization. All 9,175 flops were swapped for scan flops and stitched into
eight chains of 1,146 or 1,147 flops. The placement log read::

   scan: scan_en reaches 9268 pins through 212 buffers, at most 68 on a net
   place: setup WNS 56.9 ps, TNS 0.0 ps at SS, 44759 cells, 1.8% SLVT

Timing is with ideal clocks, estimated wires, 5% derates, 10% on the SRAMs
and 30 ps of setup uncertainty. The worst paths run from a coefficient bank
register into the first stage of a complex multiplier, where a carry chain
of full adders takes most of the period (about 600 ps), so logic and not
wire sets them. Input ports had +333 ps of slack, output ports +253 ps and
the SRAM paths about +700 ps. A trial global route showed no overflow, with
92% use over the deskew column at its worst.

The placement is within 5% of the period with margin, so no RTL change was
made for timing. Hold was not repaired at this stage (-13.6 ps with ideal
clocks); the clock tree stage repairs it.
