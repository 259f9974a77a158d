.. ===========================================================================
.. runs.rst
.. Table of implementation runs
.. ===========================================================================

Runs
====

Every run that decided something is listed below with its record. Figures
are at the slow corner in mode ``func`` unless stated, and area is
standard-cell area without the macros. A dash means that the stage was not
reached or the figure not read. From R06 to R08, timing is at global
route, R09's and R11's are sign-off's on the routed database, and R12's and
R13's to R15's, R22's, R24's, R25's and R27's are sign-off's on the final
database (R26's are its flow's own, equal to R25's; R27's 1.1 sign-off on
R26's database gave R25's figures again). R16 to R21 and R23a to R23c were stopped in placement or after
the clock tree or global route stage; their WNS is that stage's, at the
start of its repair for R16, R17 and R23a, and their area is the placed
cell area. R25 is R24's checkout brought to 62e91f1, which changes only
the ECO stage, so its stages up to the route are R24's. R27a is the
first ECO stage of release 1.2 on a copy of R26's build, read at the ECO's
route, and R27 is ``make signoff`` at dd09bb8 in R26's checkout, whose
stages of release 1.1 it did not rebuild; its row is release 1.2. R28a is
the first spare stage on a copy of R27's build, stopped in its detailed
route, and R28 the spare stage of 5f28441 on the same copy, with its
sign-off; R29 is ``make signoff`` from a clean checkout of 5f28441, and its
row is release 1.3. R30a to R30c are trials of release 1.4's metal stage
on a copy of R29's build, whose stages of releases 1.1 to 1.3 kept their
content hashes: R30a one route round, R30b four check rounds and R30c the
fifth round, run by hand with the stage's commands. Their DRC figure is
the count of violations naming a changed net that the check of the spliced
database found after the last round (the scratch router reported none).
R31 is ``make signoff`` from a clean checkout of 5b0e4e7, meant as the
release run of 1.4: it repeated the records of releases 1.1 to 1.3 and
R30c's metal stage byte for byte, but the sign-off of 1.4 found no
synthesized netlist of the patched copy and failed, so its row gives the
stage's own figures. R31b is the 1.4 part of ``make signoff`` at e0dfe6a
(``make hor-signoff``) on R31's build, with 1.4's folder emptied first.
R32 is ``make signoff`` from a clean checkout of a907bb1, and its row is
release 1.4. R33 is ``make hor-final`` from a clean checkout of 6dadc29 on
a new machine, which rebuilt releases 1.1 to 1.4, and its row is sign-off's
whole run of release 1.1 on it after the crossing declarations were
narrowed (R25's record matched). R34 is release 1.5's first metal stage
on R33's build, whose figures are the stage's own and whose DRC figure is
the count of violations naming a changed net after the sixth check round.
R35 and R35c are release 1.5's metal stage with the pruning rules of
record R35, on R33's build (R35's sign-off failed on five open tie nets and
the frozen layers; R35b was stopped in its second round and has no row),
and R35c's row is its sign-off's, which failed only the record. R36 is
``make signoff`` of a fresh clean checkout on a copy of R33's build without
release 1.5's folders, and its row is release 1.5. R13's DRC figure is the
router's own count after the ECO's whole reroute, while sign-off's routing
and drc checks passed on it. The DRC count is the
detailed router's after its last finished pass (for R06 to R09 the fourth,
sixth, fourth and sixth, none of which had converged; R11 and R12 routed to
zero). R07's placement
reached +0.3 ps of setup WNS before the clock tree.

Testbench runs that change no layout have no row. They are recorded in
``runs/reset_outputs.rst``.

=====  ==========  =====  =========  ========  ========  ========  =====  ==========  ==============
Run    Commit      Stage  WNS (ps)   TNS (ns)  Hold      Overflow  DRC    Area (um2)  Record
=====  ==========  =====  =========  ========  ========  ========  =====  ==========  ==============
R01    07e9168     synth  -          -         -         -         -      9,809       r01_trial_synthesis
R02A   f00eb99     place  -288       -46.4     -         -         -      11,019      r02_first_placement
R02B   69fff77     place  -180.5     -4.33     -         -         -      10,912      r02_first_placement
R03    4b404fe     place  -154.7     -1.74     -         -         -      10,432      r03_carry_save_placement
R04    a43719c     place  -11.6      -0.023    -         -         -      10,433      r03_carry_save_placement
R05    51ea703     cts    -32.8      -0.15     7.7       -         -      -           r05_clock_trees
R06    4084287     drt    -36.0      -0.18     9.9       0         5,626  -           r06_first_full_pass
R07    27ce68b     drt    -229.7     -12.1     9.9       0         2,568  -           r07_spread_placement
R08    2372912     drt    -10.5      -0.020    10.0      0         3,111  -           r08_fence_spread
R09    e714130     final  -86.4      -0.97     -1.4      0         2,228  10,783      r09_whole_signoff
R10    2fbf18b     place  -          -         -         -         -      -           r09_whole_signoff
R11    571e533     final  +0.5       0         9.5       0         0      10,802      r11_west_edge_floorplan
R12    2dbf2d7     final  +5.6       0         5.2       0         0      10,750      r12_clean_checkout
R13    c694d6a     final  +1.3       0         4.5       0         291    10,820      r13_clock_and_enable_trees
R14    2e1fbc1     final  +2.6       0         5.6       0         0      10,814      r14_eco_route
R15    bc183cc     final  +2.6       0         5.6       0         0      10,814      r14_eco_route
R16    trial       place  -653.5     -         -         -         -      -           r16_area_power
R17    7e43b74     place  -253.7     -         -         -         -      -           r16_area_power
R18    2346ee6     cts    -111.0     -2.06     -         -         -      9,465       r16_area_power
R19    4eba646     place  -99.4      -1.64     -         -         -      9,395       r16_area_power
R20    8c851ac     place  -76.6      -0.62     -         -         -      8,761       r16_area_power
R21    e26b231     place  -          -         -         -         -      -           r16_area_power
R22    1e8e5bd     final  +0.9       0         3.5       0         0      9,661       r16_area_power
R23a   trial       place  -299.7     -         -         -         -      -           r23_mixer_columns
R23b   trial       grt    -21.2      -         -         0         -      8,842       r23_mixer_columns
R23c   trial       cts    -3.7       -0.006    10.0      -         -      -           r23_mixer_columns
R24    a33ec78     final  -0.6       -0.001    5.8       0         0      9,199       r23_mixer_columns
R25    62e91f1     final  +2.9       0         6.3       0         0      9,162       r23_mixer_columns
R26    cc2dbf7     final  +2.9       0         6.3       0         0      9,162       r26_rail_flags_eco
R27a   trial       eco    -33.2      -0.051    6.3       0         0      -           r26_rail_flags_eco
R27    dd09bb8     final  +0.6       0         5.6       0         0      9,166       r26_rail_flags_eco
R28a   trial       spare  -          -         -         -         -      9,327       r28_spares
R28    trial       final  +6.0       0         2.2       0         0      9,327       r28_spares
R29    5f28441     final  +6.0       0         2.2       0         0      9,327       r28_spares
R30a   trial       final  +6.0       0         2.2       0         8      9,327       r30_hold_on_rail
R30b   trial       final  +6.0       0         2.2       0         1      9,327       r30_hold_on_rail
R30c   trial       final  +6.0       0         2.2       0         0      9,327       r30_hold_on_rail
R31    5b0e4e7     metal  +6.0       0         2.2       0         0      9,327       r30_hold_on_rail
R31b   e0dfe6a     final  +6.0       0         2.2       0         0      9,327       r30_hold_on_rail
R32    a907bb1     final  +6.0       0         2.2       0         0      9,327       r30_hold_on_rail
R33    6dadc29     final  +2.9       0         6.3       0         0      9,162       r33_restart_mask
R34    4784678     metal  +6.0       0         2.2       0         13     9,327       r33_restart_mask
R35    fc4994f     metal  +6.0       0         2.2       0         0      9,327       r35_restart_mask
R35c   1eb6697     final  +6.0       0         2.2       0         0      9,327       r35_restart_mask
R36    cc61119     final  +6.0       0         2.2       0         0      9,327       r35_restart_mask
=====  ==========  =====  =========  ========  ========  ========  =====  ==========  ==============

Releases
========

Each release is named by its commit. A tag, where one is kept, is an
addition and not the name. The releases are listed in the following table.

=======  ==========  =====  ==============================================
Release  Commit      Run    Verdict
=======  ==========  =====  ==============================================
1.0      5216811     R15    SIGNOFF PASS, 28 checks, every own script
                            passes (lock check N/A in that run's checkout)
1.1      0d4643d     R22    superseded: SIGNOFF PASS, 29 checks with
(first)                     --release, but the clock report failed on the
                            capture columns and the area and power
                            targets were missed
1.1      8657650     R25    SIGNOFF PASS, 28 checks with RECORD=1 (record
                            renewed in the run), every own script passes,
                            every target met; 29 checks with --release,
                            lock and record included
1.2      e23a441     R27    SIGNOFF PASS on alvinella_lnc_rail_flags, 29
                            checks (record renewed in the run), frozen and
                            lock included, beside SIGNOFF PASS on
                            alvinella_lnc (29 checks, R25's record matched)
                            from the same run; 30 checks with --release,
                            lock, frozen and record included
1.3      654d16b     R29    SIGNOFF PASS on alvinella_lnc_spares, 29
                            checks (record written in the run), lock,
                            frozen and goals included, beside SIGNOFF PASS
                            on alvinella_lnc and alvinella_lnc_rail_flags
                            (R25's and R27's records matched) from the
                            same ``make signoff`` of a fresh clean
                            checkout; every own script passes on each;
                            30 checks with --release, lock, frozen, goals
                            and record included
1.4      412304e     R32    SIGNOFF PASS on alvinella_lnc_hold_on_rail, 29
                            checks (record written in the run), lock,
                            frozen (11 of 11, against 1.3) and goals
                            included, beside SIGNOFF PASS on
                            alvinella_lnc, alvinella_lnc_rail_flags and
                            alvinella_lnc_spares (R25's, R27's and R29's
                            records matched) from the same ``make
                            signoff`` of a fresh clean checkout; every own
                            script passes on each; 30 checks with --release, lock, frozen, goals
                            and record included
1.5      b821425     R36    SIGNOFF PASS on alvinella_lnc_restart_mask, 29
                            checks (record written in the run), lock,
                            frozen (11 of 11, against 1.4), goals and
                            equivalence against the spliced reference
                            included, beside SIGNOFF PASS on the four
                            earlier configurations (their records matched)
                            from the same ``make signoff`` of a fresh clean
                            checkout on a copy of R33's build; every own
                            script passes on each; 30 checks with
                            --release, lock, frozen, goals and record
                            included
=======  ==========  =====  ==============================================
