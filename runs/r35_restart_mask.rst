.. ===========================================================================
.. r35_restart_mask.rst
.. Metal stage and sign-off of release 1.5, runs R35 to R35c
.. ===========================================================================

R35 restart mask, metal stage and sign-off
==========================================

Release 1.5's first metal stage (run R34, record
``runs/r33_restart_mask.rst``) left 13 violations at the freed pins of the
fence groups' tie nets, and its equivalence check left 8 registers of the
first halfband group undecided. The runs below are on R33's build of
releases 1.1 to 1.4, in R33's checkout brought to the commit named. Figures
are at the slow corner in mode ``func`` unless stated.

Pruning at freed pins
---------------------

The edit stage prunes a net that only loses pins by taking off leaf shapes.
A scratch copy of ``flow/eco_metal.tcl`` that printed each shape near the
short of R34 between ``spare_g00_tie`` and ``u_lane_capture_a/_0000_``
showed the cause: the V1 via on the freed pin ``spare_g00_nand2_0`` A sits
where an M2 wire of the tie net runs on over the pin, so the via touches
two segments, is no leaf and stays. The same held for the V2 via above the
freed D pin of ``spare_g00_sdfh_0``. Commit fc4994f takes a via off where
one of its landings touches nothing, and ``PRUNE=all`` makes release 1.5
prune every net that only loses pins, the six tie nets among them, instead
of routing the fence groups' tie nets again whole (design review DR-59).

Run R35 (``make rm-final rm-pictures RM_AFTER= THREADS=8`` at fc4994f,
16:18 to 16:33 UTC) converged in four check rounds (6, 2, 2 and 0
violations naming a changed net). Its sign-off (``make rm-signoff`` at
d11f052) failed:

::

    FAIL  frozen       7 of 11 items passed, 150 s
            fail layer/M6: 3 changes: spare_g00_scan_1 (VIA56 gone from 7.5 123.92), ...
    FAIL  routing      5 of 6 items passed, 650 s
            fail opens: 5 of 74625 signal nets open: spare_g01_tie (spare_g01_sdfh_1/D on V1
            at 9.099 142.677 um does not reach spare_g01_inv_1/A), spare_g02_tie, spare_g03_tie,
            spare_g29_tie, spare_g70_tie
    FAIL  exceptions   2 of 3 items passed, 461 s
            fail reasons: 4 of 26 exceptions have no reason ...

and the lvs and parasitics checks on the same five open tie nets. The
pruning counted a pin on M1 alone, and the D pins of the scan flops lie on
M2, so the V2 via that lands on such a pin looked unused and went. Commit
4276d47 counts a pin on every layer of its shapes and stops the stage if
pruning would part two pins that the wiring joined; a scratch copy that
takes off every via stopped there (``pruning spare_g70_tie would part pins
0 and 1``). A scratch copy that counts pins on M1 alone did not stop, since
the check shares the pins' layers. The restart crossing constraints got a
reason comment right above each exception.

With each of these rules, the edit stage of release 1.4 on R33's database
of release 1.3 gave 1.4's edited database byte for byte (sha256
a7fbe550), so release 1.4 is unchanged.

Scan-out nets on M6 and M7
--------------------------

Three nets that gain a pin, the scan-out nets ``spare_g00_scan_1``,
``spare_g02_scan_1`` and ``spare_g70_scan_1``, are wired on M6 and M7, and
routed again whole they lost their V5 and V6 vias (sign-off's frozen check
above). Commit 8245933 keeps the wiring of a net that only gains pins and
is wired above M5, and the scratch route adds a branch from the driver to
each pin gained. Held as the net's own special wiring, the kept wiring was
neither routed to nor avoided: in run R35b (at 8245933) the global router
routed 20 of 23 nets, the three branches were empty, and
``spare_g02_scan_0`` was routed across the kept wiring of
``spare_g02_scan_1`` (shorts on M2, M3 and V2 in the first check round).
R35b was stopped in its second round. Commit 1eb6697 holds the kept wiring
as the special wiring of a net of the scratch session alone (design review
DR-60).

Equivalence reference
---------------------

The synthesis of 1.5's patched copy gives other netlists for units whose
RTL is the same as 1.4's: of the 99 modules of 1.4's copy, the cfg,
halfband, lms, nco and both pattern_check modules differ in their number of
instances (halfband about 8,115 in 1.4's netlist and 8,106 in 1.5's, by a
count of instance lines), beside the lane units that the patch changes. ``scripts/splice_reference.py`` (``make
rm-reference``, commit d11f052) builds the reference from 1.4's synthesis
with the top and the three lane units, and all that they hold, taken from
1.5's: 46 modules from 1.5's, 55 from 1.4's. It stopped, as it should, on
an instance that no module holds (``u_lane_capture_c``) and on a unit whose
ports differ (``u_lane_capture_a`` left out of the list). Sign-off's
equivalence check against it on R34's database passed (6 of 6, 37 s), and
the pending row was removed (design review DR-61).

Run R35c
--------

R35c is ``make rm-signoff RM_AFTER= THREADS=8 SIGNOFF_JOBS=6`` at 1eb6697,
started at 17:02 UTC. The edit stage gave:

::

    prune                   all
    pruned  spare_g70_tie                5 of 78 shapes taken off
    pruned  spare_g29_tie                3 of 82 shapes taken off
    pruned  spare_g00_tie                13 of 120 shapes taken off
    pruned  spare_g01_tie                4 of 108 shapes taken off
    pruned  spare_g02_tie                23 of 113 shapes taken off
    pruned  spare_g03_tie                6 of 101 shapes taken off
    extended  spare_g00_scan_1           spare_g00_nand2_0/B
    extended  spare_g02_scan_1           spare_g02_nand2_0/B
    extended  spare_g70_scan_1           spare_g70_inv_0/A
    nets changed            29 (6 pruned, 11 wires destroyed)

The check rounds gave 7, 1, 2 and 0 violations naming a changed net, with
10 blockages in the last round; the scratch router reported none. The 23
routed nets (20 routed whole, 3 branches) are 312 um long. The stage's
timing on its own extraction:

::

    setup wns               6.0 ps
    hold wns                2.2 ps
    shift hold wns          2.2 ps
    slew misses             0
    net      restart_mask_next            setup     95.8 ps  hold     30.4 ps
    net      u_lane_align/_0622_          setup     64.9 ps  hold     97.1 ps
    net      spare_g29_scan_0             setup    518.9 ps  hold     39.0 ps
    net      spare_g00_scan_0             setup    769.6 ps  hold     15.1 ps
    net      spare_g02_scan_0             setup    770.2 ps  hold     15.8 ps
    net      spare_g00_scan_1             setup    681.3 ps  hold     21.3 ps
    net      spare_g02_scan_1             setup    688.2 ps  hold     14.8 ps

``spare_g29_scan_0`` is the restart crossing, against its 700 ps bound;
``spare_g00_scan_0`` and ``spare_g02_scan_0`` are the synchronizer hops.

Sign-off of R35c (``signoff run -j 6`` of ``alvinella_lnc_restart_mask``,
about 17:15 to 17:30 UTC) passed 29 checks, frozen against 1.4 (11 of 11: ports,
pins, pin order, outline, placement, clock tree, base layers, M6, M7, V5,
V6), goals (8 of 8, 29 nets rerouted), equivalence against the spliced
reference (6 of 6), crossings (16 of 16), routing, DRC and LVS included, and
failed only the record, since ``runs/signoff.csv`` had no row of release
1.5 yet. Release 1.4's whole sign-off on R33's database with the narrowed
crossing declarations (``make hor-signoff``, 16:26 to 17:00 UTC)
gave ``SIGNOFF PASS`` with 30 checks and its record matched (20 of 20).
Every own script of release 1.5 (``make rm-own`` at cc61119) passed on
R35c's database; that run also ran release 1.4's edit and metal stages
again with the changed scripts, through R32's check rounds (8, 3, 1, 1, 0)
to R32's ``11_metal.odb`` byte for byte (sha256 08c35e47eaed).

Release run R36
---------------

R36 is ``make signoff THREADS=8 RECORD=restart_mask`` from a fresh clean
checkout of cc61119 with an empty home, started at 17:31:16 UTC and ended
at 19:19:19 UTC with make exit 0. Its build folder was a copy of R33's
(``make hor-final`` of a clean checkout of 6dadc29 on an empty build
folder) without release 1.5's folders and without any sign-off output. No
file of the checkout was changed during the run.

- Releases 1.1 to 1.3: every stage kept its input hashes and did not run.
  Sign-off gave ``SIGNOFF PASS`` on ``alvinella_lnc`` (29 checks),
  ``alvinella_lnc_rail_flags`` (30) and ``alvinella_lnc_spares`` (30), each
  with its record matched (20 of 20).
- Release 1.4: the edit stage ran again (its script changed) and gave the
  same edited database; the metal stage ran again through the check rounds
  8, 3, 1, 1 and 0 to R32's database byte for byte (sha256 08c35e47eaed).
  ``alvinella_lnc_hold_on_rail`` gave ``SIGNOFF PASS`` with 30 checks, its
  record matched.
- Release 1.5: the copy, its synthesis, the spliced reference, the edit
  stage, the metal stage (check rounds 7, 1, 2 and 0) and the final stage
  ran, to R35c's metal database byte for byte (sha256 452392060b1f; GDS
  sha256 f0546f1c7742). ``alvinella_lnc_restart_mask`` gave ``SIGNOFF
  PASS`` with 29 checks and wrote release 1.5's 18 rows of
  ``runs/signoff.csv``.
- Every own script passed on each database (9 on 1.1 and 1.2, 10 on 1.3,
  14 on 1.4, 15 on 1.5). On 1.5: spare map with 30 spares taken in all (18
  by 1.5), the edit check and its failure on a bad edit, the clock load
  check (largest rise +0.067 fF at FF, on
  ``clknet_0_u_lane_capture_a/entry_clock[8]``), the mask difference report
  (M1 to M5 and V1 to V4 differ from 1.4's GDS, M6 and above do not) and the
  lane crossing simulation (passes on 1.5, finds false overflows on 1.1 to
  1.4).

Release 1.5's sign-off figures beside release 1.4's (R32):

=====================================  ==================  ==================
Figure                                 1.4 (R32)           1.5 (R36)
=====================================  ==================  ==================
setup WNS, func, SS                    +6.0 ps             +6.0 ps
hold WNS, func, FF                     +2.2 ps             +2.2 ps
shift setup, SS                        +263.2 ps           +253.7 ps
shift hold, FF                         +2.2 ps             +2.2 ps
clock pin slew, TT                     54.9 ps             54.9 ps
static IR drop, VDD                    0.97%               0.97%
power, TT, workload                    63.554 mW           63.554 mW
wire length                            391,595 um          391,814 um
exceptions, excepted endpoints         22, 994             26, 1,018
rtl: compare points on random runs     108                 107 of 23,089
=====================================  ==================  ==================

Shift setup loses 9.5 ps on the FIFO word path of lane B into
``u_lane_align/good_count[1][1]``, which runs through the AND3
``u_lane_align/_1060_`` that drives the restart term ``_0622_`` (36 loads,
31.3 fF at SS), to which the change adds a NAND2 and about 75 um of wire.
The four added exceptions are the restart crossing's bound and false hold
path into each lane.

``signoff run --release`` of ``alvinella_lnc_restart_mask`` on R36's
database, in R36's checkout brought to the release commit b821425 (19:22:15
to 19:37:19 UTC, ``--out build/signoff/release_restart_mask``), gave
``SIGNOFF PASS`` with 30 checks, lock (2 of 2), frozen (11 of 11), goals
(8 of 8) and record (20 of 20) included, and marked the run as a release.

What was not done
-----------------

R36 is not a build from an empty folder: releases 1.1 to 1.3 come from
R33's build, which was made from committed files at 6dadc29 with an empty
build folder. A release run from an empty folder takes over six hours with
release 1.5.
