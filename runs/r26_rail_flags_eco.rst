.. ===========================================================================
.. r26_rail_flags_eco.rst
.. Release 1.1 rebuilt and the rail flag ECO, runs R26 to R27
.. ===========================================================================

R26 to R27 release 1.1 rebuilt and the rail flag ECO
====================================================

Release 1.2 adds the LMS rail flags (STICKY [6:5]) and a revision field
(PARAMS [23:16]) to release 1.1 as a functional ECO on 1.1's final database
(specification, section 16). Figures are at the slow corner in mode
``func`` unless stated.

Release 1.1 rebuilt (R26)
-------------------------

R26 is ``make signoff`` from a clean checkout of cc2dbf7, beside the locked
copy, on 8 threads. That commit differs from 1.1's 8657650 in documents,
the record and a comment of the ECO stage, so every stage was built from
nothing. The stages repeat R25's: the route ended at -12.6 ps of setup with
0 violations and the timing ECO at +2.9 ps of setup and +6.3 ps of hold,
with 0 router violations and no slew miss, as in R25. Its sign-off run was
stopped after the GDS, since R27 signs off the same database from the same
checkout.

ECO trial (R27a)
----------------

R27a ran the first ECO stage on a copy of R26's build. The cone copy
(``scripts/eco_cones.py``) found two new registers and three changed ones
(the cfg read data bits 5, 6 and 16, which synthesis names
``u_cfg/s_axi_rdata``) and no other difference over 8,078 register inputs,
copied 59 gates, cut 129 nets at existing nets and removed 45 dead gates.
The incremental route of 317 nets ended with 0 violations, but timing
missed in three places, each read on the route's extraction:

====================================  ========  ==============================================
Path                                  Slack     Cause
====================================  ========  ==============================================
``gain_acc[1]`` to ``railed[0]/D``    -33.2 ps  the synthesized RVT OR3x1 and AOI21 drove 9.5 and
                                                7.0 fF: a gate on the lms reset leaf's net was
                                                placed at the centre of that net's loads, 55 um
                                                from the flag
``gain_acc[18]`` to ``u_gain_b``      -12.4 ps  the new flags hung on the scan output of
product ``high_e[14]``                          ``gain_acc[18]``, which also drives the gain_b
                                                products
``scan_en`` to ``railed[*]/SE``       -44.1 ps  the flags' enable was taken from the scan
(shift hold, FF)                                enable port's trunk and not from a leaf
====================================  ========  ==============================================

The stage was changed at each cause: new gates take the SLVT flavour of
their synthesized cell, a gate is placed by its inputs' drivers and its
outputs' loads, the new registers sit beside an anchor register and take
its clock and scan enable leaves, the anchor is the one of the 20 nearest
registers of the unit whose output keeps the most slack, the cone's cuts
prefer the nets that the old cones read, and a new gate that reads a net of
another unit more than 10 um away takes it through a tap buffer beside the
driver. On the global route's estimate of R26's database with the new
cells in place, the flags then read +41.0 and +23.3 ps and the worst
clk_core path equalled 1.1's on the same estimate.

The GDS merge of R27a stopped because the flow's log folder of the variant
did not exist; the rule now makes it.

Release 1.2 (R27)
-----------------

R27 is ``make signoff THREADS=8 RECORD=rail_flags`` in R26's checkout
brought to dd09bb8, which changes no input of release 1.1's stages, so
release 1.1 was not built again and its database is R26's. The make
applied the patch set, synthesized the copy, ran the ECO stages on R26's
final database, wrote 1.2's final views and GDS, signed off both releases
side by side, recorded 1.2's figures and ran every own script on both
databases. The ECO's figures are given in the following table.

======================================  ==============================
ECO figure (R27)                        Value
======================================  ==============================
registers added, changed                2, 3 (``s_axi_rdata[5]``,
                                        ``[6]``, ``[16]``)
gates copied from the patched netlist   59, cut at 129 existing nets
tap buffers                             23
cells added, removed, moved, resized    84, 44, 0, 0 (sign-off)
fill cells taken out and refilled       3,503
nets routed again                       369 by the stage, 618 changed
                                        by the frozen check's count
detailed route                          1,566 s, 27.6 GB, 0 violations
setup, hold, shift hold at the route    +0.6, +5.6, +5.6 ps, no slew
                                        miss
======================================  ==============================

Both flags hang on the flop ``u_lms/step_g[24]``'s scan output, between
it and ``u_gain_b/bg_e[0]``, on the clk_core leaf that clocks it, so chain
lengths grow by two on one clk_core chain. The sign-off figures of both
releases from R27 are given below, 1.1's on R26's database.

==================================  ==================  ==================
Figure                              1.1 (R26, R27)      1.2 (R27)
==================================  ==================  ==================
Verdict                             SIGNOFF PASS, 29    SIGNOFF PASS, 29
Setup WNS, SS / TT / FF             +2.9 / +49.7 /      +0.6 / +49.7 /
                                    +72.4 ps            +72.4 ps
Hold WNS, FF                        +6.3 ps             +5.6 ps
Shift setup, SS                     +261.9 ps           +262.4 ps
Clock pin slew, TT                  53.7 ps             54.0 ps
Standard-cell area                  9,162.3 um2         9,166.1 um2
Placed cells                        70,295              70,335
Registers                           7,329               7,331
Power, TT, outside the macros       18.22 mW            18.24 mW
Power, TT, total                    63.19 mW            63.21 mW
Static IR drop, VDD                 0.96%               0.96%
Mutants, control mutants            29 of 30, 19 of 20  29 of 30, 19 of 20
==================================  ==================  ==================

Release 1.2's worst setup path at SS is 1.1's, from ``u_nco/phase_top[0][0]``
to ``u_nco/minus_sine[0][8]``, 2.3 ps less than in 1.1; the NCO is not in
the ECO's cones, and the 2.3 ps were not traced to a net or a clock
branch. The flags keep +61.4 ps (gain, from ``gain_acc[1]``) and
+42.9 ps (delay, from ``delay_acc[1]``) at SS, against +40.5 and +56.0 ps
into the accumulators themselves in 1.1 (design review DR-30).

The own scripts of R27 all passed on 1.1's database. On 1.2's, the clock
report (clk_core skew 53.3 ps at SS and 48.4 ps at FF, capture columns
116.3 and 118.0 ps), the Vt share (11.8% SLVT), the per-unit figures, the
scan shift through all 16 chains, the reset simulation with the patched
bench, the floorplan check on the ECO's placed database and the views
passed. The capture table failed: its script expected one database in the
sign-off report, and an ECO's report also names the frozen start. The
script now takes the signed-off database from ``CAPTURE_DB``, fails when
the report does not name it, and passed on R27's outputs with 1.2's
variables: 42 of 42 bits, worst 197.1 ps of setup and 79.8 ps of hold at
SS (1.1: 196.9 and 80.2 ps).

``signoff run --release`` of release 1.2's configuration on R27's database
at e23a441, which adds to dd09bb8 the record, the capture table, the
pictures, the capture table script's fix and documents, gave
``SIGNOFF PASS`` with 30 checks, lock, frozen and record included
(record 20 of 20), and marked the run as a release.
