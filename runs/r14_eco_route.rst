.. ===========================================================================
.. r14_eco_route.rst
.. ECO route cause, far east bank flops, and the clean checkout run R14
.. ===========================================================================

R14 ECO route and far east bank flops
=====================================

Run R14 is ``make signoff`` from a clean checkout of commit 2e1fbc1 on 8
threads. Before its ECO stage began, the checkout was brought to 856d6c5,
which changes only ``flow/eco.tcl`` and the specification; no stage before
the ECO reads either file, so those stages are the ones that a clean
checkout of 856d6c5 builds. Figures are at the slow corner in mode ``func``
unless stated.

Causes taken out
----------------

The fixes rest on R13's sign-off reports, its routed database and ECO
trials on it (ECO trials T1 and T2 below, run from R13's route stage
database with the ECO scripts of 2e1fbc1).

- East input flops' clock slew (70.4 ps at TT against 60 ps in R13).
  ``frame_strobe_q`` and ``lms_freeze_q`` lie 96.6 and 84.0 um from the
  bank buffer, at the ends of its longest wires. Bank flops more than
  40 um from the bank buffer now hang on a BUFx6f of their own
  (``clkbuf_east_far``), placed halfway to them and fed from the bank net.
  The bank's insertion is measured on the output flops before the split.
  At the clock tree stage the two flops arrive at 215.3 and 214.5 ps
  (estimate), against the output flops' 204.5 ps; in R13 their input
  setup slack was 28.9 and 18.9 ps and their hold slack 27.2 ps at FF on
  the ECO's parasitics.
- ECO size. With a 10 ps hold margin, R13's ECO added 102 hold buffers
  where the worst routed hold slack was -2.3 ps, and with the cells within
  a micron of each changed cell it routed 4,084 nets again. The ECO works
  on the route's own extraction, so its hold margin is now 5 ps: on R13's
  route it changed 11 cells and routed 304 nets again (T1).
- Slew after the ECO route. R13's route after the ECO left 3 pins up to
  0.3224 ns that the ECO had not seen over the limit. The ECO now sizes
  drivers to 300 ps.
- The ECO route's DRT-1231. T1 ran the ECO's detailed route in a process
  of its own, on the database that the repair wrote; it stopped on the
  same pin as both of R13's ECO routes, in its third pass (1,299 and 156
  violations before it)::

    [ERROR DRT-1231] Pin u_lane_capture_b/storage\[13\]\[17\]$_DFFE_PP_/SI does not have access point

  The stop is therefore neither the repair's session nor the ECO's
  changes. On R13's route stage database the net on that pin,
  ``u_lane_capture_b/_0126_``, has an M2 wire from x = 9.117 to 9.414 um
  at y = 114.363 um, split at x = 9.120 um, which is a gcell line. The
  SDFHx1 SI pin has an M2 shape from x = 8.999 to 9.122 um in this
  placement, so the split end lies on the 2 nm of the pin east of the line,
  while the pin's access points lie west of it (the preferred one at
  x = 9.045 um). The router's third pass takes windows that start on that
  line, finds the pin by the wire's end inside its window, and finds no
  access point inside it. The ECO therefore also routes again, from no
  wire, every net with a wire point on a gcell line inside one of its own
  pins' boxes: 181 nets on R13's route, 174 of them not already routed
  again (T2, repair only).
- The route after a stopped ECO route. The ECO's detailed route now runs
  in a process of its own (``flow/eco_route.tcl``), and where it stops,
  the make rule routes the design whole in a third process on the same
  guides. In T1 that whole route took 39.1 minutes and ended with one
  violation (M2 spacing between ``u_coef_bank/read_data[167]`` and the
  obstruction of coefficient macro 2) and one pin over the slew limit
  (``u_gain_b/_2498_/A``, 0.3212 ns); setup +1.0 ps, hold +2.1 ps, shift
  hold +4.1 ps. It is a fallback, not a closed route.

Stage figures
-------------

===============  =============================================================
Stage            Result
===============  =============================================================
Placement        78,138 cells, 12.3 min (as R13)
Clock tree       setup -1.7 ps, hold 10.0 ps, 81,398 cells, SLVT 6.1%;
                 clk_core 181.4 to 286.8 ps estimated, bank 204.5 ps with
                 7 delay buffers, the two far flops on ``clkbuf_east_far``
                 at 215.3 and 214.5 ps; 10.9 min
Global route     setup -30.4 ps, TNS -90.9 ps, hold 10.0 ps, no overflow;
                 12.0 min
Detailed route   17,520 violations after the first pass, then down to 23,
                 1, 1 and 0; routed setup +2.6 ps, hold -1.2 ps, shift hold
                 3.0 ps, 6 pins over the slew limit; 37.3 min, of which
                 2.5 min paused (the process was stopped while trial T1's
                 whole route, 28 GB, finished)
ECO repair       slew sizing to 300 ps: 15, 1 and 1 drivers in three rounds
                 (``u_nco/place5932``, a BUFx24, has no stronger cell; its
                 pins are at up to 302 ps); 23 cells changed, 408
                 neighbours, 170 nets split on a pin, 872 nets routed
                 again; 5.3 min
ECO route        2,876 violations after the first pass, 159 after the
                 third, then 1, 1 and 0; no DRT-1231, no whole route;
                 setup +2.6 ps, hold +3.0 ps, shift hold +5.6 ps, no slew
                 miss, 0 router violations; 23.0 min
===============  =============================================================

The whole ``make signoff`` took 2 h 15 min (03:31 to 05:47).

Sign-off
--------

The sign-off run inside ``make signoff`` gave ``SIGNOFF FAIL``: electrical
and clocks failed only on the item ``pending/*`` (``nothing fails under the
pending row ...: remove the row``), and record was open (the CSV held R09's
figures). Every other check passed. With the rows removed (commit
aebc8bc), ``signoff run --record`` on the same database gave::

  SIGNOFF PASS alvinella_lnc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and wrote ``runs/signoff.csv`` (commit ef137c2).

===========  ======  ========================================================
Check        Status  Figure
===========  ======  ========================================================
slack        pass    setup +2.6 ps at SS, hold +5.6 ps at FF, shift setup +257.2 ps
electrical   pass    worst slew 0.2841 ns at SS (u_coef_bank/_3348_/B)
clocks       pass    worst clock slew 44.1 ps at TT, 0 of 7,599 pins over
routing      pass    0 router violations
drc          pass    0 judged markers on 74 of 368 windows
lvs          pass    7 of 7 items
rtl          pass    7 of 7 items
ir           pass    VDD 1.007% (7.05 mV), VSS 0.877% (6.14 mV)
power        pass    67.6 mW, of which the macros 45.0 mW
===========  ======  ========================================================

Own scripts on R14's final database, all passing: clock report (clk_core
skew 54.3 ps at SS and 63.2 ps at FF, insertion at most 226.4 ps, bank 20.9
ps before the latest other sink, clk_cfg mean 15.9 ps from clk_core's),
capture table (42 of 42 bits, worst setup 185.4 ps, worst hold 110.7 ps),
Vt share 7.1%, scan shift of all 16 chains, reset simulation, floorplan
check and hand-off views.

Release run
-----------

``signoff run --release`` on R14's final database, with the CSV of commit
ef137c2 and an empty pending list, gave (report.json: verdict PASS,
release true, nothing left unrun)::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS alvinella_lnc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Sign-off's lock check reads N/A in the checkout, which has no locked copy
beside it; ``signoff lock`` in the project's own checkout gives ``LOCK
PASS`` (0 of 1 locked files missing or changed).

Run R15: the release checkout
-----------------------------

Run R15 is ``make signoff`` from a clean checkout of commit bc183cc, on 8
threads, with nothing brought in during the run. Every stage report equals
R14's but for run times (the route stage's first-pass count 17,520, the
ECO's 23 cells and 872 nets, its 0 router violations), and the sign-off
run inside ``make signoff`` gave::

  SIGNOFF PASS alvinella_lnc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its 117 figures equal R14's, the RTL simulation's run time aside. The run
began at 06:01 and sign-off ended at 07:55.
``make signoff`` then ran every own script, all passing (clock report with
clk_core skew 54.3 ps at SS and 63.2 ps at FF, as R14), and exited 0 at
08:03. Commit 97a1ee3, which adds the netlist with physical cells to ``make
views`` and changes no stage's input, was then checked out in the same
folder and ``make views`` rebuilt only the views (LEF, Liberty, SPEF, SDC,
both netlists, pin map) from R15's final database.
