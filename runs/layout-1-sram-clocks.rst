Layout run 1: SRAM clock pins on the register tree
==================================================

The five SRAMs are taken off the clock before the tree is built and hung
on it afterwards. This run compared six ways of hanging them, on the
placement that ``make place`` builds, with the tree built at a skew bound
of 25 ps. Each way was tried in a scratch session from ``3_place.odb`` up to
the tree and its reports, without timing repair. Each stage took about
10 s on 8 threads.

Offsets are the clock arrival at the SRAM clock pins less the mean arrival
at the registers, at the slow corner (mean 223 ps).

===  ===================================================  ==============
way  SRAM clock pins                                      offset (ps)
===  ===================================================  ==============
A    ``BUFx4f`` at the SRAM pin edge, fed like the        +29 to +63
     nearest leaf buffer
B    straight onto the nearest leaf net                   +33 to +70
C    ``BUFx12f`` beside the nearest leaf, fed like it     +11 to +27
D    as B, then the tree evened out again                 +16 to +19
E    as C, fed one level above the leaf                   -5 to +27
F    ``BUFx16f`` midway between leaf and SRAM             +10 to +25
===  ===================================================  ==============

Ways B and D load a leaf with two 25 fF clock pins and move its registers
too (D moved the register mean by 8 ps and took 6 ps of setup).

The nearest leaf buffer of the band 0 SRAM was behind a clock gate in
every way, and in E the band 2 SRAM was too, so the SRAM clock would have
been gated. The log showed it::

   up: driver g_band\[1\].u_deskew.u_stream_b.u_control_gate.u_cell ICGx1_ASAP7_75t_L

Fix
---

The flow takes the leaves from the free tree alone: buffers that the
clock port reaches through buffers and inverters, none behind a clock
gate, with an even number of inversions. Each SRAM gets a ``BUFx12f``
beside the nearest such leaf, fed one level above it (way E on the free
tree). With that, the offsets at the clock tree stage were -7 to +15 ps at
the slow corner and -3 to +14 ps at the fast one (run 3).
