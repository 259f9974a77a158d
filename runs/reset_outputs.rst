.. ===========================================================================
.. reset_outputs.rst
.. Testbench runs on outputs after reset
.. ===========================================================================

Outputs after reset, testbench runs
===================================

These runs change no RTL, constraint or layout, so they have no row in the
table of runs. They are sign-off's function checks with ``--only`` on
commits 11a5b4d and 766a6a4, on the build folder of a clean clone's CI
flow (synthesis and placement of commit 87c10cf, whose RTL, constraints and
flow are unchanged).

Cause
-----

A mixer whose ``iq_valid`` takes 1 while its reset leaf is high gives
``east_iq_valid`` one high cycle after edge 20 of a core reset, with
``east_iq`` zero. The bench's east check after reset read ``east_iq``
alone and took the pulse for a valid output, so the fault passed every CI
step (design review DR-62). The same gap, a check on an output's data after
a reset but not on the value given for it, held for three more rules of
specification section 3.2 (DR-63).

Fix
---

The bench is now the locked one, which checks ``east_iq_valid`` after edges
1 to 35 of every core reset. The fault is planted by the faults check of
every release's configuration with ``fails = "bench"``, and for releases
1.2 to 1.5 the fault's build makes the patched copy again. The second
testbench checks the three other rules. Its first version used a fork for
the reset and the two AXI channels, which failed to compile in the coverage
run:

::

    ERROR coverage     1 of 2 items passed, 99 s
            error run: make exited with 2: Vbench___024root__1.cpp:1880:79:
            error: '__Vfork_2__sync' was not declared in this scope

Verilator's split of the large initial block (``--output-split-cfuncs``)
separated the fork's join variable from the fork. The three activities now
run in processes started by an event.

Results
-------

The results before and after are given in the following table. Each
configuration passed lock, design, bench (18 of 18), coverage and mutants
(29 of 30 and 19 of 20) in both.

==============================  =====================  ========================
Run                             55c8d0f                766a6a4
==============================  =====================  ========================
faults, every configuration     no fault configured    1 of 1, caught by the
                                                       bench's workload run
bench on mixer_iq_valid_reset   18 of 18               fails: "east_iq_valid 1
                                                       after edge 54 of a core
                                                       reset"
bench on the three new faults   not run                18 of 18
second testbench on them        passes                 every run fails
==============================  =====================  ========================

The faults check does not take a failing run of the second testbench as a
catch. With ``lane_align_restart_late.patch`` under ``[[fault]]`` and
``fails = "coverage"`` in a scratch copy it reported::

    FAIL  faults       1 of 2 items passed, 57 s
            fail lane_align_restart_late: no item of coverage went from pass
            to fail (error run: run test=core_reset,seed=1 of
            alvinella_lnc_extra_tb does not pass ...)

Gatesim ran on the synthesized netlists of releases 1.1, 1.2, 1.4 and 1.5
at 11a5b4d, 12 of 12 runs passing on each. Its item for the final netlist
failed on each with "there is no file .../final/alvinella_lnc.odb", since
no layout was built. With the CI flow's placed database given as the final
one (``-D final``), gatesim of ``alvinella_lnc`` passed 24 of 24. Gatesim
of release 1.3 was not run, since its synthesized netlist is 1.2's. No
release run, no gatesim on a final netlist and no ``--release`` run used the
changed testbenches.
