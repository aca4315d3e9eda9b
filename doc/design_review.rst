Design review
=============

The plan was reviewed against the requirements before design work began.
Each row below is a failing case that was worked through the plan, with the
fix that the specification now carries and the bench run or layout run that
covers it. Runs of the testbench are named by their plusargs. A row marked
open has no passing test or run yet.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A bubble with zero symbols slices to 1+1j, so every term that touches it is nonzero. The first 8 slots after reset see stale window decisions.
     - high
     - A valid bit per decided slot in the broadcast and in every window copy, reset with the control registers. A term is zero when any position is invalid.
     - ``test=bubbles``; ``test=reset``
   * - R2
     - Skews 0, 8, 16 and 24: one ``out_valid`` cannot mark four bands whose slots differ.
     - high
     - ``out_valid`` is the AND of the four bands' valid bits at their lags. A run start or a bubble blanks up to four output cycles.
     - ``test=skews``; ``test=bubbles``
   * - R3
     - An odd skew change moves stream A to the other word parity while stream B keeps its own, so both need the read port on nine edges.
     - high
     - Each stream reads on a fixed word parity. The SRAM lag is the even part of the skew and an odd skew adds a one-slot register. A marker store of two slots covers the one read where a change would need two words.
     - ``test=skew_change``; assertion in the deskew unit
   * - R4
     - A preload read frozen by hold lets a configuration read of another word land in the shadow bank.
     - high
     - The coefficient SRAM, the configuration interface and the preload run through hold.
     - ``test=hold_config``
   * - R5
     - A read frozen by hold is followed by a cycle in which the macro drives unknown data.
     - medium
     - The deskew SRAM wrapper registers read data on the edge after the read.
     - ``test=workload`` on RTL and in gate simulation
   * - R6
     - Hold held high through reset leaves gated groups with random valid bits.
     - medium
     - A clock gate whose group holds reset flops is also enabled while its stage's reset is asserted.
     - ``test=reset``
   * - R7
     - A pipelined reset drops a slot or request in the first cycles after reset.
     - medium
     - Each stage's reset is released with the first slot that can reach it, so the first transfer with ``rst_n`` high is accepted.
     - ``test=reset``
   * - R8
     - Bands at skews 0 and 32 see a preload end between the marker's arrival at their multipliers and switch on different frames.
     - medium
     - The switch is decided once at the input, on the first marker after the preload. Each band switches when its slot reaches or passes the marker's sequence number.
     - ``test=switch``
   * - R9
     - A 16-bit coefficient write to a memory without a write mask needs a read-modify-write that collides with the preload.
     - low
     - A coefficient write carries a whole 64-bit word.
     - ``test=config``
   * - R10
     - The size table adds four multipliers per step of ``GROUPS``, but there are eight outputs.
     - low
     - A step adds eight complex multipliers.
     - synthesis record of the cell counts at each ``GROUPS``
   * - R11
     - With evenly spaced pins, two scan inputs fall in the south half.
     - low
     - Inputs are spread over the north half and outputs over the south half.
     - the floorplan check in CI
   * - R12
     - The deskew column carries about 38 mW against a 21 mV drop limit.
     - medium
     - The straps over the deskew column are denser than elsewhere.
     - static IR drop of the first routed layout, 0.88% in sign-off run 1

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A skew change on the switch marker skips or repeats the slot that carries the switch bit, so a band never switches or switches twice.
     - high
     - Each band keeps a pending switch and the marker's sequence number, and switches once when its slot reaches or passes it.
     - ``test=skew_change``
   * - S2
     - A skew write that lands between the two streams' markers moves stream B a frame before stream A, so symbols meet corrections of other slots.
     - high
     - The change is decided once at the input on a tagged marker, and both streams change after that marker's slot.
     - ``test=skew_change``
   * - S3
     - Back-to-back one-word coefficient reads need four response words each, so any response buffer overflows.
     - medium
     - Every request is at least as long as its response. Reads are padded, and a short packet gets a one-word error response.
     - ``test=config``

Hand-off review
---------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Hold at FF passes by +5.6 ps, and flat timing at the chip reads hold inside a block a few ps worse. Most of the 4,266 hold buffers sit on scan paths between flops of different clock-tree leaves.
     - high
     - The chains are stitched again along the clock tree once it is built, and hold is repaired to 15 ps. The specification sets a hold target of +10 ps at FF in both modes.
     - layout run 7; the sign-off goals on hold at FF in both modes
   * - T2
     - The layout scripts call commands and options that OpenROAD does not have, so they cannot move to it.
     - medium
     - Those calls sit behind six procs in one file of the tool folder, and the layout scripts keep to OpenROAD's commands.
     - layout run 6, byte-identical at every stage
   * - T3
     - The project's own checks were never seen to fail, so a check that cannot fail would go unnoticed.
     - medium
     - Each own check has a planted fault in the sign-off configuration, with the message it must print.
     - sign-off faults
   * - T4
     - The final routed netlist was proved equal to the RTL once by hand, and the floorplan and scan check read only the placement.
     - medium
     - ``make signoff`` proves the final netlist without fill and taps, with ``scan_en`` at 0, and runs the floorplan and scan check on the final layout.
     - ``make equiv-final``; ``make check-floorplan-final``
   * - T5
     - A response-queue entry written without a push (a surviving mutant) shows only when the queue is full, and the bench never held the queue full long enough to judge it.
     - low
     - No design change. ``test=config`` fills the queue to its five descriptors and checks every response word, and a proof shows that a full queue always pops on the same edge, so the mutant changes no output.
     - ``test=config``; ``make queue-proof``; sign-off fault ``full_queue_drop``
   * - T6
     - A coefficient write with new data to a word of the set being preloaded was never exercised, so a preload that mixed old and new coefficients of one word would pass.
     - medium
     - The bench races such a write against the preload and accepts, for that output, the old or the new word whole, and exact values everywhere else.
     - ``test=switch``; ``test=hold_config``; sign-off fault ``preload_race_mixed``
   * - T7
     - The STATUS fields were not judged while they changed, so a late or early field, or the fields of one event changing apart, would pass.
     - medium
     - The interface gives a window of read edges for each STATUS event, and the bench judges every read against it.
     - ``test=status`` and every other run; sign-off fault ``status_switch_late``
   * - T8
     - The specification places the engine slices across the middle, but the flow constrains only macros, pins, blockages and the grid, and the router reads the deskew column at 94%.
     - low
     - The specification describes the placement as built and why it serves the data flow. Band regions made wire length worse and were not kept. The column's M6 traffic is SRAM read data, which hold buffers do not add to.
     - the floorplan units run; layout run 7
   * - T9
     - The timing views were written before the extracted wires reached timing, so every arc left out the routing, and the fast view read output setup up to 100 ps and input hold up to 45 ps better than flat timing.
     - high
     - Each corner's view reads the hand-off SPEF back before it is written. The SPEF is extracted without the platform's wire settings, which had overwritten the technology's via resistance.
     - ``make check-views`` and ``make views-signoff``; views run 1; sign-off fault ``fast_view_slow_delays``
   * - T10
     - A fast view written in a session with the slow libraries loaded would take the slow clock-to-output and hide hold misses at the top.
     - high
     - Each view is written in a session that loads its own corner alone, and the views are compared with flat timing at each corner.
     - ``make check-views``; sign-off fault ``fast_view_slow_delays``
   * - T11
     - Nothing held the abstract to the layout, so a moved pin or an obstruction on the chip grid's layers would reach the top unnoticed.
     - medium
     - An own check compares the LEF with the final DEF and the pin order, pin by pin, and holds M8 and M9 empty.
     - ``make check-lef``; sign-off fault ``lef_pin_moved``
   * - T12
     - The views' clock-to-output arcs carry no derate, while their setup and hold arcs do. A top that takes the derates off the block reads output slacks up to 19 ps better than flat.
     - medium
     - No change to the views. The integration notes ask the top to derate the block's delay arcs as any cell's, and to keep 7 ps of hold margin at the block's inputs.
     - views run 1; the integration notes, timing views
   * - G1
     - The 1.2 GHz grade's larger netlist would widen the outline, since the floorplan sizes the die from the cell area, and a chip floorplan could then not take either grade.
     - high
     - The grade sets the die width of release 1.0. The floorplan check holds a grade to the frozen outline, and the grade's pin order is held to release 1.0's.
     - grade run 2; ``make check-floorplan GRADE=1g2`` and ``make check-grade``; sign-off fault ``grade_budget_moved``
   * - G2
     - Hold was repaired to 15 ps against a +10 ps target, which cost about 2,200 buffers in the grade, most of them on scan links within one leaf.
     - medium
     - The grade repairs hold to 12 ps, with the margin derived in the specification, and counts its hold buffers by cause.
     - grade run 3; sign-off hold goals of ``signoff/nlc_1g2.toml``

Revision B review
-----------------

The plan for layout revision B, with spare cells and recovered power in
place of release 1.0, was read against the requirements and the released
project for failing cases (B1 to B5). Rows B6 onwards were found while the
revision was built.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - test or run that covers it
   * - B1
     - About 50 spare modules of two flops each are off the chains with tied clocks. The scan shift check and the floorplan and scan check fail on every flop off a chain, so CI would fail at placement.
     - high
     - Both checks read the committed spare list, exempt exactly the listed spares and still fail on any other unchained flop, on a listed name that is not a spare or not in the layout, and on an unreadable or empty list. The integration notes say that spare flops are on no chain.
     - ``make check-scan`` and ``make check-floorplan-final`` with ``REVISION=b``; sign-off faults ``unlisted_flop_scan`` and ``unlisted_flop_floorplan``; CI's placement check of the revision
   * - B2
     - A reworked tree moves the mean clock arrival, and a top balanced to release 1.0 then loses hold at every input port register by as much as the mean moves.
     - high
     - The revision's tree stage brings its means to release 1.0's and sizes the leaves of port registers to keep them near the mean, and an own check compares the means and the port register offsets with release 1.0's on the hand-off parasitics. The sign-off configuration has goals on the means and on the widest offset over the three corners. The slow corner's offset stays open (B7).
     - ``make check-arrival REVISION=b``; sign-off fault ``arrival_mean_moved``; the arrival goals of ``signoff/nlc_b.toml``; revision B runs 1 to 4
   * - B3
     - The gated netlist is smaller, and the floorplan, which sizes the die from the cell area at 46%, would narrow the die by one step of the site grid, so the frozen outline and pins would fail.
     - high
     - The revision sets release 1.0's die width, as the 1.2 GHz grade does.
     - ``[frozen]`` and the die area goal in the revision's sign-off
   * - B4
     - The requirements keep a frozen design's RTL and scripts as they are, and a revision that reworked the tree or the margins in release 1.0's scripts would change release 1.0's database.
     - medium
     - Shared scripts gain only settings whose defaults are release 1.0's. Spare insertion and power recovery are scripts that only the revision runs, and the RTL change is a patch in ``eco/`` applied to a copy.
     - the release 1.2 run, with the SHA-256 of each final DEF and GDS
   * - B5
     - The frozen check starts from release 1.0's final DEF, which a fresh clone does not have when only the revision is built.
     - medium
     - The revision's sign-off target builds release 1.0's layout and hand-off first.
     - the revision's release run from a fresh clone
   * - B6
     - Gating 1,121 registers adds 38 clock gates, and the tree builder, held to release 1.0's 25 ps skew bound, then balanced the gated branches into a tree 33 ps later at SS and 15 ps later at FF than release 1.0's.
     - high
     - The revision bounds the tree to 30 ps, which comes out early, and a stage of the tree build puts up to two buffers at the root where they bring both means nearer release 1.0's. On the final netlist the tree needed none.
     - revision B runs 1, 2 and 4; the arrival goals of ``signoff/nlc_b.toml``
   * - B7
     - On the wider-bound tree the port registers beside the clock pin clock early at SS: the widest lies 7.4 ps from the mean against release 1.0's 4.6 ps.
     - medium
     - The tree stage sizes the leaf buffers of port registers, which brought the widest from 10.4 to 7.4 ps. A tighter bound and moving registers to other leaves gained nothing more, so the offset stays open with its figure.
     - ``make check-arrival REVISION=b`` (fails at SS, listed in ``signoff/pending``); revision B run 4
   * - B8
     - Timing repair and root buffers change both corners' means in nearly the same ratio, but a routed tree whose thresholds change moves the slow corner three times as much as the fast one. Tuning a routed tree by threshold moved the port registers further than the means.
     - low
     - Not kept. The thresholds stay as the tree stage and the repairs leave them.
     - revision B run 3
   * - B9
     - Release 1.0's planted RTL faults do not apply on top of the revision's patch, and the bench fault that writes the shadow bank also needs the bank's gate to open.
     - medium
     - The revision plants its RTL faults in the patched copy, with patches of its own.
     - sign-off faults of ``signoff/nlc_b.toml``, 16 of 16 caught
   * - B10
     - The shadow bank's reset cannot be seen at the outputs, because every switch follows a full preload, so a shadow gate without its reset term passes every bench run. Release 1.0 has the same blind spot. Some enable terms of the marker unit's gates are equally invisible at the outputs.
     - low
     - The patched configuration unit, marker unit and sideband are proved equal to release 1.0's on every output with ``scan_en`` low and from reset, by k-induction with both copies starting in one shared state, and the top level is compared with every unit a black box. The shadow bank's outputs are outputs of the configuration unit there, so a gate without its reset term fails the proof. The sign-off's RTL check compares the final netlist register by register with the patched RTL.
     - ``make gating-proofs REVISION=b`` in CI and in the sign-off target, with planted faults on each unit and the top; sign-off ``rtl`` and ``equiv``; ``make equiv-final REVISION=b``
   * - B11
     - The layout tool's power recovery by percentage of paths changed no cell on this design.
     - low
     - The recovery stage spends the setup slack beyond 30 ps on area and power with the tool's own setting, and keeps hold at its margin.
     - revision B run 1

Revision B1 review
------------------

The plan of revision B1 was read against the requirements and revision B's
layout for failing cases before the change was made.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run that covers it
   * - E1
     - Flags fed into the output port register's bits 12:11 lose events. A SKEW write refused at edge 4 sets bit 11, a STATUS read whose last word is sampled at edge 4 clears it at edge 6, and its data word reaches the port register at edge 9 reading 0. Clearing at edge 9 instead returns a word dropped at edge 5, which belongs to the next read.
     - high
     - The flags are sampled and cleared on one edge, where the response queue's first stage takes in the read's reply, and enter the reply's data bits 12:11 there. The constant registers of bits 12:11 carry them to the port.
     - bench runs on B1 with a refused request and a dropped word on the edge before, on and after the sampling edge, each event returned by exactly one read
   * - E2
     - A STATUS read whose first word aborts an open write: the ``aborted`` reply exists only in the response queue, a cycle after the read's data is formed, so a flag set from it misses that read and the read's own clear then erases it.
     - high
     - As E1: set and clear on the same edge in the queue's first stage, and a set on that edge is kept for the next read.
     - bench run on B1 of a STATUS read that aborts an open packet, followed by a second read
   * - E3
     - The configuration registers' decided status never holds ``aborted``, no existing net marks a dropped word, and the read multiplexer decodes three argument bits only, so a set from the decided status misses every abort and a clear from the multiplexer's select fires on argument 13.
     - medium
     - Refused is taken from every reply entering the queue, dropped from the parser's registered valid, first and open state, and the clear from an ok register read with all eight argument bits at the queue's first stage.
     - bench runs on B1 of every refusal status, of argument 13 and of dropped words; ``make config-proof``; planted bench faults of ``signoff/nlc_b1.toml``
   * - E4
     - One spare list feeds the scan, floorplan and spare checks. A used flop left in the list fails the spare check, and taken out of it fails the scan and floorplan checks as an unchained flop.
     - medium
     - ``views/b1/spares.txt`` holds only free spares and ``views/b1/spares_used.txt`` the used ones with their function. The scan and floorplan checks exempt exactly the flops of both lists.
     - ``make check-scan`` and ``make check-floorplan-final`` with ``REVISION=b1``, each seen to fail on an unlisted unchained flop and on a used flop left out of the used list; ``make check-spares REVISION=b1``, seen to fail on a used spare put back into the free list, on a used spare's pin moved to another net and on a free spare's output connected (planted faults of ``signoff/nlc_b1.toml``)
   * - E5
     - The flops' clock pins join a leaf net, which is then routed again, and the router also moves neighbouring wires and clock trunks. Revision B has +12.3 ps of hold at FF against +10 ps.
     - medium
     - Only the 47 changed nets are routed, every other wire held as special wiring in a scratch session, and the registers of the leaf and every touched path are timed at SS and FF in both modes before and after.
     - ``make eco-paths REVISION=b1``; the sign-off's slack and goals on B1; the B1 run record
   * - E6
     - The plan's goal list left out revision B's port skew bound of 8.55 ps, which would have been relaxed.
     - low
     - B1 carries every goal of revision B's configuration.
     - the goals of ``signoff/nlc_b1.toml``
   * - E7
     - The layout is revision B's synthesis with a change made in metal, not a synthesis of B1's RTL, so the final-netlist proof against B1's RTL has no synthesis stages of its own to take as hints. Run with B1's stages, it paired no registers; run with revision B's stages against B1's RTL, it ended twice without a verdict.
     - medium
     - The proof is made in two steps: the layout's netlist against B1's synthesized netlist, which pairs every register by name, and that netlist against B1's RTL with its own synthesis stages, as for every other layout.
     - ``make equiv-final REVISION=b1`` in the sign-off target, with the planted fault ``gate_changed`` of ``signoff/nlc_b1.toml``

Derivative C review
-------------------

The plan for derivative C, the 1.0 GHz block in an outline of at most
15,625 um2, was read against the requirements and the released project for
failing cases (C1 to C4).

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - test or run that covers it
   * - C1
     - Release 1.0 passes the plan's freeze gate at global route (no overflow, 88.9% on M6 over band 2's SRAM by the usage script), while the router's own report put that area at 94% and its routability check at 100%. C puts 58 pins in front of band 2's SRAM against 52, 22 of them outputs against 6. 88.29 x 176.58 um is the largest 2:1 outline on the grid within 15,625 um2, so an outline fixed at global route that then fails detailed routing has no fallback.
     - high
     - The outline, pins and LEF are fixed only after a floorplan has been routed in detail with no violations and at least +25 ps of setup. The column is judged by the router's own congestion and routability figures against release 1.0's 94%. Pins may be spaced unevenly within each half.
     - ``runs/derivative-c-1-floorplan.rst``: four floorplans with the router's congestion lines and routability figure from ``make congestion``, and the detailed router's violation count. Floorplan D (column 2 um further east) read 91% and 95% and routed with no violations and +59.0 ps of setup before the outline was fixed. Uneven pin spacing was not needed and not tried.
   * - C2
     - The plan's 56% was taken on the die. On the core (86.13 x 174.42 um, 15,023 um2) the floorplan check reads about 57.9%, and the placer, counting only free rows, about 61.5%, above release 1.0's density of 0.6, which the placer then raises with a warning only.
     - medium
     - C sets its own placement density of 0.66 (``PLACE_DENSITY``, whose default stays 0.6), and ``make check-density`` fails C's placement on a placer warning about the density.
     - the placement lines of ``runs/derivative-c-1-floorplan.rst`` (60.7% of the free rows, minimum feasible density 0.616); the floorplan check in CI reporting 57.3% starting and the placed utilization; planted fault ``density_raised`` of ``signoff/nlc_c.toml``
   * - C3
     - The integration notes leave the chip 3% less the block's drop. C's drop leaves less, while the chip grid carries a quarter more current per area, so a chip grid sized for release 1.0's share reads about 2.4%.
     - medium
     - The block's limit stays 3% per rail. The integration notes give C's drop at TT and SS, the chip's remaining share and C's power density for the chip grid.
     - the sign-off's ir check on C (0.86% at TT), the SS power and drop run (1.06%, leaving the chip 1.94% at 4.56 W/mm2 against B1's 3.64), ``make feed-points REVISION=c`` and C's section of the integration notes
   * - C4
     - The spare grid leaves out points within 4 um of an SRAM, so in C's outline no module lies in the strip in front of the deskew column, where the port registers of 222 of 317 pins sit. Revision B has the same gap: its largest distance from a register to a spare cell measures 30.5 um on the released layouts of B and B1 (``g_band[0].u_deskew.before_symbol[17]``, ``make spare-reach``), against the specification's 14 um.
     - low
     - C places ten more modules along the west core edge, from one step south of the column to one step north of it, 16.1 um apart (``SPARE_STRIP``). The largest distance on C's final layout is 12.4 um.
     - ``make check-spares REVISION=c``, which measures the largest distance from any register to a spare cell on the final layout and fails above 14 um; planted fault ``spare_strip_dropped`` of ``signoff/nlc_c.toml``

Derivative D review
-------------------

The plan for derivative D, the 1.0 GHz block with skews of 0 to 128 symbols
in release 1.0's footprint, was read against the requirements and the
released project for failing cases (D1 to D4).

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - test or run that covers it
   * - D1
     - The plan held D's mean clock arrival to release 1.0's and its port skew to 8.55 ps, but the project's arrival check also bounds every port register's offset by release 1.0's widest (5.3 ps at SS on the hand-off parasitics). Revisions B and B1 read 8.1 ps there with revision B's settings, so D would miss from its first tree, or the bound would be dropped unsaid, while a top balanced to release 1.0 needs it.
     - high
     - The offset bound is a target of D at SS, TT and FF, and D's tree is judged on it from the tree stage on. The tree takes revision B's settings with C's port measures, and its root buffer is chosen on routed wires to bring the means to release 1.0's. A leaf whose nearest register stays beyond the bound after routing takes its LVT twin on the routed database.
     - ``make check-arrival REVISION=d`` on the final layout, in ``make checks``: means +2.2, +2.5 and +2.2 ps from release 1.0's at SS, TT and FF, widest port registers 4.7, 5.4 and 6.4 ps against 5.3, 6.4 and 8.2 ps; planted fault ``arrival_mean_moved`` of ``signoff/nlc_d.toml``; the tree stage's port figures of every run in ``runs/derivative-d-2-clock-arrival.rst``
   * - D2
     - The bench looks for each output among the newest 120 input slots. At a skew of 98 or more an output is 22 + skew >= 120 slots old, so that band gives no latency sample, the count check fails and the latency above a skew of 97 is never read. The model checks bits 5:0 of a SKEW write, so it takes 0x85 as a skew of 5, and B1's bench draws refused values from 33 to 63, which D accepts.
     - high
     - D's bench patch looks among the newest 198 slots, checks bits 7:0 against 128 in the model and draws refused values from 129 to 255.
     - ``test=deep_skews`` of D's bench, in the sign-off's bench and gate-level runs on the RTL and both netlists: the 10% hold run with every band at 128 and with skews of 0, 40, 97 and 128, each band giving at least 300 latency samples, all reading 22; refused writes of 129, 255, 0x85, 0xc0, 0xa0 and a random value above 128 on every band. ``test=deep_skew_change``: changes from 0 to 128 and back, and a change one slot before the switch marker
   * - D3
     - The plan's floorplan figures were wrong: the column faces the control outputs and the outputs of bands 0 and 1, not of bands 2 and 3; band 3's memory lies 40 to 75 um south of its input pins, not about 20; and a pitch of 35.8 um is off the 2.16 um grid that keeps the macro pins on the M4 tracks, which the floorplan check holds.
     - medium
     - The plan gives a pitch of 36.72 um (a column of about 143.8 um) and the corrected pin figures, and the congestion is judged over band 3's memory and along the write routes of bands 2 and 3.
     - ``runs/derivative-d-1-floorplan.rst``: the router's congestion figures of two floorplans from ``make congestion`` (router's lines in the tools' log excerpts) and the usage over each band's memory and the strip west of it, where band 3's memory read 37.6% on M6 and the tightest area lay over band 2's memory; the floorplan check's ``macro_on_track`` item, which passes for all four register files
   * - D4
     - The plan listed pin spacing within each half among the floorplan's levers, while D keeps release 1.0's pins exactly, on which its use in release 1.0's place depends.
     - medium
     - Pin spacing is no lever for D. D's pins, pin order and outline equal release 1.0's.
     - ``make check-pins REVISION=d`` in ``make checks``, which holds the final DEF's outline, pins and pin order to release 1.0's committed abstract and pin order; planted fault ``pin_moved_from_release`` of ``signoff/nlc_d.toml``
