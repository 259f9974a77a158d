.. ===========================================================================
.. r09_whole_signoff.rst
.. First routed database, GDS and whole sign-off run
.. ===========================================================================

R09 Whole sign-off
==================

Run R09 took the frozen design through every stage to a GDS with the
scripts of commit e714130, and ran ``make signoff`` once from a clean
checkout of that commit (103.8 minutes on 8 threads, cores 8 to 14). The
clean checkout was cloned at 67687fc, built to global routing, then brought
to e714130, which changes only the ECO stage's pass-through, and
``make signoff`` ran from there. The same stages in the working build gave
identical clock tree and global route reports. Figures are at the slow corner
in mode ``func`` unless stated.

Flow changes against R08
------------------------

- The clock tree stage puts delay cells between the scan enable's pin and
  its pin buffer, one at a time, until the enable's worst shift hold slack
  has the flow's 10 ps margin: 11 BUFx2 cells, from -163.6 ps to +14.1 ps.
  The shift SDC lets scan_en change from each domain's mean clock arrival,
  the forwarded clocks' columns (about 85 ps) included, while the clk_core
  registers are clocked up to about 280 ps.
- Detailed routing stops after five passes.
- The ECO stage passes a route with violations left through unchanged.

Stage figures
-------------

=================  ==============================================
Stage              Result
=================  ==============================================
Clock tree         setup -8.2 ps, TNS -28.4 ps, hold 10.0 ps, 80,971 cells, SLVT 7.2%
Global route       setup -10.0 ps, TNS -17.9 ps, hold 10.0 ps, no overflow, 615,829 um
Detailed route     25,219, 6,178, 5,309, 3,179, 2,590 and 2,228 violations after the passes
Extracted (ECO)    setup -86.4 ps, TNS -968.5 ps, hold 2.4 ps, shift hold -1.4 ps
=================  ==============================================

Every one of the 2,228 router violations lies in the lane B fence (x 4 to
20 um, y 32 to 44 um); lane A's identical fence has none. The global route
guides show why: 2,474 nets cross the lane B fence against 2,102 for lane A,
and their guides there on M4 to M7 are 3.5, 7.8, 16 and 23 times lane A's.
The fence stands in the west pocket, so the lane's read path to
``u_lane_align`` runs 60 um north through it, and multiplier cells of
``u_frac_delay`` tap 3 were placed in the unblocked strips west and east of
the fence inside its rows (x 2 to 24 um, y 17 to 59 um), with their nets
across the fence.

Setup on extracted parasitics fell 76 ps from global routing. The worst path
runs from a coefficient register into the tap 3 multiplier
(``u_coef_bank/coef_e[56]`` to ``u_frac_delay/partial_cy_e[3][24]``), with
INVx1, AO21x1 and AO32x1 gates driving 9 to 14 fF at slews of 150 to 226 ps:
the routed wires of that multiplier, part of which sits beside the lane B
fence, are longer than global routing estimated. The ECO stage did not
repair them, since it passed a route with violations through.

Sign-off
--------

``SIGNOFF FAIL``. The run read every check in both modes at SS, TT and FF.

===========  ======  ========================================================
Check        Status  Figure
===========  ======  ========================================================
slack        open    setup -86.4 ps (26 endpoints, -0.97 ns), hold -1.4 ps on scan_in[6]; shift setup -6.62 ns
electrical   open    384 pins over the slew limit at SS (worst 0.468 ns), 74 ports with no buffer
routing      open    39 of 43 items fail, all markers in the lane B fence
drc          open    23,021 judged markers; 8 database wires missing from the GDS
lvs          open    84 shorts in the lane B fence
crossings    open    chain 15 ends on u_reset_chain_fclk_b's first stage
rtl          open    979 of 7,414 registers' next states differ from the RTL
record       open    no runs/signoff.csv yet; a second run with --record wrote it
ir           pass    1.04% on VDD, 1.26% on VSS (8.8 mV), at 126 points a rail
power        pass    67.8 mW, of which the macros 45.0 mW
bench        pass    18 of 18 items
coverage     pass    3 of 3 items
mutants      pass    2 of 2 items
===========  ======  ========================================================

The checks gatesim, size, equiv, structure, placement, macros, grid,
antenna, corners, parasitics, clocks, sdc, constrained and exceptions failed
only because their pending rows no longer had anything to hold, and the rows
were removed. The kit has no antenna rules.

The shift setup miss comes from the shift SDC itself: its crossing bounds
``set_max_delay -from [get_clocks clk_core] -to [get_cells .../stage1*]``
also take in the scan enable, whose input delay is referred to clk_core, at
the SE pins of the lane synchronizers' first stages, so 5 ns of input delay
meets a bound of one core period. The bounds are meant for the D pins.

The project's own scripts on the same run:

===============  ======  ======================================================
Script           Status  Figure
===============  ======  ======================================================
clock-report     fail    clk_core skew 81.0 ps at SS (75.8 ps at FF), limit 80
capture-table    pass    42 bits; worst setup 196.0 ps, worst hold 85.9 ps
vt-share         pass    SLVT 8.0%, utilization 55.8%
scan-shift       pass    16 of 16 chains on the final netlist
reset-sim        pass    and fails without the core reset
check-floorplan  pass
views            pass    abstract LEF, SDCs, SPEF and a Liberty view a corner
===============  ======  ======================================================

On sign-off's parasitics the clock report gives clk_core 164.6 to 245.6 ps
(bank 164.6 to 171.8 ps, latest other sink 73.8 ps after the bank),
clk_cfg mean 0.4 ps from clk_core's, and capture columns of about 80 ps.

R10, stopped at the clock tree
------------------------------

Run R10 (commit 2fbf18b) took three changes from these findings: reset
chains counted as synchronizers so that no chain ends on their first
stage, soft blockages over the strips beside each lane fence in the west
pocket, and an ECO that repairs on a route with violations left. Placement
ran, but the clock tree stage stopped with ``cts: east_iq[16] is not driven
by a flop through an inverter``, the stage's own check that each east
output is driven by its register through one inverter. Why the new
placement breaks it was not read before the session ended. The flow went
back to the scripts of R09 (commit 7631341), and the changes wait for that
cause.
