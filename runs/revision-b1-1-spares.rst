Revision B1 run 1: sticky STATUS flags from revision B's spares
===============================================================

Run 1 is the first and only attempt at the change of revision B1. It opens
revision B's final database (``build/b/layout/6_final.odb``) and makes the
two sticky STATUS flags of the specification's section on revision B1 from
revision B's spare cells with ``flow/eco_b1.tcl``, in the metal layers
alone. ``make signoff REVISION=b1`` runs it as the layout stage of the
revision (``flow/revisions/b1_rules.mk``), after revision B's layout.

What the change takes
---------------------

Before the first edit the script finds, by query of the database, the
registers that revision B's netlist already has for every term:

* the response queue's first stage ``u_config.u_queue.delay_entry``, whose
  D pins carry the reply entering the queue: valid, status (bits 29:27),
  argument (bits 26:19), the length bit 0 of an ok register read, and the
  data bits 12:11 (entry bits 15 and 14), which revision B ties to 0
  through constant registers that synthesis kept;
* the parser's registered word valid, first flag and open-packet state
  (``u_config.in_valid``, ``u_config.in_first``,
  ``u_config.u_parser.open``), read from their QN pins;
* the configuration unit's registered reset, from the copy in its buffer
  tree nearest the queue (``net853``, 5.3 um away).

::

   eco: reset taken from net853, 5.3 um from the queue
   eco: clock leaf clknet_leaf_131_clk, 12 pins
   eco: flags in module spare_2_3, 12.2 um from the queue
   eco: 22 spare cells used, 47 nets to route
   eco: 55795 nets held as special wiring
   eco: 0 router violations

The flags are the two flops of spare module ``spare_2_3``, the nearest to
the queue's first stage, with their clock pins moved from the tie net to
``clknet_leaf_131_clk``, the ungated leaf that clocks the first stage's
data bits. They are renamed to ``u_config.u_queue.refused_flag$_SDFF_PP0_``
and ``u_config.u_queue.dropped_flag$_SDFF_PP0_``, the names that synthesis
gives the registers of the patched RTL. The logic uses 20 spare gates of
four more modules (``spare_config_0_0``, ``spare_config_0_1``,
``spare_2_4``, ``spare_1_5``):

================== ===== ====================================================
cell                used  function
================== ===== ====================================================
DFFHQNx1            2     the two flags
NOR2x1, NAND2x1     10    decode of an ok read of argument 5 at the first
                          stage from length bit 0 and all eight argument bits
OAI21x1, AOI21x1    5     set terms: a reply not ok entering the queue, a
                          word outside a packet without the first flag
AO22x1              4     each flag's next state with reset, and each flag
                          into its data bit, selected by the STATUS read
INVx1               1     the STATUS read, low active
================== ===== ====================================================

``views/b1/spares_used.txt`` gives each cell with its pins and function.

The 47 rerouted nets are the 22 new nets of the change, the 16 existing
signal nets that it taps (the first stage's valid, status, argument and
length bit 0, and the parser's three registers), the two nets that fed the
first stage's data bits 12:11 and now drive nothing, the reset net, the
five modules' tie nets, whose loads the change took, and the clock leaf. Every other net's wiring was held as special wiring in a scratch
session while these were routed; their routing was then spliced into
revision B's DEF (``flow/def_splice.py``) and the database written from it
(``flow/eco_finish.tcl``). The stage took about 20 s on 8 threads, GDS
included.

Slack before and after
----------------------

``make eco-paths REVISION=b1`` times, on the flow's extraction, every path
through the changed nets and every register of the leaf that the flops
joined, on revision B's final database and on B1's:

=================================== ========== ============ =========== =========== ==========
paths                               scene      setup before setup after hold before hold after
=================================== ========== ============ =========== =========== ==========
registers of the leaf, captured     func_fast  +793.0       +639.8      +13.5       +13.2
registers of the leaf, captured     func_slow  +635.3       +334.2      +38.6       +37.2
registers of the leaf, launched     func_fast  +885.8       +867.4      +13.5       +13.2
registers of the leaf, launched     func_slow  +801.6       +771.4      +38.6       +37.4
through the changed nets            func_fast  +660.4       +639.8      +16.9       +23.9
through the changed nets            func_slow  +377.1       +334.2      +46.2       +58.4
=================================== ========== ============ =========== =========== ==========

The shift mode's figures are the same less the shift period's extra
9,000 ps of setup. The leaf's worst hold at FF went from +13.5 to +13.2 ps,
above the +10 ps target, and no path of the change comes near a limit, so
no spare buffer or inverter was needed for hold or setup. The whole
layout's slack is unchanged on the flow's timing (setup +62.4 ps at SS,
hold +12.9 ps at FF, as revision B).

The sign-off's ``frozen`` check against revision B's final DEF, keeping
base layers, pins, pin order and outline, passed with 2 cells added and
2 removed (the two spare flops under their new names), none resized or
moved, and 47 nets rerouted. ``make check-masks REVISION=b1`` found 10 of
37 layers changed, all metal or via (M2 to M6, V1 to V5).

The final-netlist proof
-----------------------

The proof of the final netlist against the RTL takes the stages of the
synthesis that the layout was made from as hints. B1's layout is revision
B's synthesis with a change made in metal, so neither synthesis fits it:
with B1's stages the proof paired no registers, and with revision B's
stages against B1's RTL it ended twice without a verdict. It is therefore
made in two steps: the layout's netlist against B1's synthesized netlist
(every register pairs by name, since the used flops carry the names that
synthesis gives), and that netlist against B1's RTL with its own stages, as
for every other layout. Both steps prove equal.
