.. ===========================================================================
.. r13_clock_and_enable_trees.rst
.. Clean checkout run with the clock root, east bank and scan enable fixes
.. ===========================================================================

R13 Clock root, east bank and scan enable tree
==============================================

Run R13 is ``make signoff`` from a clean checkout of commit c694d6a on 8
threads. After its first ECO stopped on ``DRT-1231`` the checkout was
brought to cd2d361, which changes only the ECO script, and ``make signoff``
ran on from the ECO stage. Figures are at the slow corner in mode ``func``
unless stated.

Causes taken out
----------------

The fixes rest on R12's sign-off reports and its final database, read with
OpenROAD on sign-off's parasitics.

- Slew at the SE pins. The scan enable's tree, built by repair alone, was a
  string of nine BUFx24 cells, each with 59 to 101 SE pins, from the
  ``scan_en`` pin to the lane A fence. On the extracted parasitics its SE
  pins reached 0.406 ns where the placement estimate gave 0.167 ns, and
  the other hops 0.6 to 0.8 of the extracted slews; repair_design, which
  reads no annotated parasitics, saw none of them. The tree is now built
  by location in the clock tree stage: at most 16 SE pins a leaf (BUFx4,
  joined to its pins' fence), at most 4 loads a branch (BUFx8), then a
  repair at 20% slew margin. The clock tree stage made 576 leaves and 4
  branch levels; the repair found 13 slew misses on 12 nets.
- Slew at data pins. Sign-off read 7 data pins over 0.32 ns at SS (worst
  0.336 ns in u_coef_bank). The ECO now reads the route's parasitics and
  sizes up the driver of each net with a pin over the limit, one drive step
  of its own function and Vt (a scan flop, which has no allowed stronger
  cell, gets a BUFx4 after it).
- clk_core skew. The tree builder's root buffer drove only the first
  register tree buffer 0.5 um away, behind the repeater that its clock
  net repair put at the trunk's end: three stages in a row at the core's
  centre, 42 ps of every register's insertion (sign-off's parasitics:
  87.6 ps at the first tree buffer, 42.8 ps at the repeater). The register
  tree's first buffer is now driven from the trunk; the repeater stays for
  the clock gates' tree.
- East bank. The east outputs held the bank at about 165 ps (15.3 ps of
  output slack in R12, with 67.6 ps clock to QN of an SDFHx1). The bank's
  flops are now SDFHx4, about 20 ps faster at the inverter's load in the
  SS tables, so the bank takes one more delay buffer.
- Bank clock slew. BUFx10 (R12, 68.6 ps at TT) and BUFx6f (R11, 62.6 ps)
  broke the 60 ps limit. The bank buffer stays BUFx12f.

Stage figures
-------------

===============  =============================================================
Stage            Result
===============  =============================================================
Placement        setup 0.0 ps, 78,138 cells (as R12), 12.7 min
Clock tree       setup -1.7 ps, hold 10.0 ps, 81,397 cells, SLVT 6.1%;
                 clk_core 183.1 to 286.8 ps estimated (R12: 167.4 to
                 319.6), bank 204.5 ps with 7 delay buffers; 10.4 min
Global route     setup -30.4 ps, TNS -90.9 ps, hold 10.0 ps, no overflow
Detailed route   17,578, 1,933, 1,098, 14, 1, 1 and 0 violations (37.4 min)
Extracted        setup -0.0 ps, hold -2.3 ps, shift hold 3.0 ps
===============  =============================================================

On the route's own extraction, read with OpenROAD, the clk_core register
clock pins arrive from 204.7 to 245.8 ps and the bank's from 186.3 to
202.4 ps (latest arrivals, SS), 59.4 ps apart; R12 read about 106 ps the
same way. Five data pins were over the slew limit (worst 0.363 ns at
``u_coef_bank/_3330_/B``) and no SE pin.

First ECO
---------

The ECO sized up the five drivers (none left over the limit after one
round), inserted 102 hold buffers, and its detailed route stopped in the
second optimization pass::

  [ERROR DRT-1231] Pin u_lane_capture_b/storage\[13\]\[17\]$_DFFE_PP_/SI does not have access point
  Error: eco.tcl, 279 DRT-1231

This ECO script let every new buffer whose loads lie in one fence join
that fence, hold buffers included, so legalization made room for them
among the fence's cells. R12's script, which fenced only repair_design's
buffers, routed clean. Commit cd2d361 fences repair buffers only again,
and takes a stopped incremental route again whole, with every signal wire
destroyed and the global route's guides kept.

Second ECO
----------

With cd2d361 the ECO sized up the same five drivers (none over the limit
after one round), inserted 102 hold buffers (none of them fenced), and its
incremental route stopped again on the same pin, in its second
optimization pass (5,893 and 423 violations before it)::

  [ERROR DRT-1231] Pin u_lane_capture_b/storage\[13\]\[17\]$_DFFE_PP_/SI does not have access point
  eco: detailed route stopped (DRT-1231), every signal wire routed again

The cell and its 15 neighbours within a micron stand at the same places and
orientations in the routed and the ECO databases, so neither a moved
neighbour nor the fenced hold buffers are the cause, and the cause is not
found. The whole reroute in the same session went from 17,988 to 291
violations in a few passes and stayed at 291 to the 64th; the router's own
report lists 132 metal spacing, 99 end-of-line keep-out, 23 short, 21
end-of-line spacing, 10 recheck and 6 cut spacing markers. The stage took
67.8 minutes and reported::

  eco setup wns           1.3 ps
  eco hold wns            4.5 ps
  eco shift hold wns      4.5 ps
  eco slew misses         3
  router violations       291

Sign-off
--------

``SIGNOFF OPEN`` (not signed off), 25 checks passed, open: clocks,
electrical and record, each on the pending list.

===========  ======  ========================================================
Check        Status  Figure
===========  ======  ========================================================
electrical   open    3 data pins over 0.32 ns at SS, worst 0.3224 ns (R12: 358)
clocks       open    70.4 ps clock slew at TT on the two east input flops
record       open    figures differ from runs/signoff.csv (R09)
slack        pass    setup +1.3 ps at SS, hold +4.5 ps at FF, shift setup +260.9 ps
routing      pass    0 shorts, 0 opens, 0 rule violations in sign-off's reading
drc          pass    0 judged markers on 74 of 368 windows
lvs          pass    7 of 7 items
rtl          pass    7 of 7 items
ir           pass    1.01% (7.05 mV)
power        pass    67.7 mW, of which the macros 45.0 mW
===========  ======  ========================================================

Sign-off's routing and drc checks pass on a database that the router
itself reports with 291 violations. That difference is not resolved here,
and the route is not taken as closed (pending row ``eco_route``).

The two clock slew pins are the east input flops ``frame_strobe_q`` and
``lms_freeze_q``, which the placer put 80 to 95 um west of the bank buffer
(at 213.8, 68.3 um), beside their loads. The bank buffer stayed BUFx12f, so
its strength is not the cause.

One remedy was tried at the clock tree stage only, on R13's placed
database, and not committed: bank flops further than 30 um from the bank's
centre were hung on the nearest register leaf (18.2 and 7.9 um away), and
the bank buffer stood at the centre of the 34 that stayed. The bank then
took eight delay buffers (187.6 ps estimated, against 204.5 ps with seven)
and clk_core spread from 189.4 to 286.7 ps estimated (R13: 183.1 to
286.8), but the two input flops' setup fell to -47.8 and -40.6 ps on the
placement estimate (R13's stage: -1.7 ps worst), since their input paths
carry the hold buffers that their later clock needs, 100 um from the east
pins. The next remedy keeps them on the bank's clock, through a buffer of
their own beside them fed from the bank's net, or places them by the bank.

Own scripts
-----------

==============  ======  =====================================================
Script          Status  Figure
==============  ======  =====================================================
clock report    pass    clk_core skew 53.6 ps at SS, 62.6 ps at FF (R12: 102.0
                        and 92.0); latest other sink 227.2 ps, 38.8 ps after
                        the bank's latest; clk_cfg mean 16.4 ps from clk_core's
capture table   pass    42 of 42 bits, worst setup 185.2 ps, hold 111.1 ps
Vt share        pass    SLVT 7.1%, utilization 55.8%
==============  ======  =====================================================

The other own steps (scan shift, reset simulation, floorplan check, views)
are listed in the README with their results from this run.
