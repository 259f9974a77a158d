.. ===========================================================================
.. README.rst
.. Release 1.2 rail flag patch set
.. ===========================================================================

================================
Release 1.2 rail flag patch set
================================

1 Design
========

Release 1.2 adds two STICKY bits to release 1.1. Bit 5 is set by an LMS
update whose sum left 0 to 2^24 - 1, so that the gain saturation acted, and
bit 6 by an update whose difference left 0 to DMAX, so that the delay clamp
acted. PARAMS [23:16] reads the revision, 1. The frozen RTL, testbench, model
and cases stay as they are. Every change of release 1.2 is a patch in this
folder, and ``scripts/eco_copy.sh`` applies them in name order to a copy
under ``build/eco/rail_flags``.

The patches are listed in the following table.

===============  ============================================================
Patch            Contents
===============  ============================================================
cases.patch      words 14 and 15 of every ``params.hex``, the new case
                 ``rails``
model.patch      rail flags per edge in ``run_core``, first set edges and the
                 ``rails`` case in ``make_cases.py``
reset_sim.patch  PARAMS revision 1 in the four-state reset simulation
rtl.patch        rail flags in lms, STICKY [6:5] and PARAMS [23:16] in cfg
tb.patch         cases read from the copy, rail flag checks inside the
                 existing runs
===============  ============================================================

2 Building and checking the copy
================================

The copy is built, its cases are checked against its own model, and its
bench is run with the following commands from the project's root.

::

    scripts/eco_copy.sh eco/rail_flags build/eco/rail_flags
    eco/rail_flags/check_cases.sh build/eco/rail_flags
    signoff run -j 4 signoff/alvinella_lnc_rail_flags.toml --only lock,design,bench,coverage,mutants

``check_cases.sh`` runs the copy's ``make_cases.py`` in a scratch folder and
fails when any case file of the copy differs from the one generated, or when
the generator fails. It takes the place of ``make check-cases`` for the
copy.

3 Model
=======

``run_core`` keeps ``gain_railed`` and ``delay_railed`` as registers, with
their value after each edge as for ``g_acc``. A flag is set at an edge where
adaptation is enabled and the unlimited sum (difference) lies outside its
range. A result equal to a limit sets nothing. Firmware loads are not
modelled beyond the initial GAIN and DELAY, and STICKY is never written, so
the modelled flags only rise.

Words 14 and 15 of ``params.hex`` give the first set edge of the gain and of
the delay flag, counted from the edge after which lane A word 0 and its
partner would be in the alignment output register, or ffffffff when the
flag is never set. ``make_cases.py`` fails when these edges depend on the
alignment frame, or when the ``rails`` case does not set both flags at least
64 edges apart. In ``rails`` lane B is attenuated to 0.2 and is 8.4 samples
late, and DELAY starts at -7.5 samples, so the delay is clamped at 0 at edge
134 and the gain saturates at edge 1314.

4 Testbench checks
==================

The checks of release 1.2 are made inside the twelve runs of release 1.1,
as listed in the following table.

=============  ================================================================
Run            Check
=============  ================================================================
every run      PARAMS = {8'd0, 8'd1, CW, N_TAPS}, after power-up and after
               each cfg reset that the run applies
workload,      no rail flag in a STICKY read placed before the model's last
lms_late,      edge, as words 14 and 15 of these cases give no set edge
lms_early,
delay_step
lms_late,      the ``rails`` case after the run's own case: every output
lms_early      bit-exact, and STICKY reads placed against the model's first
               set edges (section 5)
collisions     one update enabled through ``east_lms_freeze`` and swept over
               a GAIN load: the load discards the railing update in exactly
               one cycle, and an update to exactly 0xFFFFFF sets nothing;
               a clear of bit 5 in the cycle of a set loses, one cycle after
               it clears; the delay flag on both sides with a GAIN load, a
               DELAY load (above DMAX on one side) and a clear of bit 6 in
               the update's cycle; a gain update below 0
registers      GAIN and DELAY loads at and beyond their limits set nothing;
               both flags held while frozen by ``CONTROL.freeze`` and by
               ``east_lms_freeze``, no set while frozen although every update
               would rail, each bit cleared alone, a clear of the lane bits
               leaving both; lane B's pattern checker starting on the word
               after its lock while lane B pops without a gap
resets_alone   both flags set before the core reset alone and cleared by it,
               set again and kept through a clk_cfg reset alone
swap_snapshot  no flag from the loads of a frozen LMS
=============  ================================================================

The collisions run uses lane B at zero and mu_g = mu_d = 0, so that r and s
both follow lane A. A steady lane A of 400 gives a gain step of exactly
0xFFFFFF and no delay step. A step of lane A between 0 and 400 gives delay
steps beyond DMAX for about 30 cycles, downwards on the rise and upwards on
the fall. The GAIN load sweep gives the edge at which a core-side write acts
(two core edges after its handshake in this release), and the STICKY clear
is taken to act at the same edge, since every core-side write goes through
the one request of the specification's section 6.

5 Rail flag read timing
=======================

A read accepted at cfg edge m (core edge h = 2m - 1) answers at cfg edge
m + 4 (core edge h + 8), so its data hold the core state after one of the
edges h - 1 to h + 7. A flag that the model sets at core edge N must
therefore be missing from every read accepted at or before edge N - 8 and
present in every read accepted at or after edge N + 1. A read accepted in
between may show either.

The model's edges are placed on the testbench's core edges through the
fixed latency of the specification's section 8.3. Lane A word j is captured
after core edge ``lane_base + j`` and is in the alignment output register 9
edges later, as lane A runs 300 ps after clk_core and is never held in
``rails``, where lane B leads by two words.

The lms_early run places a STICKY read on the last cfg edge at or before
N - 8 for each flag (core edge N - 8 or N - 9), and the lms_late run one on
the first cfg edge at or after N + 1 (N + 1 or N + 2). Each flag's set edge
is thus bound within the 10 core edges between those two reads, the
tightest that the read timing allows.

6 Results
=========

The copy was checked with the commands of section 2. The results are given
in the following table.

=====================  ========================================================
Check                  Result
=====================  ========================================================
check_cases.sh         pass; fails on a copy with one word of ``rails``
                       changed
bench                  12 runs pass, 5.7 s of simulation together
coverage               lines 100 % (770 of 770), branches 100 % (278 of 278)
mutants                29 of 30 caught, control 18 of 20 caught (1 proved
                       equivalent)
faulty rail flags      a load that clears its flag fails resets_alone and
                       collisions, a clear that wins over a set fails
                       collisions
gatesim                not run, no netlist of release 1.2 yet
=====================  ========================================================

The survivors lie in logic that release 1.2 leaves unchanged. The lost
resets of the a_match and halfband valid pipes are flushed by their cleared
inputs within 8 and 14 edges, inside the 16 edges of the shortest core reset,
so no reset of legal length shows them. The inverted ``pw_valid`` condition
of lane B's ``primed`` is still open.
