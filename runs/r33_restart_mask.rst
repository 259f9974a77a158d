.. ===========================================================================
.. r33_restart_mask.rst
.. Rebuild R33 and the first metal stage of release 1.5, R34
.. ===========================================================================

R33 rebuild and R34 restart mask in metal
=========================================

Release 1.5 masks the full compare of each lane's write side while the read
pointers jump, in the metal layers alone on release 1.3's spare cells
(specification, section 19). R33 rebuilt releases 1.1 to 1.4 from a fresh
clean checkout, on which the edit list of release 1.5 was checked before any
route, and R34 is the first metal stage of release 1.5 on R33's build.
Figures are at the slow corner in mode ``func`` unless stated.

Fault
-----

A restart of the read sides moves each read pointer to its synchronized
write pointer in one cycle, and its Gray copy takes the jump at the same
edge. The copy crosses into the forwarded clock with a bound of one core
period, so the first synchronizer stage can take a mix of old and new bits.
In releases 1.1 to 1.4 the write side compared that sample for full and kept
``overflow`` set until its own reset. A four-state simulation of the lane
units with a delay on each read pointer bit set ``overflow`` in 64 of 3,840
restarts at the 300 ps phase, and a zero-delay simulation, in which every
bit changes together, showed nothing. The project's crossing simulation
(``make crossing``), written for the change, gives on the RTL of 1.1 to 1.4:

::

    crossing: FAIL (1800 restarts at 9 phase pairs, 46 false overflows, 24 false FIFO
    errors, 102 restarts with a flag left set, real overflows 683 reported and 37 missed,
    51 mid-jump full compares, 500 mixed write pointer samples in a reset, no read_restart ports)

and on the patched copy of release 1.5:

::

    crossing: PASS (1800 restarts at 9 phase pairs, 0 false overflows, 0 false FIFO
    errors, 0 restarts with a flag left set, real overflows 720 reported and 0 missed,
    75 mid-jump full compares, 525 mixed write pointer samples in a reset, read_restart connected)

The fix is the patch set ``eco/restart_mask``. Its bench (18 of 18), line and
branch coverage (777 of 777, 279 of 279) and mutants (29 of 30, control 19 of
20, the two reset survivors of every release) pass on the patched copy
(``signoff run --only lock,design,bench,coverage,mutants``). A reading of the
change found that clock skew comes off the mask's margin, so the restart
crossing is bounded at 700 ps (design review DR-57), and that a real
overflow within about two fclk cycles of another restart is not reported
(DR-58).

Rebuild R33
-----------

R33 is ``make hor-final THREADS=8`` from a fresh clean checkout of 6dadc29
(release 1.4's documents) with an empty home, on a machine whose build
folders were empty, started at 10:17 UTC and ended at 15:14 UTC with make
exit 0. It rebuilt release 1.1 through
every stage (the ECO stage again fell back to the whole detailed route, as
in every run since R14), release 1.2's ECO, the spare stage of 1.3 and the
metal stage of 1.4, which ran through the same check rounds as R32 (8,
3, 1, 1 and 0 violations naming a changed net) to R32's database byte for
byte (``11_metal.odb`` sha256 08c35e47eaed). Its checkout was brought to
later commits during the run, none of which changes a flow script or a
stage's input, so no stage was redone.

Sign-off of release 1.1 on R33's database with the narrowed crossing
declarations and the modes moved to ``alvinella_lnc.modes.toml`` (commit
2bbc8fb) repeated R25's record:

::

    PASS  crossings    14 of 14 items passed, 187 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS alvinella_lnc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The crossing check alone (``--only crossings``) on the final databases of
the other releases gave the following results.

=====================================  ============================  ======================
Configuration                          Database                      Crossings
=====================================  ============================  ======================
alvinella_lnc (placed, before R33's    ``5_place.odb`` of R33        14 of 14
route)
alvinella_lnc                          R33 final                     14 of 14 (whole run)
alvinella_lnc_rail_flags               R33 final                     14 of 14
alvinella_lnc_spares                   R33 final                     14 of 14
alvinella_lnc_hold_on_rail             R33 final                     14 of 14
=====================================  ============================  ======================

Edit list on the placed spares
------------------------------

The edit list was applied by ``flow/eco_metal.tcl`` to release 1.3's
database after its spare placement (``10_spares_repair.odb`` of R33), after
the edits of release 1.4, without a route: 35 edits, 9 nets created, 29
nets changed. Sign-off's logic checks of ``alvinella_lnc_restart_mask`` on
that netlist gave:

::

    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    7 of 7 items passed, 26 s
    PASS  crossings    16 of 16 items passed, 80 s
    PASS  rtl          7 of 7 items passed, 284 s
    ERROR equiv        5 of 6 items passed, 356 s
            error registers: 8 of 7422 registers' next states are undecided:
            u_halfband.channel[0].group[0][21] to [25], u_halfband.channel[1].group[1][19] to [21]

A first crossing run found the FIFO words reaching the two spare registers
of ``read_restart`` and ``restart_last[0]`` through the restart term, which
the qualified declaration of ``u_lane_align`` does not name, and release
1.5's configuration now declares them. Every register of the change is
proved. The undecided registers lie in the first halfband group, whose
adder trees the prover could not decide within its conflict limit. Their
netlist is the frozen one of every release, so the cause is the reference:
the halfband module of the patched copy's synthesis differs from the one
that the syntheses of releases 1.1, 1.2 and 1.4 give (9,324 cells against
9,333), though its RTL is the same. The synthesis of 1.5's copy gives the
same module in two build folders and with lane_capture and lane_align
listed last, so the difference does not come from the path or the file
order. The same edited netlist with 1.4's edits alone passes equivalence
against 1.4's synthesis (6 of 6, 43 s).

Metal stage R34
---------------

R34 is ``make rm-final rm-pictures RM_AFTER= THREADS=8`` in R33's checkout
brought to 4784678, on R33's final database of release 1.4, started at
15:14 UTC. The edit stage applied the 35 edits (29 nets changed, 9 created,
2 pruned, 18 wires destroyed), and the check rounds of the metal stage gave
the following counts of violations naming a changed net.

=====  ==========
Round  Violations
=====  ==========
1      14
2      11
3      11
4      11
5      11
6      13
=====  ==========

The rounds do not converge, and the stage went on after the sixth with 13
violations listed, wrote the final database and GDS and ended at 15:50 UTC
with make exit 0. Of the 13 violations of the sixth round, 12 name a tie
net of a fence group and one is a corner spacing between lane B's
``_0000_``, routed again, and a held net:

::

    violation  Short            M1     spare_g00_tie, u_lane_capture_a/_0000_
    violation  Short            M2     spare_g00_tie, spare_g29_scan_0
    violation  Short            M2     spare_g01_tie, restart_mask_full_b_a
    violation  Lef58EolKeepOut  M2     spare_g02_tie, u_lane_capture_b/_0288_
    violation  Corner Spacing   M2     spare_g02_tie, u_lane_capture_b/_0475_
    violation  Corner Spacing   M3     u_lane_capture_b/_0000_, u_lane_capture_b/_1026_

The tie nets of groups g00 and g01 are wired up to M5, so the edit stage
keeps their wiring and prunes only the branches that led to the freed pins,
and a shape joined to a via that climbs above M4 stays. The shapes left at the
freed pins then touch the new nets' pin access, and a blockage there cannot
move them. The tie net of g02 was routed again, and its misses against held
nets at the crowded fence pins did not clear with blockages either. The tie
nets of release 1.4 lay among the cfg cells, were wired on M4 and below and
were routed whole, and its rounds converged. The next attempt is to route
these tie nets whole wherever they are wired, since M5 is among the layers
that the change may alter (specification, section 19.4), and to look again
at the fence pins where the routed tie net of g02 still misses.

The stage's timing on its own extraction of the spliced database (not
sign-off's) keeps release 1.4's figures, and the new nets keep the
following slack at their drivers:

::

    setup wns               6.0 ps
    hold wns                2.2 ps
    shift hold wns          2.2 ps
    slew misses             0
    net      restart_mask_next            setup     95.8 ps  hold     31.8 ps
    net      u_lane_align/_0622_          setup     64.8 ps  hold     97.1 ps
    net      spare_g29_scan_0             setup    520.0 ps  hold     39.2 ps
    net      spare_g00_scan_0             setup    769.5 ps  hold     15.2 ps
    net      spare_g02_scan_0             setup    770.1 ps  hold     15.9 ps

``spare_g29_scan_0`` is the restart crossing, whose slack is against its
700 ps bound, and ``spare_g00_scan_0`` and ``spare_g02_scan_0`` are the
synchronizer hops, whose hold is the spare flop's clock to QN. The restart
term ``_0622_`` loses 10.2 ps of its 75.0 ps.

What was not done
-----------------

Release 1.5's metal stage ran (R34) but left 13 violations, and its
sign-off was not run, so the release is not signed off and its figures are
the stage's own. Equivalence against the patched copy's synthesis is open (above).
The whole sign-off of releases 1.2 to 1.4 after the change of the crossing
declarations was not run; the crossing check alone was.
