.. ===========================================================================
.. r30_hold_on_rail.rst
.. Metal-only change of release 1.4, runs R30a to R32
.. ===========================================================================

R30a to R32 hold on rail in metal
=================================

Release 1.4 adds CONTROL [4], hold on rail, to release 1.3 in the metal
layers alone, on 1.3's spare cells (specification, section 18). R30a to
R30c are trials on a copy of run R29's build, whose stages of releases 1.1
to 1.3 kept their content hashes and were not rebuilt; R31 and R32 are
release runs of a clean checkout, and R31b the 1.4 part of the recipe on
R31's build. Release 1.4 is commit 412304e, from run R32. Figures are at the slow
corner in mode ``func`` unless stated.

Edit list and logic
-------------------

The edit list (``eco/hold_on_rail/edits.tsv``) holds 42 pin edits. They take
12 spares of the cfg groups g04 and g05 and the tie cell of g37, and change
the pins of 29 nets: 11 new nets, 14 that gain pins and 4 that only lose
them. The nets were found by query on 1.3's final netlist, with a signature
simulation of the read multiplexer's cones, and proved by sign-off's logic
group on the edited database before any route:

::

    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    10 of 10 items passed
    PASS  frozen       11 of 11 items passed
    PASS  rtl          7 of 7 items passed

A first list failed equivalence at ``u_cfg.s_axi_rdata[4]``. Its CONTROL read
select had come from a net search whose simulator dropped the parentheses
around a negated input, so ``!A & !B`` was evaluated wrongly in every AOI and
OAI cell. With the simulator corrected the select is ``u_cfg/_1206_ &
u_cfg/_1564_``, which equivalence proves.

Route trials
------------

The changed nets are routed in a scratch session read from the edited DEF,
with every other net held as special wiring, and spliced back. The trials
are given in the following table.

=====================================  ======================================  ==========================
Trial                                  Route                                   Result
=====================================  ======================================  ==========================
double spacing on M2 to M5,            first iteration only                    684 violations
tie nets and ``freeze`` pruned
double spacing on M4 and M5            first iteration only                    61 violations
same, full route                       stopped after ten iterations            5 violations
blockages around clock shapes on M4    stopped after seven iterations          19 violations, most of
and M5, tie nets and ``freeze``                                                them shorts on M2 between
pruned                                                                         a pruned tie net and a
                                                                               changed net at a freed pin
blockages around clock shapes, only    6 iterations, 130 s, 6.2 GB             0 violations (R30a)
``u_cfg/_1154_`` pruned
=====================================  ======================================  ==========================

The stage's extraction of R30a's splice gave setup +6.0 ps at SS, hold
+2.2 ps at FF and shift hold +2.2 ps, as release 1.3, and no slew miss. The
splice process crashed in the timer after extraction, and so did a process
that extracted and then read the SPEF, so extraction and timing run in
processes of their own.

Sign-off of R30a
----------------

Sign-off of release 1.4's configuration on R30a's final database passed 27
checks and failed three:

::

    FAIL  routing      5 of 7 items passed
            fail rules/Corner_Spacing/M2: 2 ... net4504 and u_cfg/_2406_ at 97.697 102.663 um, ...
            fail rules/Corner_Spacing/M3: 6 ... hold_on_rail_read and u_cfg/_2408_ at 98.235 102.715 um, ...
    FAIL  drc          3 of 5 items passed
            fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (97.70, 102.66)
            fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (98.23, 102.72)
    FAIL  record       no rows of release 1.4 in runs/signoff.csv yet

Every violation lies between a changed net and a held one. The router of the
scratch session finds none of them: a design rule check of the scratch
database over the same area reports 0, and one of the spliced database 35,
8 of them naming a changed net. The router does not check corner spacing
against the held nets' special wiring. The other checks passed, among them
frozen (11 of 11: ports, pins, pin order, outline, placement, clock tree,
base layers, M6, M7, V5, V6), goals (8 of 8, cells added, removed, moved
and resized 0, nets rerouted 29), equiv, rtl, bench (18 of 18), gatesim
(24 of 24), coverage, mutants (29 of 30, control 19 of 20, the survivors of
release 1.2), slack (setup +6.0 ps at SS, hold +2.2 ps at FF), clocks, ir
(0.97%) and power (63.55 mW, 18.58 mW outside the macros, as release 1.3).
A first sign-off of R30a failed the bench on PARAMS revision 1, because the
copy under ``build/eco/hold_on_rail`` predated the testbench patch; the copy
was made again and sign-off run again.

Check rounds (R30b and R30c)
----------------------------

The stage therefore checks the spliced database around the changed nets
with the router's checker, as sign-off's routing check does, and each
violation that names a changed net becomes a blockage of 60 nm on its layer
for the next scratch route. The rounds repeat until the check finds none.
The trials are given in the following table.

==========================================  ==========================================
Trial                                       Violations naming a changed net, by round
==========================================  ==========================================
blockages of 60 nm, 64 router iterations    8, 4, 2, 4 (stopped)
blockages of 80 nm, 20 router iterations    8, 7 (stopped)
held nets named beside a changed net        8, 13 (stopped)
routed again with the changed nets
less global route capacity on M2 and M3     10 (stopped)
blockages of 60 nm, 20 router iterations    8, 3, 1, 1 (R30b, four rounds), 0 in the
                                            fifth round (R30c)
==========================================  ==========================================

With 64 iterations the router spent each round's last iterations on a
violation against a blockage over a pin's access, which no iteration clears,
so it stops after 20. R30b ran the stage with four rounds and left one
violation (corner spacing on M3 between ``hold_on_rail_read`` and
``u_cfg/_0377_``). R30c is its fifth round, run with the stage's own commands
and the 13 blockages of the first four rounds, as the stage with six rounds
runs it; its check found no violation, and its router's last two
violations lie against blockages only. The fifth round's database was
extracted, timed and taken to GDS with the stage's and the final stage's
commands (``make hor-final``). The stage with six rounds was then run whole
by ``make hor-metal`` at db348de on the same copy: it gave the same
misses in the same five rounds (8, 3, 1, 1, 0), a route byte for byte equal
to R30c's and the same report. On its extraction setup is +6.0 ps at SS,
hold +2.2 ps at FF and shift hold +2.2 ps, with no slew miss, as release
1.3. The changed nets total 546 um: 116 um on M2, 228 on M3, 182 on M4 and
18 on M5.

Sign-off of R30c
----------------

Sign-off of release 1.4's configuration on R30c's final database passed 29
checks and failed the record alone:

::

    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  frozen       11 of 11 items passed
    PASS  goals        8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for alvinella_lnc_hold_on_rail: run once with --record, and commit it

Its figures are those of release 1.3 but for the change: setup +6.0 ps at
SS, hold +2.2 ps at FF (``u_frac_delay/product_e[5][6]``/SI, as in 1.3),
shift +263.2 / +2.2 ps, clock pin slew 54.9 ps at TT, IR drop 0.97%, power
63.55 mW (18.58 mW outside the macros), cell area 9,327.2 um2, nets
rerouted 29, cells added, removed, moved and resized 0, mutants 29 of 30
and control 19 of 20. The GDS layers that differ from release 1.3's are M1
to M5 and V1 to V4 (``scripts/mask_diff.py``, 9 of 40 layers), and the
largest rise of a clock net's capacitance at FF is +0.064 fF against the
1.3 fF that ``scripts/clock_load.py`` allows (it fails on release 1.2
against 1.1 with +2.60 fF). Every own script of release 1.4 passed on R30c's
database, run one by one with 1.4's release variables rather than by
``make signoff``: clock report, capture table, Vt share, per-unit figures,
scan shift, reset simulation, floorplan check, hand-off views, spare map
(12 spares taken, 39 pins changed) and its six cases, edit check (fails on
a list with one net changed and on 1.3's database), clock load check and
mask difference report.

Release run R31
---------------

R31 is ``make signoff THREADS=8 RECORD=hold_on_rail`` from a fresh clean
checkout of 5b0e4e7 with an empty home, started at 14:29:00 UTC and ended
at 18:54:52 UTC with make exit 2 (4 h 26 min). No file of the checkout was
changed during the run. It built release 1.1 from nothing, applied the ECO
of 1.2 and the spare stage of 1.3, signed off all three and ran every own
script on each. They repeated their records to the digits that sign-off
prints:

::

    SIGNOFF PASS alvinella_lnc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS alvinella_lnc_rail_flags: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS alvinella_lnc_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

The metal stage then ran from 1.3's final database with nothing of 1.4 in
the build. Its check rounds found 8, 3, 1, 1 and 0 violations naming a
changed net, and its database, scratch route, blockages and spliced
patches are byte for byte those of R30c. The sign-off of 1.4 failed at
once:

::

    ERROR equiv        0 of 1 items passed, 0 s
            error run: files.synth: there is no file build/eco/hold_on_rail/flow/results/asap7/alvinella_lnc/base/1_2_yosys.v
    ERROR design       0 of 1 items passed, 0 s
            error run: design: there is no file build/eco/hold_on_rail/design.json

No stage of the metal change needs the patched copy or its synthesis, and
the trials had built both by hand on the copy of R29's build, so the gap in
the recipe did not show before (design review DR-54). Five own scripts of
1.4 failed for want of sign-off's parasitics or the synthesis report, and
the other eight passed. The 1.4 part of ``make signoff`` is now the target
``hor-signoff``, which builds the synthesis first (ed8b8da).

Trial R31b
----------

R31b is ``make hor-signoff`` at e0dfe6a in R31's checkout and build, with
release 1.4's folder under ``build/eco/hold_on_rail`` and its sign-off and
own outputs removed first, followed by the own scripts of 1.4 as ``make
signoff`` runs them. It started at 19:01:28 and ended at 19:59:54 UTC. The stage ran through
the same check rounds (8, 3, 1, 1 and 0) to R30c's database again byte for
byte, and sign-off of 1.4 passed every check but the record, which only a
release run writes:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       11 of 11 items passed, 163 s
    PASS  equiv        6 of 6 items passed, 518 s
    PASS  routing      6 of 6 items passed, 669 s
    PASS  drc          3 of 3 items passed, 1057 s
    PASS  goals        8 of 8 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL alvinella_lnc_hold_on_rail (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Its figures are R30c's: setup +6.0 ps at SS, hold +2.2 ps at FF, cell area
9,327.2 um2 and power 63.55 mW. The 14 own scripts of 1.4 passed after it,
among them the reset simulation on the final netlist (2,928 checks), the
clock load check (528 clock nets, largest rise +0.064 fF) and the mask
difference report (9 of 40 layers, M1 to M5 and V1 to V4).

Release run R32
---------------

R32 is ``make signoff THREADS=8 RECORD=hold_on_rail`` from a fresh clean
checkout of a907bb1 with an empty home, started at 20:24:27 UTC and ended
at 01:36:58 (the next day) UTC with make exit 0 (5 h 12 min). No file of the checkout was
changed during the run, and a907bb1 differs from e0dfe6a, the commit of
trial R31b and of CI's last clean-clone run, only in documents and
records. It built release 1.1 from nothing, applied the ECO of 1.2, the
spare stage of 1.3 and the metal stage of 1.4, signed off all four and ran
every own script on each. Releases 1.1 to 1.3 repeated their records to
the digits that sign-off prints, and release 1.4 wrote its rows of
``runs/signoff.csv``:

::

    SIGNOFF PASS alvinella_lnc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS alvinella_lnc_rail_flags: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS alvinella_lnc_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS alvinella_lnc_hold_on_rail: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The metal stage ran from 1.3's final database with nothing of 1.4 in the
build, through the same check rounds (8, 3, 1, 1 and 0 violations naming a changed
net), to R30c's database byte for byte (``11_metal.odb`` sha256 08c35e47eaed). The 1.4 part of the
recipe, ``hor-signoff``, built the patched copy's synthesis before the
sign-off, which passed every check:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       11 of 11 items passed, 214 s
    PASS  equiv        6 of 6 items passed, 428 s
    PASS  routing      6 of 6 items passed, 769 s
    PASS  drc          3 of 3 items passed, 1173 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared

Its figures are R30c's and R31b's: setup +6.0 ps at SS (+6.036 ps), hold +2.2 ps at FF (+2.207 ps) in both modes, shift setup +263.2 ps, cells added, removed, moved and resized 0, nets rerouted 29, cell area 9,327.2 um2, power 63.554 mW at TT, static IR drop 0.97% on VDD and 0.81% on VSS, clock pin slew 54.9 ps at TT, and 29 of 30 mutants and 19 of 20 control mutants caught. Every own script passed on each of the four
databases (42 own steps in all); on 1.4 also the reset simulation on
the final netlist (2,928 checks), the spare map with the spares taken, the
edit check, the clock load check (528 clock nets, largest rise
+0.064 fF) and the mask difference report (9 of 40 layers, M1 to M5 and V1 to V4; no base layer and none of M6, M7, V5 and V6).

``signoff run --release signoff/alvinella_lnc_hold_on_rail.toml`` on R32's
database, in R32's checkout brought to 412304e (the release commit, which
adds release 1.4's rows of ``runs/signoff.csv``, the capture table and the
routed picture to a907bb1), ran from 01:39:42 to 01:50:22 UTC:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       11 of 11 items passed, 280 s
    PASS  drc          3 of 3 items passed, 583 s
    PASS  routing      6 of 6 items passed, 585 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS alvinella_lnc_hold_on_rail: 30 passed; not applicable: antenna, rebuilt, levels, faults

What was not done
-----------------

R30a to R30c are trials on a copy of R29's build, and R31b is the 1.4 part
of the recipe on R31's build; release 1.4 rests on R32. DRC ran on
sign-off's sample of 74 of the die's 368 windows.
