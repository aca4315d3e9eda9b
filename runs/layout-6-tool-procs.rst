Layout run 6: the tool's own commands behind procs
==================================================

The layout scripts called six commands and options that OpenROAD does not
have: the clock tree's skew and slew bounds, the rebalancing of a standing
tree, the repair on extracted wires with its extraction rules, the timing
extraction, the routed-wire rule check and the wiring check. Commits
``5b79946`` and ``02c5c39`` put them behind procs in the make include's
procs file and changed nothing else. Every other command in ``flow/`` and
in the layout checks was looked up in OpenROAD's own command list and its
usage lines, and each is there with the options used.

The flow was run again from the floorplan with the new scripts, on the
synthesized netlist of run 5, on 8 threads, into a folder of its own
(``make gds LAYOUT=build/layout-moved``). Every database, DEF, netlist and
the GDS were byte-identical to those of run 5, the layout that sign-off
read.

=============  ===================================================================
file           SHA-256, both runs
=============  ===================================================================
2_floorplan    ``b1623cbf...``, DEF ``d6dd423c...``
3_place        ``2592e211...``, DEF ``cc86744a...``
4_cts          ``04f0ef3e...``, DEF ``ee82aad3...``
5_1_grt        ``e9f71d8d...``, DEF ``6dcddd00...``
5_2_route      ``1e4f96f6...``, DEF ``00cbc120...``
6_final        ``b5383725...``, DEF ``50bbea07...``, GDS ``bd6fce68...``
=============  ===================================================================

The whole run took 67 s to the final database and 7 s for the GDS. The
last stage's slacks were those of run 5 (setup +62.2 ps at SS, hold +5.9 ps
at FF in both modes).
