.. ===========================================================================
.. r06_first_full_pass.rst
.. First pass through routing, GDS and sign-off
.. ===========================================================================

R06 First full pass
===================

Run R06 took the frozen design from the R04 placement through the clock
tree, global and detailed routing, fill and GDS, on 8 threads, with the
scripts of commit 4084287. Figures are at the slow corner in mode ``func``
unless stated.

Global route
------------

A first routing trial on the R03 placement, with the stock layer
assignment, repaired setup at global route only to -147 ps. The worst path
ran from a coefficient register to its multiplier, over long nets that the
router had left on M2 and M3. The route stage now asks the global router to
place the long nets of critical paths by resistance
(``-resistance_aware``). In R06 the global route had no overflow on any
layer, and repair on its parasitics went as below.

.. code-block:: text

       0* |   0 |   0 |   0 | 0 |  0 | +0.0% | -109.473 | ... | 231 | u_frac_delay/partial_sum_e[3][10]
    final |   4 | 646 | 130 | 2 | 73 | +0.1% |  -36.001 | ... |  10 | u_frac_delay/partial_sum_e[3][12]

Hold repair in both modes ended at 9.9 ps against its 10 ps margin. The
incremental route after the hold repair then stopped:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion.

A full global route of the same database finds no overflow, so the stage
now routes the repaired design again whole, which costs about 4 minutes.

Detailed route
--------------

Detailed routing did not converge within the session. Its first four
passes are listed below, with the kinds of the third count.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31157.
   [INFO DRT-0199]   Number of violations = 10528.
   [INFO DRT-0199]   Number of violations = 9539.
   [INFO DRT-0199]   Number of violations = 5626.

   Viol/Layer    M1    M2    V2    M3    V3    M4    V4    M5
   CutSpcTbl      0     0     0     0   394     0   299     0
   EOL            0   304     0   280     0   284     0    80
   Metal Spacing 26   175     0   652     0   171     0    68
   Short          0   589    50   635    19   472    18   150
   eolKeepOut     0  1419     0   916     0  1574     0   453

The global route used 35% of M2 and 28% of M3, so the misses come from
local crowding rather than from total capacity. The placed picture (R04)
shows the cells packed into the coefficient channels and the band above
the row, and the west part of the core nearly empty, at a global placement
density of 0.60. The next run lowers that density, so that the placer
spreads the logic over the free area, and reads the congestion map of the
global route before detailed routing is started again. Each pass took 12 to
17 minutes on 8 threads, in up to 30 GB.

A placement trial at a density of 0.50, on the same power-grid database,
spread the logic over the whole core, the west part included, and placed
with a setup WNS of -16.5 ps and a TNS of -0.017 ns (78,608 cells, the same
on 4 and 8 threads). Its floorplan check and early sign-off run passed, but
the netlist written from it failed the scan shift build:

.. code-block:: text

   %Error: netlist.v:361097:23: Wire inputs its own output, creating circular logic (wire x=x)

   assign s_axi_arready = s_axi_arready1321;

Placement repair had buffered the s_axi_arready output, which cfg also
reads, so the port moved to a new net while an inner net kept the port's
name, and the netlist writer joined the two. The flow therefore stays at a
density of 0.60 until the stage renames such nets after repair.

Not run: fill, GDS, the final netlist, the whole sign-off run, the capture
table, IR analysis and the hand-off views, since there is no routed
database.
