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
