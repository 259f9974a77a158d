.. ===========================================================================
.. r08_fence_spread.rst
.. Lane fences spread, west pocket kept free, repair in incremental routes
.. ===========================================================================

R08 Fence spread
================

Run R08 took the frozen design from synthesis through placement, the clock
tree and global routing on 8 threads, with the scripts of commit 2372912,
and then started detailed routing. Figures are at the slow corner in mode
``func`` unless stated. A trial of the same scripts on 4 threads gave
exactly the same placement, clock tree and global route figures.

Placement and clock tree
------------------------

Each lane fence's cells are mapped from their own bounding box onto the
fence before legalization, and soft blockages keep global placement out of
the dead end west of the first coefficient macro. The placement met timing
(WNS 0.0 ps, 78,474 cells, 54.7% utilization), and the scan shift
simulation, the early sign-off run and the floorplan check passed on it.

The clock report on the tree's database, with placement parasitics, gave
the figures below. The latest clk_core sinks are coefficient registers
(``u_coef_bank/coef_e[28]``), 99.0 ps after the latest bank flop.

==========  ======  ==============  ==========  ====================================
Clock       Sinks   Insertion (ps)  Skew (ps)   Check
==========  ======  ==============  ==========  ====================================
clk_core    6,438   169.1 to 278.7  109.7       skew missed (80 ps)
clk_cfg     405     250.0 to 272.1  22.1        mean 7.5 ps from clk_core's
fclk_a      383     83.2 to 90.3    7.2         capture column 85.0 ps
fclk_b      383     81.7 to 93.5    11.9        capture column 85.1 ps
==========  ======  ==============  ==========  ====================================

At FF the clk_core skew was 101.2 ps. The east bank took 7 delay buffers
(173.0 ps at its buffer, east output slack 15.4 ps). Setup after the
stage's repair was -8.2 ps, hold 10.0 ps, with 80,863 cells and an SLVT
share of 7.2%.

Global route
------------

Every repair now runs inside an incremental route. None of the incremental
routes stopped on congestion, and the stage ended as below, against
-229.7 ps in R07.

=================  ==========  ==========
Figure             R07         R08
=================  ==========  ==========
Setup WNS          -229.7 ps   -10.5 ps
Setup TNS          -12.1 ns    -0.020 ns
Hold WNS           9.9 ps      10.0 ps
Overflow           0           0
Wire length        675,332 um  612,641 um
=================  ==========  ==========

The worst path is the low-pass step of the LMS loop (``u_balance/rp`` to
``u_lms/lpr[23]``), 25 gates deep, all SLVT, with no long net, so it is set by
the logic rather than the route. The crossings from the lane B FIFO into
lane_align (``rd_bin``, ``rd_gray``) follow at -5.6 ps and less.

Shift constraints
-----------------

The global router still warned of a 7,616-pin net:

.. code-block:: text

   [WARNING GRT-0281] Net scan_en_loads has a large fanout of 7616 terminals.

The stage's new scan_en buffer stood at the pin, but the shift-mode repair
left its net whole. OpenROAD's read_sdc adds to the constraints already
loaded, so the functional case analysis on ``scan_en`` stayed in force
after the shift SDC was read, the net was constant and no repair saw it.
The clock tree, global route and ECO stages now take that case analysis off
before they read the shift constraints. The same holds for the shift-mode
hold repairs of R06 to R08, which therefore ran with ``scan_en`` held at 0.

Detailed route
--------------

Detailed routing started from the R08 global route and was still running
when the session ended, so R08 has no routed database. Its first four
passes went as below, against R07's 28,224, 7,832, 7,330 and 3,724, in 14 to
18 minutes each on 8 threads and up to 29 GB. M2 still held most of the
first pass's end-of-line keep-out misses (7,152).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 25077.
   [INFO DRT-0199]   Number of violations = 6131.
   [INFO DRT-0199]   Number of violations = 5159.
   [INFO DRT-0199]   Number of violations = 3111.

A trial of the clock tree stage with the case analysis taken off (3
threads, same placement) built the scan_en tree (104 buffers in 5 nets),
and its shift-mode hold repair then started from 565 misses at scan enable
pins, WNS -163.6 ps, since the functional input delays of ``scan_en`` also
stay loaded. The repair resized 266 cells and added one buffer, which
lowered the TNS from -30.5 ns to -3.39 ns but left the WNS, and stopped:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The trial ended with 81,013 cells, setup -8.2 ps and functional hold
9.8 ps. The constraints of the shift repairs are open.

Not run: the rest of detailed routing, the ECO stage, fill, GDS, the final
netlist, the whole sign-off run, the capture table, IR analysis and the
hand-off views.
