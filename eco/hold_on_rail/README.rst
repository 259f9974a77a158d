.. ===========================================================================
.. README.rst
.. Release 1.4 hold on rail patch set
.. ===========================================================================

==================================
Release 1.4 hold on rail patch set
==================================

1 Design
========

Release 1.4 adds bit 4, ``hold_on_rail``, to CONTROL. While the bit is set
and either rail flag of release 1.2 is set (STICKY [5] or [6]), adaptation is
disabled exactly as by ``freeze``. The accumulators do not update and no
flag is set or cleared by an update, while the low-pass states run on. A
STICKY write that clears the set flags, or a CONTROL write that clears the
bit, enables adaptation again. With the bit clear the function is that of
release 1.2 in every cycle. PARAMS [23:16] reads the revision, 2.

The bit is a cfg register like CONTROL [3:0]. It is reset by the cfg reset
leaf, kept through a core reset, and read directly by the lms unit as
``freeze`` is, since clk_cfg and clk_core are synchronous and the path is
timed. The enable of the lms unit becomes

::

    adapt = lp_enable && !freeze && !lms_freeze_q && !(hold_on_rail && (railed[0] || railed[1]))

and STATUS [3] reads this enable, as before. The hold reads the flag
registers, so the railing update itself still acts and the first disabled
edge is the one after it.

Release 1.3 changes no function, so the patches of release 1.4 apply to the
copy of release 1.2. ``scripts/eco_copy.sh`` applies the patches of
``eco/rail_flags`` and then those of this folder, each folder in name order,
to one copy under ``build/eco/hold_on_rail``. The patches are listed in the
following table.

===============  ============================================================
Patch            Contents
===============  ============================================================
cases.patch      the new case ``rails_hold``
model.patch      the hold bit in ``run_core`` and ``run_channel``, the
                 ``rails_hold`` case and its checks in ``make_cases.py``
reset_sim.patch  PARAMS revision 2 in the four-state reset simulation
rtl.patch        CONTROL [4] and the ``hold_on_rail`` output in cfg, its
                 wire at the top, the enable term in lms, PARAMS revision 2
tb.patch         testbench checks of release 1.4 (section 4)
===============  ============================================================

2 Building and checking the copy
================================

The copy is built, its cases are checked against its own model, its reset
simulation is run and its testbench is run with the following commands from
the project's root.

::

    scripts/eco_copy.sh eco/rail_flags eco/hold_on_rail build/eco/hold_on_rail
    eco/hold_on_rail/check_cases.sh build/eco/hold_on_rail
    RESET_SIM_DESIGN=build/eco/hold_on_rail/design.json \
      RESET_SIM_BENCH=build/eco/hold_on_rail/tests/reset_sim/reset_sim_tb.sv \
      scripts/reset_sim.sh
    signoff run -j 4 signoff/alvinella_lnc_hold_on_rail.toml --only lock,design,bench,coverage,mutants

``check_cases.sh`` is that of release 1.2 with the copy of this release as
its default. It runs the copy's ``make_cases.py`` in a scratch folder and
fails when any case file of the copy differs from the one generated, or
when the generator fails. The copy of release 1.2 is still built with
``scripts/eco_copy.sh eco/rail_flags build/eco/rail_flags``, which gives the
same files as before the script took several folders.

3 Model
=======

``run_core`` takes the hold bit as ``hold_bit``, set from reset if at all.
An update at edge n is enabled when it was in release 1.2 and, in addition,
the hold bit is clear or both flags are clear as held before n. The flags
therefore stop at the first one set. The bit is taken from word 6 of
``params.hex``, the CONTROL value that the testbench writes before the case,
as the freeze bit [0] is. No word is added and no existing case changes.

``rails_hold`` is the ``rails`` case with CONTROL = 0x10, and its lanes,
coefficients and LMS settings are those of ``rails``. Its words are given
in the following table where they differ from ``rails``.

=====  =================================  ==========
Word   Contents                           Value
=====  =================================  ==========
6      CONTROL                            00000010
12     GAIN held after the first flag     004707d3
13     DELAY held after the first flag    00000000
14     first gain flag set edge           ffffffff
15     first delay flag set edge          00000086
=====  =================================  ==========

The delay accumulator is clamped at 0 at edge 134, counted as in ``rails``
and at the same edge as there. Adaptation is held from edge 135, so the gain accumulator
stays at 0x4707d3 (1.10985) and never reaches the saturation that sets the
gain flag at edge 1314 in ``rails``. ``make_cases.py`` fails when the case
sets other than exactly one flag, or when either accumulator moves after
the first set edge or its held value depends on the alignment frame.

The case needs both flags clear when its burst starts. A flag left from an
earlier case would hold adaptation from the first enabled edge, so the
testbench clears STICKY [6:5] or resets the core before it.

4 Testbench checks
==================

The checks of release 1.4 are made by ``tb.patch``, which is applied after
the other patches and is the only patch that changes ``tb/``. The bench
keeps its twelve runs, the most that sign-off takes, so the checks are made
inside them. The testbench reads its cases from this copy, expects PARAMS
revision 2 and reads CONTROL back with bit 4. The runs with new checks are
given in the following table.

=============  ================================================================
Run            Check
=============  ================================================================
every run      PARAMS = {8'd0, 8'd2, CW, N_TAPS} after power-up and after
               each cfg reset that the run applies, CONTROL 0 after each cfg
               reset; every check of release 1.2 with the bit clear
registers      CONTROL written with all ones, a pattern and zero reads 0x1F,
               0x1A and 0, and 0x10 alone reads 0x10; PARAMS reads 0x00021006
               at N_TAPS = 6
lms_late       ``rails_hold`` after ``rails``: every output bit-exact, a
               STICKY read placed on the first cfg edge after the model's
               delay flag edge (section 4.2), a STATUS read after it showing
               adaptation held (going on in ``rails``), GAIN 0x4707d3, DELAY
               0, STICKY [6:5] = 10 and CONTROL 0x10 at the end
collisions     hold on a gain rail: the flag set at the railing update's edge
               n and the first held edge n + 1, each bound on both sides;
               GAIN and DELAY loads while held act and set nothing (DELAY
               above DMAX included); the gain flag cleared, adaptation from
               the exact edge
collisions     a railing update 2, 1 or 0 edges before the edge that sets the
               bit and 1 or 2 edges after it: the update acts, sets its flag
               and adaptation is held; the bit then cleared, adaptation from
               the exact edge
collisions     hold on a delay rail: DELAY clamped at 0 and held, GAIN held
               through a GAIN load of 2^24 - 1 (no gain flag) and a clear of
               the lane bits; the delay flag cleared, adaptation from the
               exact edge; the bit set and cleared with the delay flag set,
               held and adapting from the exact edges
collisions     both flags set, then the bit: held from the exact edge; either
               flag cleared alone leaves adaptation held, the other's clear
               enables it at the exact edge, in both orders
collisions     ``freeze`` set while held, the flag cleared while frozen (still
               held), ``freeze`` cleared (adapting from the exact edge);
               ``freeze`` cleared while the flag stays set (still held);
               the flag or the bit cleared while ``east_lms_freeze`` is high
               (still held), adapting once it falls
resets_alone   a clk_cfg reset of 8 cycles while held by the delay flag: the
               bit and LMS_CFG clear, the flag stays, STATUS shows adaptation
               and GAIN moves; a core reset of 16 cycles while held by both
               flags: the flags and accumulators clear, the bit stays, the
               first STATUS with the lanes aligned shows no adaptation, then
               adaptation with one step at every edge, and a new gain rail
               holds it again
=============  ================================================================

4.1 Hold stimulus
-----------------

The checks of the collisions and resets_alone runs drive lane A with a
steady 8 and lane B with 0, with LMS_CFG = 0x00060600 (k = 0, mu_g = 6,
mu_d = 6). B' is then 0 whatever the accumulators hold, r and s are 128 for
every sample, lpr and lps settle at 16384 in one update, and every update
adds exactly ((16384 >>> 6) x (16384 >>> 6)) >>> 6 = 1024 to g_acc and 0 to
d_acc. GAIN therefore counts updates. A step of lane A from 8 to 16 gives one
update with lds = 16384 and a delay step of at least 65536, which rails
d_acc below 0 from a DELAY load of 0x4000. A GAIN load one step below
2^24 - 1 rails the gain at the second update.

4.2 Edges and read timing
-------------------------

For a write accepted at cfg edge T (core edge 2T - 1), a core-side write
acts at core edge 2T + 1, as the interface gives, and a CONTROL write's
register write falls on the same core edge (cfg edge T + 1). A STICKY clear
or a CONTROL write of bit 4 therefore changes the enable from core edge
2T + 2. A read accepted at cfg edge R returns the state after core edge
2R + 2, so a STATUS read shows the enable of the update at core edge
2R + 3, and a GAIN read holds every update up to core edge 2R + 2.

Each edge is measured in two ways. A GAIN load of 0x400000 acting at core
edge L is followed by the write under test and then by a GAIN read. The
number of steps in GAIN gives the last update before a hold (L plus the
count) or the first update after it (the read's edge less the count plus
one), which must equal 2T + 2 exactly. A STATUS read accepted together with
the write shows the new enable (the update at 2T + 3), and one accepted a
cfg edge earlier shows the old one (the update at 2T + 1). Every kind of
change is run with both reads, which bounds the STATUS bit on both sides of
the edge.

For the railing update, GAIN is loaded 14.5 steps below 2^24 - 1 at core
edge L, so that the update at n = L + 15 rails and n is even. A STICKY read
holding the state after n - 2 must show the flag clear and one after n must
show it set, and a STATUS read of the update at n - 1 must show adaptation
and one of the update at n + 1 must not. The set edge n and the first held
edge n + 1 are thus bound exactly.

The ``rails_hold`` reads against the model's edges use the bounds of the
release 1.2 rail flag patch set (section 5), in which a read accepted at
core edge h may hold the state after any of the edges h - 1 to h + 7. Only
the reads after the model's edge are placed, because ``rails`` has the same
data and delay flag edge and its lms_early run places the read before it.

4.3 Testbench results
---------------------

The testbench was run on the copy of section 2 by
``signoff run -j 4 signoff/alvinella_lnc_hold_on_rail.toml --only
lock,design,bench,coverage,mutants``, and with other mutant draws
(``--only mutants --seed 2`` and ``--seed 3``). The results are given in the
following table.

=====================  ========================================================
Check                  Result
=====================  ========================================================
lock                   N/A, no shared lock in this checkout
design                 pass, 14 of 14 items
bench                  12 runs pass, 4.9 s of simulation together (5.7 s in
                       release 1.2); lms_late and lms_early load the
                       coefficient set once, as their later cases find it in
                       set 1 after power-up
coverage               lines 100 % (770 of 770), branches 100 % (278 of 278)
mutants                29 of 30 caught, control 19 of 20 caught (1 proved
                       equivalent) with the second testbench; 29 of 30 and
                       18 of 20 by this testbench alone
mutants, seed 2        30 of 30 caught, control 20 of 20 caught (1 proved
                       equivalent in each)
mutants, seed 3        30 of 30 caught (1 proved equivalent, 1 set aside),
                       control 20 of 20 caught
second testbench       core_reset, lane_reset and cfg_reset_clear pass
                       unchanged (PARAMS 0x00021006 is taken as a revision
                       with rail flags)
=====================  ========================================================

No mutant of the three draws lies in the logic that release 1.4 adds. One
of the first draw mutates the enable's line in its ``east_lms_freeze`` term
and is caught by resets_alone. The two survivors of the first draw are the
lost resets of the a_match and halfband valid pipes (``rst_leaf`` stuck at
0), which release 1.2 lists as flushed inside the shortest core reset. The
inverted ``pw_valid`` condition of lane B's ``primed``, open in release 1.2,
is caught by the second testbench's core_reset run.

The new logic was mutated by hand instead, in copies of this release's RTL.
The testbench fails on each of them, as given in the following table.

=========================================  ====================================
Faulty copy                                Runs that fail, first error
=========================================  ====================================
hold reads the gain flag alone             collisions, lms_late, resets_alone:
                                           DELAY 0x010000 after a delay rail
                                           while held
hold also blocks the STICKY clear of the   collisions, resets_alone: STICKY
flags                                      0x20 after a clear while held
hold also blocks the clear, through        collisions, registers, resets_alone
``adapt``                                  (checks of release 1.2 as well)
cfg reset leaves CONTROL [4]               resets_alone: CONTROL 0x10 after a
                                           cfg reset
PARAMS revision left at 1                  all 12 runs: revision field is not 2
hold taken from a register one edge late   collisions, lms_late: first update
                                           one edge after the expected one
CONTROL [4] not read back                  registers, collisions, lms_late,
                                           resets_alone
GAIN load refused while held               collisions: GAIN load of 0 while
                                           held reads 0xFFFFFF
=========================================  ====================================

5 Results
=========

The copy was checked with the commands of section 2, and by sign-off of
release 1.4's configuration on the final database of trial run R30a (a copy
of run R29's build). The results are given in the following table.

=====================  ========================================================
Check                  Result
=====================  ========================================================
eco_copy.sh            10 patches applied; the two-argument copy of release
                       1.2 equals that of the previous script (``diff -r``
                       empty, ``design.json`` included)
check_cases.sh         pass; fails on a copy with word 15 of ``rails_hold``
                       changed, and on one with an output word changed
reset simulation       pass, 4,276 checks; fails without ``reset_sim.patch``
                       (PARAMS 00021006) and on an RTL copy whose cfg reset
                       leaves CONTROL [4] unknown (CONTROL 000000X0)
reset simulation on    pass, 2,928 checks on the final netlists of R31b and R32;
the netlist            fails without the clk_cfg reset, and on netlist copies
                       with the reset term tied off or D of
                       ``spare_g05_sdfh_0`` on its own QN (CONTROL 000000X0)
design                 pass, 14 of 14 items
bench                  pass, 18 of 18 items, 12 runs (sign-off, R30a)
gate-level runs        pass, 24 of 24 on the synthesized and final netlists
                       (sign-off, R30a)
coverage               pass, lines and branches 100% (sign-off, R30a)
mutants                29 of 30, control 19 of 20 (sign-off, R30a); the
                       survivors are release 1.2's (section 4.3)
=====================  ========================================================
