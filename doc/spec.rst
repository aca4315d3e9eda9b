NLC block specification
=======================

The NLC block is a four-band perturbation nonlinearity compensator for a
coherent optical receiver. In every open cycle it takes one dual-polarization
symbol for each of four bands, aligns the bands by a programmed skew, makes
tentative 16QAM decisions, forms triplet products of decided symbols, weights
them with programmed complex coefficients and adds the rounded correction to
each symbol. It is built in ASAP7 as one flat block for 1.0 GHz at the slow
corner (SS, 0.63 V, 100 C). The chip carries 32 instances.

The ports, the configuration packets and the registers are given in the
interface description.

Terms
-----

Slot
   The four bands' symbols, their valid bit and frame marker, presented
   together in one cycle with ``in_hold`` low.

Open cycle
   A cycle whose registered hold is low. Every pipeline register of the
   symbol stream loads on the edge that ends an open cycle and keeps its
   value on every other edge.

Bubble
   A slot with ``in_valid`` low. It keeps its place in the stream.

Marker
   A slot with ``in_valid`` and ``in_frame`` both high.

Aligned time
   The index that the deskew gives to the stream of each band. At aligned
   time t band b presents its slot ``t - skew[b]`` while its skew is
   constant. The decisions of all bands at one aligned time are combined.

Sequence number
   Every slot gets the number of slots accepted before it since the end of
   reset, modulo 256.

Function
--------

Symbol format
~~~~~~~~~~~~~

Symbol bit ``32*b + 16*p + 8*q + i`` carries band b, polarization p (0 is X),
part q (0 is I) and bit i. Every part is an 8-bit two's-complement sample.

Slicer
~~~~~~

Each part x is decided to one of four levels.

========================== ======= ====
sample                      level  code
========================== ======= ====
x < -64                      -3     0
-64 <= x < 0                 -1     1
0 <= x < 64                  +1     2
x >= 64                      +3     3
========================== ======= ====

A decided symbol is two 2-bit codes per polarization (I in the low pair). A
decided slot carries the valid bit of its slot. Level and code are related by
``level = 2*code - 3``.

Triplet terms
~~~~~~~~~~~~~

Each output (band b, polarization p) has exactly 12 terms. A term is

   T = d1 * d2 * conj(d3)

where d1, d2 and d3 are complex decided symbols of one source band, at the
aligned times t plus the term's offsets. A factor marked *same* has the
output's polarization p and one marked *other* has polarization 1 - p. All
offsets lie within plus or minus 8 and the third offset is the sum of the
other two. The table is the same for every output and stands in the package
(``TERM_TABLE``).

==== ======= ======= ======= ======= ======= ======= =======
term  role    pol 1   pol 2   pol 3   off 1   off 2   off 3
==== ======= ======= ======= ======= ======= ======= =======
0     self    same    same    same     +1      -1       0
1     self    same    same    same     +2      +1      +3
2     self    other   same    other    +1       0      +1
3     self    other   same    other    -3      +2      -1
4     lower   same    same    same     +4      -2      +2
5     lower   other   other   same     -1      +1       0
6     lower   same    other   other    -5      +3      -2
7     lower   same    same    same     -8      +8       0
8     upper   same    same    same     +3      -4      -1
9     upper   other   same    other    +6      -7      -1
10    upper   other   other   same     +2      -2       0
11    upper   same    same    same     +5      +3      +8
==== ======= ======= ======= ======= ======= ======= =======

The source band of a *self* term is b. A *lower* term comes from band b - 1
and an *upper* term from band b + 1. Band 0 takes its lower terms from band
1 and band 3 takes its upper terms from band 2, so an edge band has four
terms from itself and eight from its one neighbor.

A term is zero when any of its three positions holds an invalid decided slot.
Positions before the first slot after reset are invalid. Each component of a
term lies within plus or minus 54.

Groups and coefficients
~~~~~~~~~~~~~~~~~~~~~~~

Term k belongs to coefficient group ``k mod GROUPS``. ``GROUPS`` is a package
parameter from 1 to 3. For each output and group the group sum S_g is the sum
of the group's terms. Each output has one complex coefficient C_g per group,
with real and imaginary parts in Q1.7 (an 8-bit two's-complement integer c
stands for c/128).

The exact sum

   E = sum over g of C_g * S_g, in units of 1/128,

is an integer complex number. The correction is

   K = clamp(floor((E + 64) / 128), -128, 127)

for each part separately, which is a shift by ``ROUND_SHIFT`` = 7 with
rounding to nearest and ties toward plus infinity. For example E = 64 gives
K = 1 and E = -64 gives K = 0. The real part of K corrects part I and the
imaginary part corrects part Q.

Output
~~~~~~

The output part is ``clamp(x + K, -128, 127)``, where x is the input part of
the same band, polarization and slot.

At aligned time t the output carries, for each band b, slot ``s_b(t)`` of
band b, the slot that band presents at t. ``out_valid`` is the AND of the
valid bits of the four slots ``s_b(t)``. A slot that does not exist (before
the first slot after reset) counts as invalid. Because the four bands carry
different slots at one aligned time, the start of a run or one bubble blanks
up to four output cycles, and the other bands' symbols of those cycles are
dropped. ``out_sym`` is unspecified while ``out_valid`` is low.

Coefficients come from the active bank of the output's band. After reset
every active bank is zero, so K is zero until the first coefficient switch.

Skew
~~~~

Each band has a skew from 0 to 32 slots, 0 after reset. A skew write is
decided once, at the input. The first marker that leaves the input port
register on or after the third edge after the edge that samples the write's
last word is the band's change marker, with slot sequence number M. With old
skew s and new skew s', band b presents

* slot ``t - s`` at aligned time t for every t up to and including the time
  at which slot M is presented, and
* slot ``t - s'`` after that.

Both the decision stream and the symbol stream follow this rule, so a
symbol and its correction always come from the same slot. A lower skew skips
s - s' slots after M and a higher skew repeats s' - s slots. A repeated slot
is output again with its valid bit. While a band's change is pending, a
further skew write to that band is refused.

Coefficient switch
~~~~~~~~~~~~~~~~~~

Arming a set starts a preload of the set's coefficients into a shadow bank.
The first marker that leaves the input port register after the preload has
finished is the switch marker, with sequence number M. Each band takes its
own coefficients from the shadow bank into its active bank for the first
aligned time t at which the slot it presents has a sequence number that
reaches or passes M, so every band switches on the same frame whatever the
skews, and exactly once even where a skew change skips or repeats M. "Reaches
or passes" is ``(s_b(t) - M) mod 256 < 128``. A new arm is refused until all
four bands have switched.

Reset
~~~~~

``rst_n`` is synchronous and active low. The minimum reset is two
consecutive cycles with ``rst_n`` low. Reset clears every valid bit, the
sideband, every window, the skews, the pending skew changes, the
configuration parser and response queue, the armed and active sets and all
coefficient banks. It does not clear the SRAMs.

The port register samples ``rst_n`` with the data. A slot or request word
sampled with ``rst_n`` low is dropped. A coefficient write whose last word
is sampled with ``rst_n`` high reaches the coefficient SRAM even if a reset
follows, though its response can be lost. A slot or request word sampled
at the first edge with ``rst_n`` high is accepted. ``out_valid`` and
``cfg_out_valid`` are low after the first edge that follows an edge sampling
``rst_n`` low, and stay low until new traffic produces output. Reset acts
whatever the hold.

Hold
~~~~

``in_hold`` is sampled by the input port register with the symbols. A cycle
sampled with hold high presents no slot. On the next edge every pipeline
register of the stream and both ports of the deskew SRAMs are frozen. The
output port register is not frozen, so ``out_valid`` is low after an edge
that follows a held sample. The coefficient SRAM, the configuration
interface, the preload and the shadow bank run through hold.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

The block takes one slot and gives one output per open cycle, four bands
together. A slot of band b with skew s is sampled by the input port register
at open edge E0 and its output is loaded into the output port register at
open edge E(22 + s), counting only edges that end open cycles. The limit is
23 plus the skew.

Pipeline
--------

Edges are counted in open cycles from E0, the input port register, for a
band at skew 0.

====== ========================================================
edge    stage
====== ========================================================
E0      input port register
E1      deskew SRAM write, sideband write
E3      SRAM read of the completed word (decision stream)
E4      realignment register
E5      slicer decision register
E6      decision copy in each engine slice (window tail)
E14     window complete: slot n + 8 has arrived
E15     triplet terms
E16     group partial sums at the source
E17     crossbar register at the destination
E18     group sums S_g
E19     complex multiply, first stage
E20     complex multiply, second stage
E21     sum over groups, rounding, clamp
E22     saturating add into the output port register
====== ========================================================

That is 22 edges plus the skew, one less than the limit. The testbench's
latency figure checks the table after every change of the pipeline.

Units
-----

Input and output ports
~~~~~~~~~~~~~~~~~~~~~~

The input port register captures ``in_sym``, ``in_valid``, ``in_frame``,
``in_hold``, ``rst_n`` and the ``cfg_in`` group on every edge. Eight copies
of the hold register, one for each region of the die, drive the enables of
that region's clock gates. The output port register is clocked on every edge.

Reset distribution
~~~~~~~~~~~~~~~~~~

The registered reset is asserted at every stage at once and released stage
by stage. Stage k stays in reset for k cycles after the port register
releases it, so its reset ends before the first slot reaches it. The reset
chain itself is never gated. A clock gate whose group holds reset flops is
enabled while that stage's reset is asserted.

Deskew
~~~~~~

One unit per band. A two-port 64 x 64 SRAM holds two slots per word (the even
slot in the low half), each written into its half through the write mask on
the open cycle after it is sampled. The read port alternates between two
streams on open cycles, each fetching one word every second open cycle:

* stream A feeds the slicer at a lag of the band's skew plus a fixed delay,
* stream B returns the same slot to the output adder at the skew plus the
  full correction latency.

Each stream reads on a fixed word parity whatever the skew. The SRAM lag is
the even part of the skew, and an odd skew adds a one-slot register after the
stream's two-slot realignment register, so the read phase never moves when
the skew changes. A word is read only after both its halves are written. The
wrapper loads the read data into a register on the edge after the read, so no
stage depends on the macro holding its output. The deepest lag is 32 plus
about 21 slots, within the SRAM's 128.

A skew change can leave the change marker in the other half of its word from
the one that the new lag reads first, and the stream would then need two
words in one read period. Each band therefore keeps a marker store of two
slot registers, which capture the change marker and the slot before it at the
input and hold them until stream B has passed the marker. On the one read
where the conflict arises the stream reads the first word at the new lag
instead of the marker's word and takes the marker's slots from the store.
Each stream runs three slots ahead of its output and takes every slot from
the read word, its two saved halves or the store.

The SRAM word has no spare bits, so the valid bits of the slots go through a
sideband of 64 one-bit entries written with the slot and read at each band's
two lags. The sequence number of a stream's slot is computed from the write
sequence number and the stream's lag.

Slicer and window
~~~~~~~~~~~~~~~~~

One slicer per band registers the decided slot (8 bits and a valid bit) at
E5. The four decided slots (36 bits) are sent to every engine slice. Each
slice keeps its own shift register of the 17 positions of its source band.

Triplet engines
~~~~~~~~~~~~~~~

One slice per source band computes all terms that come from that band: the 8
self terms of its own two outputs and the neighbor terms of the outputs of
the adjacent bands, 96 terms over the four slices. Each slice sums the terms
that share a group and a destination output into one partial sum.

Crossbar
~~~~~~~~

Each partial sum goes from its source slice to its destination band through
one register at each end. Only neighbors exchange sums, so the crossbar has
six links of ``2 * GROUPS`` complex sums plus the four local ones.

Correction
~~~~~~~~~~

One unit per band adds the partial sums of each group from up to three
sources, multiplies each group sum by its coefficient in a two-stage complex
multiplier, adds the ``GROUPS`` products exactly, rounds and clamps. The
active bank of the band loads the band's coefficients from the shadow bank
when the slot that carries the band's switch bit reaches the first multiplier
stage.

Configuration and coefficients
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration interface parses request packets, answers each with one
response packet in request order and holds the registers. A single-port 128 x
64 SRAM holds eight coefficient sets of 16 words. Configuration accesses take
the SRAM first and the preload waits. The preload reads the 8 words of a set
that hold groups 0 to 3 of its outputs into the shadow bank. The layout of a
set is given in the interface description.

Sizing
------

``GROUPS`` is set by the cell count of the first synthesis at 1, 2 and 3,
taking the value nearest 50,000 cells. Each step of ``GROUPS`` adds eight
complex multipliers, one per output, with their group sums, crossbar
registers and coefficients.

======= ============ ==========
GROUPS   cells        registers
======= ============ ==========
1        29,625       6,151
2        37,751       7,831
3        43,846       9,175
======= ============ ==========

``GROUPS`` is 3. Scan, the clock tree, hold repair and port buffers bring
the routed block to 50,929 cells, taps and fill aside.

Clocking
--------

There is one clock, ``clk``, entering at the west edge. Mode ``func`` runs it
at 1.0 ns and mode ``shift`` at 10 ns. Setup uncertainty is 30 ps and hold
uncertainty 10 ps. Derates are 5% on cells and nets and 10% on the SRAMs,
which have typical views only.

Hold slack at sign-off must be at least +10 ps at the fast corner in both
modes, on top of the hold uncertainty. At the chip the block is timed flat
with the other instances, with one set of RC rules for both corners and the
SRAMs' typical views, and flat timing reads hold inside a block 4 to 6 ps
worse than the block timed alone. The layout repairs hold to 15 ps, because
the flow's extraction has read up to 1 ps more hold slack than sign-off's.

A 1.2 GHz grade of the block runs mode ``func`` at 833 ps, with every other
figure of this section and the same absolute port budgets. It is the same
RTL, synthesized for its own period and laid out in the same outline with
the same pins, and its layout repairs hold to 12 ps, which is the +10 ps
target plus the 0.8 ps by which sign-off read below the flow on its first
routed layout and 1.2 ps of spread between runs.

Clock gates are ASAP7 ``ICGx*`` cells behind a wrapper, one for each register
group of a stage in a band slice, with the test enable on ``scan_en``. The
SRAM clock pins are not gated. The deskew SRAMs' ``wen_in`` and ``ren_in``
carry the hold. The tree is rooted at the west pin, with the SRAM clock pins
hung on the register tree after it is built.

Every flop is a scan flop (ASAP7 ``SDFH*``, which has no reset, so all resets
are synchronous). Eight chains of equal length are stitched by placement
after global placement, and stitched again once the clock tree is built.
The second stitch takes the tree's leaves in the order of a walk down the
tree and the flops of each leaf nearest first, so that consecutive flops
share a leaf and the shift path sees almost no clock skew. A chain changes
leaf about once in 18 flops.

Floorplan
---------

The die is a 2:1 rectangle with the long edge west, sized from 46% starting
utilization of the cells at their scan-flop size and the macros (7,406 um2
and 1,297 um2), which gives 98.82 x 197.64 um. All pins are on the west edge
on M4, inputs on the north half and outputs on the south half, in the bit
order of the symbol spine. The four deskew SRAMs stand in one column about 10
um in from the west edge, band 0 at the north end, each mirrored so that its
pin edge faces east. The coefficient SRAM is at the east edge at mid height
with its pins facing west. Macros get 2 um halos.

Placement
~~~~~~~~~

Only the macros, the pins and the blockages are fixed. The placer arranges
the units by their connections, as the picture shows.

.. figure:: placement-units.png
   :width: 480

   Placement of commit ``6bd2bf2`` by unit, drawn by ``make
   placement-units-picture``. Registers and clock gates carry their unit in
   their names, and every other cell is given the unit of the registers that
   it feeds.

The slicers sit just east of the deskew column. Each window is part of the
engine slice of its source band and is placed with it. The engine slices lie
in the east half in band order from north to south, slices 0 and 1 north of
mid height and slices 2 and 3 south of it. The configuration logic takes the
middle, between the configuration ports near the midpoint of the west edge
and the coefficient SRAM. The shadow bank is split by output and placed with
the correction units, so only the SRAM read data run from the middle to the
bands. The crossbar link between slices 1 and 2 is the one neighbor link that
spans the middle. It is registered at both ends, so the span adds wire and
no logic to its paths.

Each correction unit adjoins its engine slice on the west or south side,
toward the deskew column and the output pins, because besides the partial
sums it takes the stream B symbols from the deskew unit and drives the output
port register. Correction 0 is at the north end and correction 3 along the
south edge.

Most read word registers of the deskew units of bands 1 and 2 are placed
west of the column, together with their saved halves of stream B and their
marker stores, beside the input and output port registers. The read data of
those SRAMs therefore run back west over the macros on M6, the one
horizontal layer that the macros leave free, and this is the tightest area
of the global route.

Power
-----

M1 and M2 rails follow the rows. M5 vertical, M6 horizontal and M7 vertical
straps carry power up, and the M7 straps are the block's supply pins. M8 and
M9 belong to the chip grid and stay empty. Static drop is at most 3% per
rail, with 4 mW added per SRAM macro, and the straps over the deskew column
are denser than elsewhere.

Layout revision B
-----------------

Revision B is a new layout of the 1.0 GHz block that a chip floorplan takes
in place of release 1.0 with no other change. Function, latency, targets,
pins, pin order and outline are those of release 1.0. It adds spare cells
for fixes in the metal layers alone, and it recovers power once timing has
closed. The RTL change is a patch to a copy of the frozen RTL, and the
scripts of release 1.0 rebuild its database unchanged.

Clock gates on idle registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Registers whose data seldom change are clocked behind gates of their own.
Each gate opens exactly when a register of its group can change, and in
reset for a group that holds reset flops. Function and latency are
unchanged with ``scan_en`` low. While ``scan_en`` is high every gate is
open, as in the rest of the block.

=================================== ===== ===== ======================================
group                               flops gates enable
=================================== ===== ===== ======================================
shadow coefficient registers        384   8     preload of the output's word, or reset
response queue entries              170   5     push into the entry
coefficient store write data        64    1     write access
coefficient store read data         64    1     configuration read, stage 2
coefficient SRAM read data          64    1     read completed
sideband entries                    64    8     write into the eighth, or reset
parser collected words              48    1     body word of an open packet
marker: band target and offset      56    4     accepted skew write, or reset
marker: band skew and change record 124   4     marker tag, or reset
marker: switch slot                 8     1     switch taken, or reset
marker: status flops                14    1     any event that changes one, or reset
band skews and written value        30    1     accepted skew write, or reset
parser header                       14    1     first word of a packet
response queue held word and reply  17    1     pop
=================================== ===== ===== ======================================

These 1,121 flops cost about 1.26 uW each at TT when clocked with no data
change, which the power table of release 1.0's layout showed.

Clock arrival
~~~~~~~~~~~~~

A top balanced to release 1.0 takes its mean clock arrival (217.3, 160.1 and
128.1 ps at SS, TT and FF). The revision's mean arrival must stay within
3 ps of these at each corner, and no port register may lie further from the
mean than in release 1.0 (4.6, 6.8 and 8.6 ps), because a top register that
launches into the block loses hold by as much as the mean moves.

The gated groups' tree is built to a skew bound of 30 ps instead of 25 ps,
because release 1.0's bound balanced the gated branches into a tree 33 ps
late at SS. Up to two buffers between the clock port and the tree bring the
means at the tree stage to release 1.0's final means plus the shift from
the tree stage to the routed layout, -11.7 and -7.3 ps at SS and FF, and
are left out where the tree comes nearer without them. The leaf buffers of
port registers are then sized to keep their registers within 3.5 and 7.0 ps
of the mean at the tree stage. Hold is repaired to 12 ps, as in the
1.2 GHz grade.

Spare cells
~~~~~~~~~~~

A fix in the metal layers alone can only rewire cells that are already
placed. The fixes most likely to be needed are these.

========================= ====================================================
unit                      likely fix
========================= ====================================================
configuration             a status or register bit, a changed decode or
                          response condition, a register load enable
control (marker, reset,   a changed condition or enable, one more pipeline
sideband, deskew control) register on a control signal
input and output ports    a changed valid or marker condition
datapath (engines,        a changed saturation, rounding or valid condition
crossbar, correction)
========================= ====================================================

Each of these needs at most two flops and about ten gates near the logic
that it changes. The spares therefore come as modules of 13 cells: two flops
(``DFFHQNx1``), two NAND2, two NOR2, two inverters, a buffer, an AO22, an
XOR2, an AOI21 and an OAI21, with one tie-low cell. The library has no
multiplexer, so the AO22 with a spare inverter on its select serves as one.
Modules stand on a grid of 5 by 10 over the core, about 19 um apart, so that
logic in the open core lies within about 14 um of one. The configuration
unit and the control logic get denser grids of their own, of 2 by 3 and 2
by 2 modules over the middle half of their registers. Grid points on an
SRAM or within 4 um of one are left out, so the strip between the west edge
and the deskew column has no module. Measured from each register to the
nearest spare cell (``make spare-reach``), revision B's final layout has
its largest distance there, 30.5 um at ``g_band[0].u_deskew.before_symbol[17]``, and so has
revision B1. Derivative C adds modules along that edge.

Every input of a spare is tied to its module's tie cell and every output is
left open. The flops' clock pins are tied as well, so that spares draw no
clock power and stay off the tree and the scan chains. Spare gates and tie
cells are kept from timing repair. The spares are placed once the placement
is legal, legalized with it, and listed with their cell, place and module in
the hand-off.

A fix that takes a spare flop cuts its clock pin from the tie net and
connects it to the leaf of the clock tree, or the clock gate, of the
registers that it works with. The flop is not a scan flop and stays off the
chains. It is renamed to the register of the patched RTL, so that the
equivalence proof and the sign-off's RTL check match it by name. The spare
list of the fixed layout then holds only the free spares, and a second list
holds the used ones with the function that each serves. The scan checks
exempt the flops of both lists. Spare gates that a fix leaves unused keep
their tied inputs, and since their outputs drive nothing the proofs do not
see them.

Layout revision B1
------------------

Revision B1 is revision B with two sticky flags added to STATUS, made in
the metal layers alone on revision B's routed database. A chip built with
revision B's base layers needs only new metal and via masks for it.

Function
~~~~~~~~

=== ======== ====================================================== ===========================
bit name     set by                                                 cleared by
=== ======== ====================================================== ===========================
11  refused  every response whose status is not ok (length,         a STATUS read with status ok
             opcode, address, busy or aborted), both replies of a
             one-word packet that aborts an open one included
12  dropped  every valid word outside a packet without              a STATUS read with status ok
             ``cfg_in_first``, which gets no response
=== ======== ====================================================== ===========================

Both flags are 0 after reset. They are sampled and cleared on one edge,
the edge at which the response queue's first stage takes in the reply of
an ok STATUS read. That read returns every event decided before this edge,
and an event decided on it or later is kept for the next read, so every
event is returned by exactly one STATUS read with status ok. A refused
STATUS read sets bit 11 and clears nothing. Bits 15:13 still read 0, and
function, latency and response timing are otherwise those of revision B.
The interface document gives the timing of both fields.

Implementation
~~~~~~~~~~~~~~

The refused term is taken where every reply enters the response queue,
because an abort's reply exists only there and the configuration
registers' decided status never holds ``aborted``. It is the first stage's
valid input together with a status input that is not ok. The dropped term
is the parser's registered valid without the first flag and outside an
open packet. The clear decodes an ok register read of argument 5 at the
first stage from its length bit 0, which marks an ok read, and all eight
argument bits, since the registers' read multiplexer decodes only three.
The same term samples the flags into the reply's data bits 12:11.

Bits 12:11 of every reply are 0 in revision B, and synthesis keeps
constant registers, so these bits already have registers from the first
stage to the output port register, which carry the flags out with no new
register:

================================================ =============================
register                                          bits 12:11 of the data word
================================================ =============================
``u_config.u_queue.delay_entry``                  bits 15 and 14
``u_config.u_queue.entry``, entries 0 to 4        bits 15 and 14 of each entry
``u_config.u_queue.held_word``                    bits 12 and 11
``u_config.cfg_out_data``                         bits 12 and 11
================================================ =============================

The flags are two spare flops on the ungated clock leaf of the first
stage's data bits 12:11, renamed to ``u_config.u_queue.refused_flag`` and
``u_config.u_queue.dropped_flag``. A spare flop has no reset, so reset,
set and clear reach it through spare gates as a function of its own output.
The change takes 22 spare cells of five modules near the queue and the
parser, and ``views/b1/spares_used.txt`` lists each with its function. The
registers ``u_config.u_registers.reply_data`` bits 12:11 and
``u_config.u_queue.spare_reply`` bits 12:11, which fed the first stage's
constant bits, then drive nothing and stay in place.

Only the nets whose pins change are routed again (47, the clock leaf
included). Every other wire is held as it is, because the router would
otherwise move neighbouring wires and clock trunks. No cell is added,
removed, resized or moved.

Derivative C
------------

Derivative C is the 1.0 GHz block in a smaller outline, for chip
floorplans that place the 32 copies closer together. Its function is
revision B1's, synthesized from the frozen RTL with revision B's and B1's
patches applied to a copy, so the flags of B1 are ordinary logic in C and
the reply's bits 12:11 are no longer constant registers. Pins, pin order
and halves are release 1.0's, and targets are release 1.0's with the die
area held to at most 15,625 um2 (80% of 19,531 um2). C has its own
footprint, pin positions and LEF, so a chip takes it with a new
floorplan.

Outline
~~~~~~~

The die stays a 2:1 rectangle on the site grid (0.054 um sites and
0.27 um rows, so the site count is a multiple of 5 and the row count 0.4 of
it). The largest such outline within 15,625 um2 is 1,635 sites by 654 rows:

================================= ================= =================
figure                            release 1.0       C
================================= ================= =================
die                               98.82 x 197.64 um 88.29 x 176.58 um
die area                          19,531 um2        15,590 um2
core                              96.66 x 195.48 um 86.13 x 174.42 um
core area                         18,895 um2        15,023 um2
cells at scan size and macros     7,406 + 1,297 um2 7,311 + 1,297 um2
starting utilization of the core  46.1%             57.3%
cells on the placer's free rows   46.6%             60.7%
placement density                 0.6               0.66
placed utilization, fill left out 49.9% routed      61.7% routed
pin pitch, inputs / outputs       0.614 / 0.633 um  0.548 / 0.566 um
================================= ================= =================

The placer reads 60.7% of its free rows taken (a minimum feasible density
of 0.616), above release 1.0's density of 0.6, so C sets 0.66. A placer
warning that it changed the density fails C's placement. No outline below
88.29 x 176.58 um was sought, and there is no larger one within the limit,
so the outline was fixed only after a floorplan had been routed in detail
with no violations and +59.0 ps of setup at SS.

Floorplan
~~~~~~~~~

The arrangement follows the data flow as in release 1.0: pins on the west
edge, inputs on the north half and outputs on the south half, spread evenly
over each half; the four deskew SRAMs in one column behind them, band 0 at
the north end, mirrored so that their pins face east, 30.24 um apart with
the top 10 um below the die's top edge; the coefficient SRAM on the east
edge at mid height with its pins facing west. The deskew column's west edge
stands 12 um from the die edge, 2 um further east than in release 1.0. The
column is about 118 um long whatever the outline, so in C it takes two
thirds of the edge, and with release 1.0's place the 6.9 um strip in front
of it held the port registers of 222 pins and band 2's read word
registers on wires long enough to break the clock slew limit (71 ps
against 60) and to move port registers 9.9 ps from the mean clock arrival.
The 8.9 um strip relieves both (39.6 ps and 5.4 ps). Holding the read
registers east of their SRAMs was tried as well and crowded the column
more, because their outputs then run back west.

.. figure:: layout-c.png
   :width: 240

   Routed layout of derivative C, drawn by ``make layout-picture
   REVISION=c``.

Spare modules stand on revision B's grid of 5 by 10 over the core, with the
denser grids over the configuration unit and the control logic, and ten
more along the west core edge, 16.1 um apart from one step south of the
deskew column to one step north of it, where the grid's first column falls
on the column. That is 60 modules of 14 cells (840 cells, 1.9% of the
cells), and no register of the final layout lies further than 12.4 um from
a spare cell. In revision B and B1, whose grid leaves the strip in front of
the column empty, the largest distance is 30.5 um
(``g_band[0].u_deskew.before_symbol[17]``).

Power and clock
~~~~~~~~~~~~~~~

The strap scheme is release 1.0's, written for C's outline: M7 pairs every
10.8 um with one pair centered on the deskew column and two more 2.7 um to
either side of it, M6 and M5 straps every 5.4 um, and denser macro grids
over the SRAMs. The chip's M8 pairs are expected every 10.8 um, which gives
160 feed points on each net. The block draws about as much as revision B1
on a fifth less area, so its power density and static drop rise.

The clock tree is built anew from the west pin with revision B's skew bound
of 30 ps. Leaf buffers of port registers are sized to hold the port
registers within 3.5 and 7.0 ps of the mean arrival at SS and FF at the
tree stage, and a clock gate whose branch holds a port register that no
leaf size reaches may move to a feed within 20 um. C's mean clock arrival
is its own and is given for the chip's timing in the integration notes,
while its port skew is held to release 1.0's 8.55 ps.

Deep-skew derivative D
----------------------

Derivative D is the 1.0 GHz block for receivers whose subcarrier group
delay reaches four times the block's range. Each band's skew runs from 0 to
128 slots. D keeps release 1.0's outline, pins and pin order, so a chip
floorplan made for release 1.0 takes D in the same place. Its function is
revision B1's, sticky STATUS flags included, synthesized from the frozen RTL
with the patches of revisions B and B1 and D's own patch applied to a copy.
Its synthesis gives 44,616 cells, 9,451 of them registers.

Function
~~~~~~~~

A SKEW write takes bits 7:0 of its data word, and a value above 128 is
refused with the ``address`` status as a value above 32 is in release 1.0.
Latency is 22 open edges plus the skew at every skew from 0 to 128.
Throughput, hold, reset, the coefficient switch and the response timing are
revision B1's, and the rules of the section Skew hold over the whole range,
so a change skips or repeats up to 128 slots.

Each band's deskew memory is a two-port 128 x 64 register file
(``fakeregfile_128x64``) that holds 256 slots at two slots per word, the
even slot in the low half as before. Stream B reads at most 128 + 20 = 148
slots behind the write, and each stream still runs three slots ahead of its
output, so no word is overwritten while a stream needs it.

Sequence numbers are 9 bits wide. While a switch is pending, the slot that a
band presents lies between 131 slots before the switch marker (a band at
skew 128 when the marker is taken) and 128 slots after it (a change from 128
to 0 whose change marker is the slot just before the switch marker, so that
the band skips from M - 1 to M + 128). These 260 values need more than 8
bits. With 8 bits a band at skew 128 would switch as soon as the marker is
taken, and the band that skips would switch 128 slots late. In D, "reaches
or passes" of the section Coefficient switch is
``(s_b(t) - M) mod 512 < 256``.

The sideband holds one valid bit per slot in 256 entries. Its entries are
addressed by the low 8 bits of the slot number, so its depth is a power of
two. Stream B's read is registered one edge before the stream takes the
slot, so it reads the entry 147 slots behind the one written on the same
edge, and at least 148 entries are needed. 256 is the smallest power of two
above that. A depth of 148 to 255 would need counters that wrap at that
depth in the write index, both streams and the change target. The entries
are gated in groups of eight, 32 groups against 8.

============================================== ======== ===== ==== ==============================================
signals                                        unit     1.0   D    reason
============================================== ======== ===== ==== ==============================================
SKEW write field                               config   5:0   7:0  holds 0 to 128
``skew``, ``skew_value``, ``write_value``      config   6     8    hold 0 to 128
SKEW read data                                 config   6     8    the stored value, bits 15:8 read 0
``skew``, ``target``                           marker   6     8    hold 0 to 128
``offset``                                     marker   8     9    old skew less new plus 1, -127 to 129, added to
                                                                   a sequence number
``sequence_number``                            marker   8     9    the switch comparison spans -131 to +128 slots
``change_slot``, ``change_before``,            marker   8     9    compared with and loaded into the streams'
``change_target``                                                  slot numbers
``switch_slot``                                marker   8     9    compared with the slicer's slot number
stream slot numbers (``slot``, ``next_slot``,  deskew   8     9    sequence numbers at the stream's lag
``second_slot``, ``third_slot``, ``slot_a``)
``read_word``, ``capture_word``                deskew   7     8    bits 8:1 of a slot number
``write_slot``                                 deskew   7     8    counts the 256 slots, bits 7:1 the word and
                                                                   bit 0 the half
``write_address``, ``read_address``,           deskew   6     7    128 words of the register file
``address_a``, ``address_b``
``index``, ``index_a``, ``index_b``,           deskew   6     8    low 8 bits of the slot number, one entry of 256
``read_index``
``write_index``                                sideband 6     8    counts the 256 entries with the write slot
valid entries                                  sideband 64    256  the deepest read 147 slots behind the write
============================================== ======== ===== ==== ==============================================

The slicer's half range follows the sequence width and is 256. No register
gains or loses a reset.

Floorplan
~~~~~~~~~

The outline, pins and pin order are release 1.0's. The four register files
(8.36 x 33.6 um) stand in release 1.0's column, 10 um from the west edge
with the top 10 um below the die's top, at a pitch of 36.72 um (17 steps of
2.16 um, which keeps their pins on the M4 tracks), so the column runs from
43.2 to 187.0 um and takes 73% of the west edge. The symbol inputs face
bands 0 and 1, band 3's memory ends 42 um south of the lowest symbol input,
and the column's south part faces the control outputs and the outputs of
bands 0 and 1. The cells at scan size and the macros take 47.9% of the core
(7,570 and 1,485 um2), and the placer keeps release 1.0's density of 0.6.

.. figure:: layout-d.png
   :width: 240

   Routed layout of derivative D, drawn by ``make layout-picture
   REVISION=d``.

The placer draws band 3's symbol input registers toward band 3's memory.
Left free, they lay 45 to 75 um south of their pins, and the timing views
read the hold of those inputs up to 8.1 ps better than flat timing, over
the bound of 8 ps. A placement region holds them within 40 um south of
their pins, about as far as in release 1.0, and the views then read within
4 ps. Holding them level with their pins, with band 2's, crowded the strip
in front of the column and brought the port registers' clock 7.8 ps late
at SS. The region serves global placement only.

The register file's M4 supply stripes end 0.024 um from its signal pins,
against 0.072 um in the 64x64, so a via dropped onto a pin brings its M4
enclosure within spacing of a stripe end. M5 is therefore blocked along
each register file's pin edge, from 0.15 um inside it to 0.1 um beyond it,
and the router leaves each pin on M4 before it turns up. A column 2 um
further east, as in derivative C, was judged at global route and not
taken: its tightest area read 112% in the router's routability check
against 97%, and its tree came out 13 ps later.

Spare modules follow derivative C's scheme, revision B's grid with eleven
modules along the west core edge in front of the column. The grid's two
anchors that fall beside the coefficient SRAM are moved beyond its keep-out
rather than dropped, and those two modules are placed after power recovery,
because placed before the tree they moved its mean arrival by 12 ps. The
same stage puts back on their anchors the strip modules that band 3's
input register region had pushed aside. That
gives 63 modules of 14 cells (882 cells, 1.9% of the cells at placement), and no
register lies further than 13.7 um from a spare cell.

Power and clock
~~~~~~~~~~~~~~~

The strap scheme and the feed points are release 1.0's: M7 pairs every
10.8 um with one pair centered on the deskew column and two more 2.7 um to
either side, M6 and M5 straps every 5.4 um, and macro grids over the SRAMs,
with 198 feed points on each net. A register file draws 5.5 mW by its
Liberty view in the workload run plus 4 mW, 9.5 mW or 13.6 mA at 0.7 V,
spread over 36.72 um of column instead of 30.24 um, so the column takes
0.37 mA per um against release 1.0's 0.46, and the three M7 straps over it
drop less than in release 1.0.

The clock tree is built anew with revision B's skew bound of 30 ps and port
register bounds of 3.5 and 7.0 ps at the tree stage, and with derivative
C's move of a port branch's gate to a feed within 20 um. One BUFx6f at the
tree's root brings the mean arrival to within 2.6 ps of release 1.0's at
SS, TT and FF. Two root buffers added more delay than the tree lacked, and
BUFx6f was taken from timing all eight sizes on routed wires. D is held to
release 1.0's clock at the ports: the mean arrival within 3 ps of release
1.0's at each corner and no port register further from the mean than
release 1.0's widest.

Two threshold swaps on the routed database, which keep every cell's
footprint and every wire, finish the layout. The clock leaf of
``u_port_out.out_sym[40]`` takes its LVT twin, since that register, the
nearest to its leaf buffer, came 5.8 ps before the mean at SS. The scan
enable's buffer ``rebuffer1`` takes its SLVT twin, since its net reached
331.5 ps of slew at SS against 320. Both modes hold ``scan_en`` constant,
so the repairs after placement do not see the scan enable's slew.

RTL freeze
----------

The RTL is frozen at commit ``ead038a`` with ``GROUPS`` = 3. The outline
is frozen with it: a die of 98.82 x 197.64 um and a core of 96.66 x
195.48 um, which gave 46.1% starting utilization. Later RTL changes need a
reason from a report, a review or a failing test.
