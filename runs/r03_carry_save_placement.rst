.. ===========================================================================
.. r03_carry_save_placement.rst
.. Carry-save products and placement that meets the placed target
.. ===========================================================================

R03 Carry-save products and placement repair
============================================

Runs R03 and R04 placed the design after the fractional-delay multipliers
were rewritten. Timing is read as in R02, from the placed database at the
slow corner in mode ``func``, with ideal clocks and placement parasitics.
Both runs used 8 threads.

Cause and fix
-------------

R02B missed by 185 ps from the coefficient and window registers to the 16 x
4 partial products, each with its own final add at e+1. The multiply is now
written as Baugh-Wooley partial products reduced by full adders to a sum and
a carry word (``carry_save_multiply``), which are registered at e+1 and
added at e+2. The loop table is unchanged, and the bench stayed bit-exact
against the model on all 12 runs. The partial registers fell from 1,008 to
768 flops.

Run R03 (commit 4b404fe)
------------------------

Placement still ran setup repair on half of the failing endpoints. The
worst path ran from a coefficient register to a partial sum register, with
the register's output loaded by 30 fF of wire to its multiplier.

===================================  ==========  ==========
Figure                               R02B        R03
===================================  ==========  ==========
placed cells                         84,135      78,352
setup WNS                            -180.5 ps   -154.7 ps
setup TNS                            -4.33 ns    -1.74 ns
SLVT share                           23.0%       32.8%
===================================  ==========  ==========

Run R04 (commit a43719c)
------------------------

Placement repair now works on every failing endpoint. The placement log
showed the cause of the remaining miss, which was legalization and not the
logic:

.. code-block:: text

   final |  0 |  392 |  3 |  1 |  12 | +0.0% | -21.666 | ... | u_lms/lps[23]
   average displacement        1.3 u
   max displacement           61.7 u

Repair had reached -21.7 ps, and legalization then moved cells up to 62 um
out of the crowded coefficient channels, which returned the coefficient
path to -154.7 ps. Setup repair therefore runs a second time on the legal
placement, after which the second legalization moved no cell more than 8.9
um. The outline was fixed at RTL freeze to the core that the floorplan had
computed (219.564 x 146.61 um), so the database is the same as before up to
placement.

===================================  ==========  ==========
Figure                               R03         R04
===================================  ==========  ==========
placed cells                         78,352      78,338
setup WNS                            -154.7 ps   -11.6 ps
setup TNS                            -1.74 ns    -0.023 ns
SLVT share                           32.8%       33.0%
utilization                          54.7%       54.7%
===================================  ==========  ==========

R04 meets the placed target of -45 ps. The SLVT share is over the 28%
limit after placement, because repair swaps cells to SLVT. The clock tree
stage takes back to LVT every SLVT cell whose paths keep more than 80 ps of
setup slack, and setup repair then swaps back only what the paths need
(run R05).

Not checked here: hold, which placement does not repair, and the fast
corner.
