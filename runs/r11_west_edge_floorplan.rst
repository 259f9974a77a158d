.. ===========================================================================
.. r11_west_edge_floorplan.rst
.. Floorplan without the west pocket, routed to zero violations
.. ===========================================================================

R11 West-edge floorplan
=======================

Run R11 took the findings of R09 and R10 into the working build: commits
6240aab (floorplan, port buffers, chain ends, shift bounds, route and ECO
order) and 023b166 (east bank buffer steps), on the synthesis netlist of
R09. It ran through detailed routing, then the ECO stage of commit 2dbf2d7
and the final stage of 571e533 on a copy of the routed database, and a
whole ``signoff`` run in both modes at SS, TT and FF from a checkout of
571e533 on that build's synthesis netlist. This is not a run from a clean
checkout. A second build of commit 72c6898 (lane B placed as lane A) ran to
global routing from the same floorplan. Figures are at the slow corner in
mode ``func`` unless stated.

Cause of the R10 stop
---------------------

In R10 scan chain 3 ended on ``u_east_port/east_iq[16]``, whose QN drives the
port's inverter. The chain's scan output then joined that net, and placement
repair put a load buffer (``load_slew7146``) between the flop and the
inverter for the wire to the south edge::

  east_iq[16] net east_iq[16]
    u_east_port/_095_ INVx1_ASAP7_75t_R Y
     in A net u_east_port/net7138
      drv u_east_port/load_slew7146 HB1xp67_ASAP7_75t_L

No chain now ends on an east output flop or on a synchronizer's first
stage, a reset chain's included, and the floorplan check fails on either.

Flow changes against R09
------------------------

- Coefficient row from the west core edge, both lane fences and pin groups
  above it (lane A on top, lane B below, 8.1 um apart), no pocket
  blockages (specification, section 9).
- One BUFx2 at every switching port that met logic (135), the lane inputs'
  kept from repair in their fence.
- Shift crossing bounds end at the first stages' D pins, and the lane reset
  port's bound counts its half-period shift input delay.
- Detailed routing runs to zero violations (64 passes at most), writes its
  database, then extracts and reports routed timing. The ECO reads those
  parasitics and copies a clean database through unchanged.
- After its delay buffers the east bank buffer is weakened in steps
  (BUFx10, BUFx8, BUFx6f) while the east outputs keep 10 ps.

Stage figures
-------------

===============  =============================================================
Stage            Result
===============  =============================================================
Placement        setup -3.9 ps, 78,813 cells, 135 port buffers
Clock tree       setup -16.8 ps, TNS -43.5 ps, hold 10.0 ps, 81,181 cells,
                 SLVT 5.9%; bank 176.1 ps with BUFx6f, east output slack
                 12.5 ps (estimated)
Global route     setup -26.8 ps, TNS -107.5 ps, hold 10.0 ps, no overflow,
                 584,674 um
Detailed route   19,879, 2,908, 1,758, 226, 53, 26, 10, 10, then 1 for 18
                 passes, then 0 (63.4 minutes, 27.7 GB)
Extracted        setup -2.3 ps, TNS -3.8 ps, hold 5.6 ps, shift hold 5.6 ps
===============  =============================================================

Global route to routed
----------------------

The worst paths of global routing ran from ``u_balance`` into the ``u_lms``
low-pass filters, launched by a clock 49 ps later than the capture clock.
On the router's extraction they nearly meet, and the ``u_nco`` phase to
cosine paths become the worst. The correlation is given in the following
table.

================================================  ===========  ========
Path                                              Global (ps)  Routed
================================================  ===========  ========
u_balance/sp[0] to u_lms/lps[23]                  -26.8        -0.5
u_balance/sp[0] to u_lms/lps[18]                  -24.5        +1.8
u_nco/phase_top[0][8] to u_nco/cosine[0][7]       > -13.4      -2.3
================================================  ===========  ========

Unlike R09, no coefficient to multiplier path is among the worst.

Lane fences
-----------

With both fences above the row, lane B's guides on M4 to M7 were still 5.9,
34, 10 and 8.4 times lane A's. Lane B's own nets were the cause: the wire
length of the nets inside its fence was 8,282 um against lane A's 2,817 um
at placement, with the cells of each net spread over the whole fence. Both
lanes are mapped from their global positions onto their fences, and lane
B's global positions had been pulled apart. Lane B's members now take lane
A's arrangement at the same offset (1,710 of 1,710 matched by name), which
gives the same capture column. The build of 72c6898 then read the
following at global route.

================  ============  ============  ============
Fence guides      Lane A (um2)  Lane B (um2)  Lane B before
================  ============  ============  ============
M4                371           666           2,122
M5                46            112           1,362
M6                59            86            622
M7                37            46            321
Nets in fence     1,853         1,983         1,971
Inner wire (um)   2,817         2,624         8,282
================  ============  ============  ============

Clock skew
----------

On the router's extraction the clock report reads clk_core 152.5 to
258.7 ps at SS, a skew of 106.2 ps (98.5 ps at FF), against 81.0 ps in R09.
The bank stands at 152.5 to 164.5 ps and the latest other sink 94.2 ps
after it. The latest sinks are now the even lane's ``u_frac_delay`` and
``u_coef_bank`` registers in the channel at the west edge, about 200 um
from the clk_core pin. Their clock path runs through eight tree levels,
and on the placement estimate the level-four net into the channel alone
takes 76 ps (``clkbuf_4_0__f_clk_core_regs`` at 63.6, 88.3 um to a leaf
buffer at 27.9, 19.4 um), against 35 ps for a level-four net in the logic
band. The bank buffer steps moved the bank by 9.2 ps, and the east outputs
allow no more, so the skew stays open.

ECO
---

The ECO stage read the route's figures and parasitics and repaired on the
routed database. Its report reads as follows::

  routed setup wns        -2.3
  routed hold wns         5.6
  routed shift hold wns   5.6
  repaired cells touch    277 nets
  eco setup wns           0.5 ps
  eco hold wns            9.5 ps
  eco shift hold wns      9.5 ps
  router violations       0

It resized two cells for setup, put in 88 hold buffers and 5 slew buffers,
and the router reached zero violations again after four passes. The
stage took about 40 minutes. Its repair_design had no parasitics
(``EST-0027``, wire load models) and saw 5 slew misses.

Sign-off
--------

``SIGNOFF FAIL``, 24 checks passed. The open checks are given in the
following table.

===========  ======  ========================================================
Check        Status  Figure
===========  ======  ========================================================
rtl          open    980 of 7,414 registers differ (netlist before the synthesis fix)
electrical   open    465 pins over the slew limit at SS, worst 0.437 ns at lane fence SE pins
clocks       open    62.6 ps clock slew at TT on one east bank flop, limit 60
record       open    figures differ from runs/signoff.csv (R09)
slack        pass    setup +0.5 ps at SS, hold +9.5 ps at FF, shift setup +309.7 ps
routing      pass    0 router violations
drc          pass    0 judged markers
lvs          pass    7 of 7 items
crossings    pass    10 of 10 items
ir           pass    1.01% on VDD, 0.94% on VSS
power        pass    67.7 mW, of which the macros 45.0 mW
===========  ======  ========================================================

The worst slew pins are on ``u_lane_capture_b/net9371``, driven by
``load_slew9371`` (BUFx24) at the fence's east edge with 116 SE pins inside
the fence. Placement repair could not put its buffers inside the exclusive
fence. A test of the ECO with repair_design on the global route's estimate
found no slew miss either, so the misses are seen only on extracted
parasitics, and the remedy belongs in placement (a fanout bound on nets
into the fences, or buffers joining the fence).

The clock slew miss comes from the last bank buffer step, BUFx6f. The lane
input buffers had no supply connections in the placed and routed database,
since ``global_connect`` passes over cells kept from repair; the final
stage of 571e533 connected all 42, and sign-off's grid and lvs pass.

On sign-off's parasitics the clock report gives clk_core 152.6 to
258.6 ps at SS (skew 106.0 ps, 98.4 ps at FF), the latest sink 94.0 ps
after the bank, clk_cfg's mean 5.7 ps from clk_core's, and data-minus-clock
spreads of 6.7 ps (lane A) and 9.6 ps (lane B) at SS. The capture table,
Vt share, scan shift and hand-off views were not run on this database, and
the capture table script stops on this run's report, which names no
database outside the checkout.
