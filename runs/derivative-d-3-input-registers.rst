Derivative D runs 8 to 13: input registers, timing views and the ECO
===================================================================

Run 7's layout passed the sign-off with ``--record`` (``SIGNOFF PASS
nlc_d: 30 passed``) and nine of its ten own checks, but the comparison of
its timing views with the sign-off's flat timing failed by 0.1 ps::

   FAIL views signoff SS: 1 slacks read more than 8.0 ps better through the view, the most 8.1 ps (in_sym[105] hold)

At SS the view read ``in_sym[105]``'s hold as +41.3 ps and the sign-off's
flat timing as +33.1 ps. The register of that input sat at (1.2, 69.7) um,
63 um south of its pin at 132.9 um, with two hold buffers on the way. The
placer had drawn all 32 input registers of band 3 to 62.9 to 72.9 um,
toward band 3's memory (43.2 to 76.8 um), 45 to 75 um from their pins. In
release 1.0 the same registers lie 30 to 58 um from their pins, and its
views read the inputs' hold at most 6.5 ps better than flat. The longer the
input net, the more the view's arc and the flat timing part, and the
extraction of the hand-off and that of the sign-off already differed by 2.9
ps on this net (flat hold +36.0 ps on the hand-off's parasitics).

``INPUT_REGISTER_BANDS`` of ``flow/place.tcl`` holds a band's 32 input
registers in a region of the strip west of the column, from the band's
pins down to ``INPUT_REGISTER_REACH`` um below the lowest of them. The
region is made after the scan swap, which replaces the register
instances; made in the floorplan, it lost its members and held nothing.

Run 8: bands 2 and 3 level with their pins
------------------------------------------

Held level with their pins alone, band 3's registers pushed band 2's to 100
to 110 um, 30 to 55 um south of their pins, so run 8 held both bands. The
strip in front of bands 0 and 1's memories then carried the input registers
of all four bands, and the tree stage could not bring its port registers
within their bounds (62 leaves tried, the widest 3.7 times its bound).
Routed, the means came 5.5, 4.2 and 3.2 ps late and ``in_sym[80]``'s
register 7.8 ps after the mean at SS.

Runs 9 and 10: band 3 within 40 um
----------------------------------

With band 3's registers free to lie up to 40 um south of their lowest pin,
they took 79.4 to 132.6 um, about release 1.0's distance, and band 2's
stayed at their pins (140.9 to 149.3 um). In run 9 the tree stage's
estimate dropped the BUFx6f root buffer, and the routed means came 5.3, 3.9
and 3.2 ps early. Run 10 keeps the size given in ``ROOT_BUFFER_SIZES``
whatever the estimate says:

::

   SS       216.719   218.961   +2.242     322       322    +5.349    -5.823
   TT       159.378   161.938   +2.560     322       322    +6.373    -3.725
   FF       127.398   129.660   +2.262     322       322    +8.245    +4.378

The views now read the inputs' hold within 3.9 ps of the sign-off's flat
timing at SS (``make views-signoff REVISION=d`` after a sign-off run of the
parasitics alone), but ``u_port_out.out_sym[40]`` lay 5.8 ps before the
mean at SS. It hangs on a leaf of eight registers (``clkbuf_leaf_63_clk``,
BUFx3 in SLVT) as the one nearest its buffer. The next earliest port
register lay at -4.6 ps.

Run 11: the leaf's LVT twin
---------------------------

A threshold swap keeps the cell's footprint and pins, so the routed wires
stay. Timed with the arrival check's script on run 10's hand-off netlist
with only that leaf changed to BUFx3 in LVT, the widest port registers
read -4.57, +4.69 and +5.79 ps at SS, TT and FF, within release 1.0's
bounds, and the means moved by less than 0.01 ps. ``flow/eco_thresholds.tcl``
makes that swap on the routed database as a stage of D's own
(``5_3_eco``), for the registers named in ``ECO_SLOWER_LEAVES``, and the
finishing stage starts from its database.

Run 11 routed with the swap and repeated those figures::

   SS       216.719   218.966   +2.247     322       322    +5.349    -4.569
   TT       159.378   161.941   +2.563     322       322    +6.373    +4.685
   FF       127.398   129.661   +2.263     322       322    +8.245    +5.790

Run 12: spare modules back in the strip
---------------------------------------

Run 11's spare check failed: ``u_port_in.symbol[127]``, now in the strip
at 104.0 um, lay 20.2 um from a spare cell. Band 3's region had pushed the
strip modules at 94, 111 and 128 um out of it when the spare stage
legalized them, one of them east of the column. Run 12's late spare stage
drops the input register regions, which serve global placement only, and
puts those modules back on their anchors, after the tree, so the tree is
run 11's:

======================================= ========= ========= ========= ========= =========
figure                                   run 7     run 10    run 11    run 12    bound
======================================= ========= ========= ========= ========= =========
mean arrival change, SS                  +1.1 ps   +2.2 ps   +2.2 ps   +2.2 ps   +-3 ps
mean arrival change, TT                  +0.9 ps   +2.6 ps   +2.6 ps   +2.5 ps   +-3 ps
mean arrival change, FF                  +0.8 ps   +2.3 ps   +2.3 ps   +2.2 ps   +-3 ps
widest port register, SS                 4.2 ps    5.8 ps    4.6 ps    4.7 ps    5.3 ps
widest port register, TT                 4.0 ps    3.7 ps    4.7 ps    5.4 ps    6.4 ps
widest port register, FF                 4.2 ps    4.4 ps    5.8 ps    6.4 ps    8.2 ps
views against the sign-off, inputs' hold 8.1 ps    3.9 ps    n/a       n/a       8 ps
largest register-to-spare distance       13.3 um   n/a       20.2 um   13.7 um   14 um
setup WNS, SS (flow)                     +53.0 ps  +50.6 ps  +50.6 ps  +50.9 ps  +25 ps
hold WNS, FF (flow)                      +12.9 ps  +12.9 ps  +12.9 ps  +13.0 ps  +10 ps
======================================= ========= ========= ========= ========= =========

Run 13: the scan enable's slew
------------------------------

The sign-off of run 12 with ``--record`` passed every check but one::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 5 pins over; worst rebuffer55/A 0.3315 ns (at most 0.32), rebuffer54/A 0.3314 ns (at most 0.32)

The five pins are on one net of the scan enable's buffer tree, driven by
``rebuffer1`` (BUFx2 in LVT, east of the column at 104 um) with 21 loads on
both sides of the column, the far ones 49 um north in the strip. Both modes
hold ``scan_en`` constant, so the flow's repairs after placement time no
slew on that tree, and the sign-off's electrical check does. Timed on the
sign-off's SS parasitics with the case analysis lifted, the net read
330.6 ps at ``rebuffer55/A``, and 291.0 ps with ``rebuffer1`` in SLVT.
The ECO stage makes that swap too (``ECO_FASTER_DRIVERS``). It changes
no wire, so run 13 is run 12 with the two swaps, and its arrival figures
are run 12's.

Run 13's layout is the one that D's sign-off runs on
(``runs/derivative-d-4-signed-layout.rst``). Its router left no violation.
