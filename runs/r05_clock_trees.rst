.. ===========================================================================
.. r05_clock_trees.rst
.. Clock tree trials and the first clock tree stage
.. ===========================================================================

R05 Clock trees
===============

The clock tree stage (``flow/cts.tcl``) was developed on the placed
databases of R02B and R03 and then run in the flow on R04. Latencies are
read as sign-off reads them, midway between early and late, at the slow
corner with placement parasitics and the clock wires taken on M5.

Trials
------

The trials are listed in the following table. Each changed one thing that
the previous trial's clock paths showed.

=====  ===============================================  ============  =========  ==========
Trial  Tree                                             Registers     Latest     Bank
=====  ===============================================  ============  =========  ==========
1      clusters of 24 within 40 um, BUFx4f to BUFx12f,  240 to 300    335 ps     72 ps
       macros on the nearest leaf net                                 (macro)
2      clusters of 30 within 60 um, BUFx8 to BUFx16f,   220 to 266    266 ps     171 ps
       BUFx24 at the clk_core pin, one buffer a macro
3      as 2, with the trunk buffer held at the pin      up to 305     305 ps     -
       and clock repeaters every 60 um
=====  ===============================================  ============  =========  ==========

In trial 1 the port's own driver took 93 ps to reach the tree's root, 135
um west, and each macro's 25 fF clock pin slowed its leaf net to 335 ps.
Trial 2 gave each macro its own buffer fed from the net above the nearest
leaf. Trial 3 was slower everywhere and was not kept.

The bank was first fed from the tree's first level, at 187 ps, where the
east outputs missed by 6.7 ps. It now takes a buffer on the trunk and delay
buffers until the east output slack would fall below 10 ps:

.. code-block:: text

   cts: east bank with 6 delay buffers, insertion 156.2 ps, east output slack 25.6 ps
   cts: east bank with 7 delay buffers, insertion 170.8 ps, east output slack 10.2 ps

Run in the flow (commit 51ea703)
--------------------------------

The clock report on the stage's database gives the figures below. The
skew of clk_core misses by 15 ps, with the bank at 174 ps and the latest
other sink, the clock pin of a coefficient macro, at 265 ps.

==========  ======  ==============  ==========  ===========
Clock       Sinks   Insertion (ps)  Skew (ps)   Limit check
==========  ======  ==============  ==========  ===========
clk_core    6,438   170.4 to 265.4  95.0        skew missed
clk_cfg     405     229.5 to 281.2  51.7        mean 5.8 ps from clk_core's
fclk_a      383     83.4 to 89.2    5.8         capture column 89.2 ps
fclk_b      383     83.2 to 90.9    7.7         capture column 90.9 ps
==========  ======  ==============  ==========  ===========

The lane spreads of data minus clock were 5.2 ps (lane A) and 12.4 ps (lane
B) against 40 ps. The stage took 21,285 SLVT cells back to LVT, and setup
repair then left the share at 6.6%. Setup WNS after repair was -32.8 ps and
TNS -0.15 ns. Hold WNS was 7.7 ps against a repair margin of 10 ps.

The global router of the next stage then warned that ``scan_en`` drove
7,616 pins unbuffered:

.. code-block:: text

   [WARNING GRT-0281] Net scan_en has a large fanout of 7616 terminals.

The functional SDC holds ``scan_en`` by case analysis, so no repair
buffered it. The stage now runs ``repair_design`` while the shift SDC is
loaded, and that run was stopped before detailed routing.

Not checked here: the fast corner's latencies, which the clock report
gives after routing, and sign-off's own clock checks.
