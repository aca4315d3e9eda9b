Grade 1g2 run 1: the release 1.0 layout at 833 ps
==================================================

The final layout of release 1.0 was timed against the 1.2 GHz grade's
constraints before anything was changed. The sign-off command ran its slack
check with the grade's configuration on the release's own files
(``signoff run signoff/nlc_1g2.toml --only slack -D build=build``, commit
``3fd798d``, 124 s)::

   FAIL  slack        35 of 36 items passed, 124 s
         fail setup/func/SS: -0.090156 ns (at least 0), u_backend.g_band[1].u_correction.bank[11]$_SDFF_PP0_/QN
         to u_backend.g_band[1].u_correction.g_polarization[0].g_group[0].u_multiply.low_im[12]$_DFF_P_/D;
         511 of 19062 endpoints miss, by 22.42 ns in all
   figures: period_ns=0.833 setup_slack_ns=-0.090156 hold_slack_ns=0.014331

Hold is unchanged from 1.0, since the period does not enter it. The
endpoints below zero were then listed on the sign-off's SS parasitics by
``make survey GRADE=1g2 SURVEY_DATABASE=build/layout/6_final.odb``. The
survey is the flow's own timing session. It reads the worst slack as
-90.5 ps and finds 564 failing endpoints, 53 more than sign-off, so its
counts are close but not sign-off figures.

=================  =========
setup slack (ps)   endpoints
=================  =========
-100 to -80        37
-80 to -60         140
-60 to -40         134
-40 to -20         126
-20 to -10         63
-10 to 0           64
=================  =========

Every failing path lies inside the four bands' correction and engine
units, and the misses are spread evenly over the bands.

==========================================================  =========  ==========
kind of path                                                endpoints  worst (ps)
==========================================================  =========  ==========
correction, coefficient bank to a multiplier's first stage  260        -90.5
correction, group sum to a multiplier's first stage         47         -83.5
correction, product to the rounded correction value         112        -83.2
engine, window decisions to a term's value                  144        -68.4
crossbar sum to ``scan_out[5]``, functional mode            1          -31.2
==========================================================  =========  ==========

The worst path leaves a bank register at 237.7 ps, behind the bank's clock
gate and three tree levels, and is captured at 198.8 ps, so the tree costs
it 39 ps. Its data path of 853 ps holds 20 cells, all LVT, and 573 ps of it
is a ripple of 13 ``FAx1`` cells through the partial product sum. The
paths of each kind are alike in this respect: none of the worst path of
any kind has more than two SLVT cells.

What it says about the plan
---------------------------

The misses come from arithmetic that synthesis built for 1.0 ns: ripple
sums with time to spare at 1.0 GHz, in the slower threshold. Synthesis
builds its sum trees and picks the threshold by the clock it is given, so
the first attempt synthesizes the same RTL against the grade's SDC and keeps
every layout setting of 1.0. No path points at the RTL, at the placement or
at the clock tree on its own, and useful skew on the bank registers (whose
input comes from the shadow bank once a switch) is kept in reserve for what
remains. The output paths of band 0's correction, which lies at the north
edge while its output pins are on the south half, do not appear among the
failures.
