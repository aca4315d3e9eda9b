Layout run 4: the SRAM buffers load the tree
============================================

With the port buffers of run 3 in place, the tree came out differently,
and two SRAM buffers (bands 1 and 2) were fed from the same net,
``clknet_5_3_0_clk``, whose driver is a ``BUFx2``. The port registers
behind that branch lost 40 ps at the slow corner::

   tree: func_slow  mean clock arrival 233.8 ps, 322 port registers within +43.4 ps, SRAM clock pins +12 +12 +24 +24 +26 +26 +20 +20 -11

   55.27  214.71 ^ clkbuf_5_3_0_clk/Y (BUFx2_ASAP7_75t_L)
   48.09  262.80 ^ clkbuf_6_3__f_clk/Y (BUFx8_ASAP7_75t_L)

Sign-off wants registers on port paths within 5% of the period or 30 ps of
the mean arrival, so this run was stopped at the clock tree stage.

Fix
---

The tree is evened out once more after the SRAMs are hung, before timing
repair. Its two rounds kept a tree with 29 ps of skew at the slow corner,
and the stage then took 34 s.

=========================================  =============  ============
figure at the clock tree stage, slow       before         after
=========================================  =============  ============
port registers, widest offset (ps)         +43.4          -7.7
SRAM clock pins, offsets (ps)              -11 to +26     -6 to +10
setup WNS after repair (ps)                +57.7          +57.8
hold buffers                               not kept       3,605
=========================================  =============  ============
