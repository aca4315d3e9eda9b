Synthesis at GROUPS 1 to 3
==========================

The first synthesis of the full RTL sets ``GROUPS``, the number of
coefficient groups per output. Each value was synthesized from a copy of
the RTL in which only the package value differs, with the functional
constraints (1.0 ns at the slow corner) and the synthesis settings of the
flow. The RTL and scripts are those of commit ``e4f4902``.

::

   make groups

The table is written to ``build/groups/groups.txt`` and the figures of each
run to ``build/groups/N/summary.txt``.

Results
-------

======  ===========  ======  ===============  ================  =========
GROUPS  logic cells  cells   cell area (um2)  with SRAMs (um2)  registers
======  ===========  ======  ===============  ================  =========
1       29,616       29,625  4,576.9          5,838.1           6,151
2       37,742       37,751  5,792.0          7,053.3           7,831
3       43,828       43,846  6,737.3          7,998.5           9,175
======  ===========  ======  ===============  ================  =========

Logic cells leave out buffers and tie cells. The cell count takes every
instance, the five SRAM macros included, and the cell area leaves the
macros out.

``GROUPS = 3`` lies nearest 50,000 cells, 6,154 short of it, against 12,249
short at 2. A step of ``GROUPS`` adds 8,126 cells from 1 to 2 and 6,095
from 2 to 3. The counts are taken before the scan swap, the clock tree and
the hold repair at the SRAM pins, which add cells in layout.

Timing at GROUPS = 3
--------------------

The synthesis estimate, with wires, clock tree and port buffers and a late
derate 5% above the constraints, meets 1.0 ns with 1 ps to spare. The
timing report (ideal clock, wires by fanout, the derates of the
constraints) misses on 40 endpoints, all in the first stage of the complex
multipliers of the correction units:

===============================================  =========  ==========
path                                             endpoints  worst (ps)
===============================================  =========  ==========
coefficient bank to ``high_re`` of the multiply  19         -33.6
coefficient bank to ``high_im`` of the multiply  21         -30.6
===============================================  =========  ==========

::

   Endpoint u_backend.g_band[1].u_correction.g_polarization[1].g_group[0].u_multiply.high_re[11]$_DFF_P_/D, slack -33.6393
   Startpoint u_backend.g_band[1].u_correction.bank[55]$_SDFF_PP0_/CLK, rising edge of clk
     169.9449   169.9449 ^     28    21.1934   251.1884  ...bank[55]$_SDFF_PP0_/CLK -> QN (DFFHQNx1_ASAP7_75t_L)

The bank bit drives 28 loads from the smallest flop, and the rest of the
path is the carry chain of the sum of products with one coefficient half.
The total negative slack is -526.5 ps.

First run and the settings that followed
----------------------------------------

The first sweep gave nearly the same counts (29,734, 37,672 and 43,766
cells) but a worst slack of -2.43 ns in the timing report at every value.
The cause was one bit of the deskew write slot, which drives a 32-pin half
of the SRAM write mask. Synthesis left the net without buffers for layout,
so the report saw 179 fF on one flop and a 2 ns slew. Synthesis now buffers
every net with 16 or more data pins, and adds the 5% late derate so that
the register paths leave placement some margin.

=====================================  ==========  ======
GROUPS = 3                             first run   final
=====================================  ==========  ======
cells                                  43,766      43,846
worst slack in the timing report (ps)  -2,431.9    -33.6
failing endpoints                      613         40
total negative slack (ps)              -574,680.6  -526.5
=====================================  ==========  ======

Not checked here
----------------

The slack figures of synthesis are estimates. Setup and hold with a built
clock tree and extracted wires are judged after layout. The SLVT share
(3.3% of the standard cells at ``GROUPS = 3``) is measured again on the
final layout.
