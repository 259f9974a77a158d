.. ===========================================================================
.. r12_clean_checkout.rst
.. Clean checkout run with the synthesis and lane fixes
.. ===========================================================================

R12 Clean checkout
==================

Run R12 is ``make signoff`` from a clean checkout of commit 2dbf2d7 on 8
threads, which adds the synthesis fix for the rtl check and lane B's
placement as lane A's twin to R11's flow. During its route the checkout was
brought to 571e533, which changes only the final stage and the floorplan
check. Figures are at the slow corner in mode ``func``.

Stage figures
-------------

===============  =============================================================
Stage            Result
===============  =============================================================
Placement        setup 0.0 ps, 78,138 cells, 138 port buffers, 1,711 of 1,711
                 lane B cells placed as their lane A twins
Clock tree       setup -1.7 ps, hold 10.0 ps, 80,499 cells, SLVT 6.1%; bank
                 191.0 ps with BUFx10 (estimated)
Global route     setup -25.9 ps, TNS -83.3 ps, hold 8.6 ps, no overflow
Detailed route   17,959, 1,967, 1,162, 17, 2, 2 and 0 violations (42.8 min)
Extracted        setup -5.3 ps, hold -3.4 ps, shift hold -2.4 ps
===============  =============================================================

With both lanes placed alike the route converged in seven passes, against
27 in R11.

ECO stop
--------

The ECO stage stopped in its detailed route::

  [ERROR DRT-1231] Pin u_lms/lps_scaled\[3\]$_SDFF_PP0_/SE does not have access point
  Error: eco.tcl, 97 DRT-1231

The pin belongs to a cell that the repair did not change, beside one that
it did (a hold buffer or a resized cell), whose new position took the pin's
access. Commit 237a23f destroys the wires of every cell within 1 um of a
changed cell as well, so that the router plans their access again. With
that ECO script in the checkout (the only file changed), ``make signoff``
ran on from the ECO stage. Its report reads as follows::

  routed slew misses      600
  repaired cells          185, neighbours 2513
  nets routed again       4008
  eco setup wns           5.6 ps
  eco hold wns            5.2 ps
  eco shift hold wns      5.2 ps
  eco slew misses         466
  router violations       0

The router reached zero violations in five passes (6,739, 296, 6 and 0
after the first), and the stage took 33 minutes. No pin lost its access.
The slew misses at the lane fences' SE pins stay, since repair_design on
the global route's estimate finds none of them.

Sign-off
--------

``SIGNOFF FAIL``, 25 checks passed. rtl passes on this netlist, 7 of 7
items. The open checks and main figures are given in the following table.

===========  ======  ========================================================
Check        Status  Figure
===========  ======  ========================================================
electrical   open    358 pins over the slew limit at SS, worst 0.384 ns at lane A fence SE pins
clocks       open    68.6 ps clock slew at TT on two east bank flops, limit 60
record       open    figures differ from runs/signoff.csv (R09)
slack        pass    setup +5.6 ps at SS, hold +5.2 ps at FF, shift setup +262.7 ps
routing      pass    0 router violations
drc          pass    0 judged markers
lvs          pass    7 of 7 items
rtl          pass    7 of 7 items
ir           pass    1.00% on VDD, 0.88% on VSS
power        pass    67.6 mW, of which the macros 45.0 mW
===========  ======  ========================================================

The project's own scripts on the same run are given below.

===============  ======  ======================================================
Script           Status  Figure
===============  ======  ======================================================
clock-report     fail    clk_core skew 102.0 ps at SS (92.0 ps at FF), limit 80
capture-table    pass    42 bits; worst setup 185.9 ps, worst hold 110.3 ps
vt-share         pass    SLVT 7.2%, utilization 55.6%
scan-shift       pass    16 of 16 chains on the final netlist
reset-sim        pass    and fails without the core reset
check-floorplan  fail    42 lane input buffers' supply pins unconnected at placement
views            pass    abstract LEF, SDCs, SPEF, pin map and a Liberty view a corner
===============  ======  ======================================================

On sign-off's parasitics the clock report gives clk_core 160.1 to
262.1 ps at SS, the latest sink 87.8 ps after the bank (77.7 ps at FF),
clk_cfg 11.3 ps of skew, and data-minus-clock spreads of 4.9 ps (lane A)
and 2.8 ps (lane B) at SS. The bank's clock slew miss comes with the BUFx10
step of the bank buffer; R09's BUFx12f passed.
