.. ===========================================================================
.. r07_spread_placement.rst
.. Spread placement, global route detours and the lane fence pile
.. ===========================================================================

R07 Spread placement
====================

Run R07 took the design from the power grid through placement, the clock
tree, global routing and six passes of detailed routing, on 8 threads, with
the scripts of commit 27ce68b and the route adjustment of section 14.1.
Figures are at the slow corner in mode ``func`` unless stated.

Placement
---------

Placement aimed at a density of 0.50, and legalization kept one free site on
each side of every cell outside the lane fences. Port nets were renamed
after repair, and the scan shift simulation passed on the placed netlist,
where the R06 trial had failed. The early sign-off run and the floorplan
check passed, and CI passed on this commit in a clean clone (7 passed,
0 failed, 1,789 s).

=================  ==========  ==========
Figure             R04 (0.60)  R07 (0.50)
=================  ==========  ==========
Cells              78,338      78,608
Setup WNS          -11.6 ps    +0.3 ps
Setup TNS          -0.023 ns   0.0 ns
SLVT share         33.0%       32.8%
Utilization        54.7%       54.8%
=================  ==========  ==========

Clock tree
----------

With the logic spread over the whole core the tree grew. Its sinks reached
from 155.7 ps (the east bank) to 307.1 ps, a skew of 151 ps against the
80 ps target, where R06 had 95 ps. The latest sinks were the low and high
registers of ``u_gain_b`` near the west edge. Setup after repair was
-19.5 ps (TNS -0.089 ns), hold 6.7 ps, and the stage ended with 81,316
cells and an SLVT share of 6.8%.

Global route
------------

A first global route reserved 45% of M2 and 35% of M3, where most of R06's
router violations stood. After repair and the second global route, setup
fell to -382.6 ps (TNS -18.5 ns). The worst paths ran over nets of a few
micrometres between pins whose routing guides left the lane fence, went
round the first coefficient macro and came back, with 40 fF of wire on an
11 um net. With 0.25 on every layer, as in R06, the stage still ended at
-229.7 ps (TNS -12.1 ns), hold 9.9 ps, no overflow and 675,332 um of wire.
Repair on the first global route had reached -25.6 ps, so the detours came
from the second, full route.

A global route of the clock tree database with no extra iterations showed
where the router had to clear overflow. Of its 3,396 overflowing edges,
2,250 lay in lane B's fence between 40 and 50 um, most of them vertical,
and 400 in lane A's:

.. code-block:: text

   violation type: Vertical congestion
       srcs: net:u_lane_capture_b/... (11,303 of the listed nets)
       comment: capacity:27 usage:28 overflow:1

In both fences 1,585 of 1,638 and 1,544 of 1,622 neighbouring cells abutted.
Global placement runs without the fences, and legalization then drew each
lane's cells into the fence at the edge nearest to them, packed solid.

Detailed route
--------------

Detailed routing was stopped after six passes, at a rate that would not
have ended within the session:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 28224.
   [INFO DRT-0199]   Number of violations = 7832.
   [INFO DRT-0199]   Number of violations = 7330.
   [INFO DRT-0199]   Number of violations = 3724.
   [INFO DRT-0199]   Number of violations = 2973.
   [INFO DRT-0199]   Number of violations = 2568.

The later passes took about 20 minutes each on 8 threads with two cores'
worth of work, since few regions were left. The padding did not lower the
first pass much (28,224 against R06's 31,157).

Changes for the next run
------------------------

- Placement maps each fence's cells from their own bounding box onto the
  fence before legalization, which keeps their order and spreads them over
  the whole fence.
- The core west of the first coefficient macro, below its top edge, is a
  dead end that the placer had filled with multiplier logic. Soft blockages
  keep global placement out of it beside the lane fences.
- Every repair after global routing runs inside an incremental route, so
  that the guides that detailed routing follows are the ones repaired on.
  A trial of the two placement changes above on 4 threads repaired setup
  to -15.1 ps on the first global route and still fell to -223.3 ps (TNS
  -6.6 ns) after the full second route.
- ``scan_en`` drove 7,615 scan enable pins straight from the port, since
  repair buffers no net that a port drives. The clock tree stage now puts
  one buffer beside its pin before the shift-mode repair, which builds the
  tree from there.

Not run: the ECO stage, fill, GDS, the final netlist, the whole sign-off
run, the capture table, IR analysis and the hand-off views.
