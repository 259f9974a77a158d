.. ===========================================================================
.. r28_spares.rst
.. Spare cell groups of release 1.3, runs R28a to R29
.. ===========================================================================

R28a to R29 spare cell groups
=============================

Release 1.3 adds groups of spare cells to release 1.2's final database, so
that a later functional change can be made in the metal layers alone
(specification, section 17). Figures are at the slow corner in mode
``func`` unless stated.

The 2.3 ps of release 1.2
-------------------------

Release 1.2's worst setup path at SS, from ``u_nco/phase_top[0][0]`` to
``u_nco/minus_sine[0][8]``, kept +2.9 ps in 1.1 and +0.6 ps in 1.2, with no
NCO cell in the ECO's cones. The path was read stage by stage on both
databases with sign-off's parasitics and its way of loading the design,
which gave +2.882 and +0.592 ps, as sign-off did. Every data arc, the
capture branch and the reconvergence pessimism agree within 0.03 ps. The
launch clock reaches ``phase_top[0][0]/CLK`` 2.26 ps later in 1.2 (217.53
against 219.79 ps), and the stages that changed by more than 0.1 ps are
given in the following table.

==========================================  ==============  ==============  ======
Stage of the launch branch                  Load (fF)       Delay (ps)      Change
==========================================  ==============  ==============  ======
wire into ``clkbuf_2_1_0_clk_core_regs``    -               3.86 to 4.09    +0.23
``clkbuf_2_1_0_clk_core_regs``              17.02 to 19.39  22.24 to 22.80  +0.56
wire into ``clkbuf_4_6_0_clk_core_regs``    -               5.48 to 5.96    +0.48
``clkbuf_4_6_0_clk_core_regs``              39.23 to 39.89  24.41 to 24.89  +0.48
wire into ``clkbuf_leaf_51_clk_core_regs``  -               23.86 to 24.33  +0.47
``clkbuf_leaf_51_clk_core_regs``            20.39           29.52 to 29.66  +0.14
==========================================  ==============  ==============  ======

Neither ``clknet_2_1_0_clk_core_regs`` nor ``clknet_4_6_0_clk_core_regs``
was routed again, and their wires are 1.1's. Only the three upper nets of
the clk_core tree carry the double-spacing rule, so the ECO's rerouted and
new cfg nets took the tracks beside these two: ``u_cfg/_1159_`` runs
13.6 um beside the first on M6 (+1.64 fF), the new ``eco_rail_net_7`` 7.6 um
on M7 (+0.92 fF), and the tap net ``u_cfg/eco_rail_tap_net_9`` and others
add the rest. Sign-off grounds coupling capacitance, so the added load
slows the level 2 and level 4 buffers and the steeper slew carries into the
leaf. With 1.1's parasitics read back for the three nets alone on 1.2's
database, the path gains 1.35, 0.65 and 0.38 ps (``clknet_1_0_0``, whose
pin stubs the ECO's router changed). The 369 nets that the stage routed
again and the 499 nets whose routes differ between the two DEFs were not
reconciled, and the 0.38 ps of ``clknet_1_0_0`` was not split between its
stubs and its new neighbours.

The spare stage routes more nets again than the ECO did, across the whole
die, so a like disturbance of an untouched clock branch is expected. Its
last step restores the timing ECO's 5 ps margin by threshold swaps in
place (design review DR-32).

First trial (R28a)
------------------

R28a ran the spare stage of 5f28441's parent, without the split-net pass,
on a copy of R27's build (release 1.2 as signed off). The first two trials
of the placement step stopped in the legalizer with DPL-0017 on a locked
lane fence member: the detailed placer places every member of a fence's
group once one member can move. The stage now places the spares itself,
in the free run of sites nearest each group's site, and the placement check
runs on the result. The third trial placed 85 groups (1,190 cells,
161.1 um2), the largest distance from a standard cell to a group was
18.77 um, and sign-off's structure, equiv, crossings and frozen checks
passed on the placed database (``--only``, 4 of 4). Its incremental route
of 554 nets stopped in the third pass with DRT-1231 at
``u_a_match/line_b[14][4]/D``, whose net kept release 1.2's wire with a
point on the gcell line x = 96.9 um inside the pin (design review DR-37).
A reading of the trial's placed database found the other faults of DR-38 to
DR-40: the cfg groups on the leaf that launches 1.2's worst hold path, up
to four groups on one leaf, and the site rule against the specification.

The stage now routes again every net split on a pin (197), scores leaves
with hold at QN too, takes the leaf with the fewest groups among those that
keep 15 ps, searches the five nearest leaves where none within reach keeps
15 ps, passes over leaves within 15% of the worst eligible clock pin slew,
and fails where the incremental route stops.

Trial of the stage (R28)
------------------------

R28 ran ``make spares-final`` of 5f28441 on the same copy of R27's build,
then sign-off of release 1.3's configuration and every own script with its
variables. The stage's figures are given in the following table.

======================================  ==============================
Stage figure (R28)                      Value
======================================  ==============================
groups                                  85: 4 in the fences, 2 beside
                                        cfg, 1 beside lms, 21 on
                                        channel centre lines, 42 on the
                                        lattice, 15 at uncovered cells
cells added                             1,190 (161.1 um2)
largest distance, cell to group         18.77 um (``u_a_match/_0850_``)
leaves taken                            66, at most 4 groups on one
fill cells taken out and refilled       27,082
abutting fence cells                    38
nets split on a pin                     197
nets routed again                       778 by the stage, 1,171 changed
                                        by sign-off's count
detailed route                          1,906 s, 27.8 GB, 0 violations
setup, hold, shift hold at the route    +0.8, +2.2, +2.2 ps, no slew
                                        miss
threshold swaps                         2 (``u_nco/_7653_`` NOR2x1 and
                                        ``u_nco/place3921`` BUFx2, LVT to
                                        SLVT), setup +0.8 to +6.0 ps
======================================  ==============================

After the route the NCO paths into ``minus_sine[0][8]`` and ``[0][7]``
were again the worst, at +0.8 ps (release 1.2: +0.6 ps at sign-off), and
the two swaps on them restored the 5 ps margin. Hold kept +2.2 ps at FF, below the
stage's 5 ps margin, on the scan input path from
``u_frac_delay/product_e[4][5]`` to ``product_e[5][6]/SI``, whose capture
leaf ``clknet_leaf_5_clk_core_regs`` took channel group g09: the leaf's
clock to that flop came 3.4 ps later. The leaf score reads hold at each
sink's D and QN but not at SI, where the func mode still times hold, and the
path has no combinational cell that a swap could slow. The miss of the 5 ps
margin stands in the open list; sign-off's hold limit of 0 ps is met.

Sign-off of release 1.3 on R28's database passed every check but the
record, which had no row for the new configuration: lock 2 of 2, frozen 7 of
7 (170 added clock sinks under the exception), goals 8 of 8 (cells moved 0,
removed 0, added 1,190, resized 2, nets rerouted 1,171 against 1,350), setup
+6.0 ps at SS, hold +2.2 ps at FF, clock pin slew 54.8 ps at TT, IR drop
0.97%, 63.55 mW. The own scripts passed on it but the floorplan check,
whose fence member count did not know spare cells; it counts them now
(6c53999) and passed on R28's database.

Release 1.3 (R29)
-----------------

R29 is ``make signoff THREADS=8 RECORD=spares`` from a fresh clean checkout
of 5f28441 beside the locked copy, with an empty home, started at 03:39:42
UTC and ended at 07:47:55 UTC with make exit 0 (4 h 8 min). It built release 1.1 from nothing, applied release
1.2's ECO, signed off both, built the spare stage beside their own
scripts, signed off release 1.3 with its record written, and ran every own
script on each database. At 04:53:54, while release 1.1 was in its
detailed route and before any step had read it, the checkout's
``scripts/check_floorplan.tcl`` was replaced by its fix of 6c53999 (the
fence member count of R28); no other file of the checkout was changed.

Releases 1.1 and 1.2 repeated their records: the routes of both ran
through the same violation counts as R26 and R27 (1.1's ECO route 17,386,
1,192, 655, 24, 2, 2, 0), and sign-off gave SIGNOFF PASS on
``alvinella_lnc`` (29 checks, setup +2.9 ps, hold +6.3 ps, 9,162.3 um2,
63.19 mW) and on ``alvinella_lnc_rail_flags`` (30 checks, +0.6 ps,
+5.6 ps, 9,166.1 um2, 63.21 mW), each matching its record. Every own script
passed on both databases. The spare stage's report equals R28's line for
line (groups, leaves, cuts, 778 nets routed again, the route's +0.8, +2.2
and +2.2 ps and the two swaps); its detailed route took 1,763 s and 28.1 GB.

Sign-off of release 1.3 in R29 gave ``SIGNOFF PASS`` on
``alvinella_lnc_spares`` with 29 checks and wrote its 18 figures to
``runs/signoff.csv``. Its figures beside release 1.2's are given in the
following table.

==================================  ==================  ==================
Figure                              1.2 (R27, R29)      1.3 (R29)
==================================  ==================  ==================
Verdict                             SIGNOFF PASS, 30    SIGNOFF PASS, 29
Frozen, goals                       7 of 7, 6 of 6      7 of 7, 8 of 8
Cells moved / removed / added /     0 / 44 / 84 / 0     0 / 0 / 1,190 / 2
resized
Nets rerouted                       618                 1,171 (bound 1,350)
Setup WNS, SS                       +0.6 ps             +6.0 ps
Hold WNS, FF                        +5.6 ps             +2.2 ps
Shift setup, SS / hold, FF          +262.4 / +5.6 ps    +263.2 / +2.2 ps
Clock pin slew, TT                  54.0 ps             54.8 ps
clk_core skew, SS / FF              53.3 / 48.4 ps      53.6 / 51.1 ps
Capture columns, A / B, SS          116.3 / 118.0 ps    116.2 / 118.0 ps
Capture table, worst setup / hold   197.1 / 79.8 ps     197.0 / 79.8 ps
Standard-cell area                  9,166.1 um2         9,327.2 um2
Cells (Vt share count)              70,335              71,525
SLVT share                          11.8%               13.0%
Power, TT, outside the macros       18.24 mW            18.58 mW
Power, TT, total                    63.21 mW            63.55 mW
Static IR drop, VDD / VSS           0.96 / 0.81%        0.97 / 0.81%
Mutants, control mutants            29 of 30, 19 of 20  29 of 30, 19 of 20
==================================  ==================  ==================

The spare cells draw 0.25 mW of the 0.35 mW added outside the macros,
mostly at the clock pins of their 170 flops, and leak 0.009 mW. The own
scripts on 1.3's database gave: clock report PASS (16 limits), capture
table 42 of 42 bits, Vt share 13.0% SLVT, per-unit figures, scan shift
through all 16 chains with their new lengths (clk_core 519 to 533, clk_cfg
202 and 207, each forwarded clock 387), the reset simulation with the
patched bench, the floorplan check (28 spare cells in each fence), the
views, and the spare group map (85 groups, 1,190 cells, 161.11 um2, largest
distance 18.77 um from ``u_a_match/_0850_`` to g25), which also failed on
1.2's database as it must.

``signoff run --release`` of release 1.3's configuration on R29's database,
in R29's checkout brought to 0722984 (documents and records after the
release commit 654d16b), gave ``SIGNOFF PASS`` with 30 checks, lock, frozen,
goals and record included (the record compared with R29's rows), and
marked the run as a release.
