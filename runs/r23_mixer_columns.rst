.. ===========================================================================
.. r23_mixer_columns.rst
.. Unit trials and capture columns after release 1.1, runs R23 and R24
.. ===========================================================================

R23 and R24 unit trials and capture columns
===========================================

Release 1.1 (run R22) signs off at 9,661 um2 and 20.0 mW outside the
macros against targets of 9,190 um2 and 19.2 mW, and its clock report
fails on the capture columns (159.7 and 158.9 ps at SS against the 150 ps
cap). Sign-off's power of R22 puts 8.6 mW in the scan flops and 5.9 mW in
the clock trees, of which the 470 BUFx16f leaf buffers take 3.0 mW inside
the cells. The trials below aim at fewer clocked flops, smaller leaf
buffers and the column. Figures are at the slow corner in mode ``func``,
on each stage's own parasitics.

Unit trials
-----------

Three unit changes were written and read by a reviewer with no part in
them (design review DR-24 to DR-26). The locked bench passed on each RTL.

- R23a (mixer, halfband and a_match changed). Synthesis gave 15,627.3 um2
  with the macros (R22: 15,535.0). Placement repair began at -299.7 ps
  with 309 failing endpoints, worst
  ``u_halfband/channel[1].group[0][28]``: without the pre-add, each group
  sum takes both samples of every pair, twice the rows. Stopped in repair,
  and the halfband change withdrawn.
- R23b (mixer and a_match changed). Synthesis 15,155.8 um2 (379.2 less
  than R22), placement 67,186 cells, 8,842.3 um2 and 0.0 ps (R22: 69,572
  cells, 9,200.2 um2, +0.1 ps). At the clock tree stage clk_core read
  190.2 to 316.4 ps against 173.9 to 273.9 ps in R22. The table below
  gives the sink groups on the stage's estimate. Global routing had no
  overflow and ended at -21.2 ps (R22: -27.7 ps); its repair began at
  -39.2 ps on ``u_mixer/multiplier[0].low_carry``, which it closed.

=================================  ===============  ===============
clk_core sinks                     R22 (ps)         R23b (ps)
=================================  ===============  ===============
free registers                     233.6 to 273.6   248.6 to 284.2
a_match ring entries               (none)           312.0 to 316.4
pattern_check banks                240.7 to 256.2   258.9 to 309.6
snapshot                           223.1 to 259.2   261.1 to 310.3
coefficient read data              263.4 to 268.3   293.2 to 297.4
east bank                          173.9 to 178.5   190.2 to 194.1
=================================  ===============  ===============

The east bank is held near 190 ps by the east outputs' setup, so the gated
banks would stand about 120 ps after it, against the 80 ps of the clock
report. Taking each late gate's clock from the net above its leaf (17
gates) left the latest sink at 315.2 ps, because the tree builder had put
the delay into the gated branches themselves (``delaynet_*`` under
``u_pattern_check_a/bank_gate``). That trial was stopped, and the a_match
ring withdrawn.

Capture columns
---------------

The column fix was tried at the clock tree stage on R22's placement (run
R23c). With each column held off the tree and hung on a BUFx8 of its own,
fed from the net of the lane tree nearest 40 ps before the lane's latest
other sink (cap 135 ps), the feed chosen was the fourth stage of the tree
builder's delay ladder at the lane root (``delaynet_3_fclk_a``), 121.1 and
124.2 ps. After the SLVT recovery the columns read 133.2 and 136.7 ps,
because the recovery took the ladder's BUFx16f cells to LVT, whose names
(``delaybuf_*``) it did not hold back. With every clock-net driver kept
SLVT the columns stayed at 120.0 and 123.1 ps after repair, the lanes'
latest sinks at 180.3 and 181.2 ps, setup -3.7 ps and hold 10.0 ps, as in
R22.

A trial with BUFx12f leaf buffers (``-sink_clustering_buffer``) on R23b's
placement was stopped in repair, when the a_match ring was withdrawn. Its
tree read 315.4 ps as the latest clk_core sink, against 317.0 ps with
BUFx16f leaves on the same placement.

Run R24
-------

R24 is ``make signoff`` from a clean checkout of a33ec78 beside the locked
copy of the limits, on 8 threads: the mixer change alone, the capture
columns on their own buffers, clock-net drivers kept SLVT and BUFx12f leaf
buffers. Stage figures are given in the following table against R22.

==========================  ===============  ===============
Figure                      R22              R24
==========================  ===============  ===============
synthesized cells           69,826           66,747
placed cells                69,572           66,581
placed cell area            9,200.2 um2      8,759.9 um2
placement WNS               +0.1 ps          0.0 ps
clk_core at the tree stage  173.9-273.9 ps   173.2-256.0 ps
capture columns, estimate   150.2, 150.4 ps  121.6, 123.3 ps
global route WNS            -27.7 ps         -25.6 ps
routed WNS                  +0.9 ps          -12.6 ps
ECO WNS, own extraction     no repair        -0.6 ps
==========================  ===============  ===============

The route left 17 endpoints short, worst -12.6 ps from
``u_frac_delay/window[2][0]`` to ``partial_cy_e[1][12]``. The ECO repaired
14 cells and routed 566 nets again, and its own extraction then read
-0.6 ps. Sign-off agreed: every check passed, the lock check included,
except slack (``setup/func/SS: -0.000622 ns``, one of 15,217 endpoints,
``u_frac_delay/window[2][0]`` to ``partial_sum_e[1][8]``) and the record,
which holds R22's figures (cell area 9,199.2 against 9,661 um2, power
63.197 against 64.99 mW). The project's clock report, capture table, Vt
share, unit figures, scan shift, reset simulation and floorplan check
passed. The hand-off views were not written, since the run was stopped for
the next ECO.

The clock report on sign-off's parasitics read clk_core skew 53.1 ps at SS
(R22: 68.4 ps), the bank 48.4 ps before the latest other sink, fclk skew
58.0 and 57.0 ps, and the capture columns at 116.1 and 117.8 ps against the
150 ps cap. Power outside the macros, from sign-off's
``power/instances.tsv``, is 18.23 mW (R22: 20.04 mW): flops 8.16, clock
trees 5.02, logic 5.04 mW. The standard-cell area of 9,199.2 um2 is 9.2 um2
over the target.

Two changes followed for the ECO stage, both in ``flow/eco.tcl`` so that
every earlier stage keeps its content. Setup repair keeps a 5 ps margin,
and the scan enable tree's leaf and branch buffers go down one drive step
(BUFx4 to BUFx2, BUFx8 to BUFx4), since the enable switches only
in shift at 100 MHz and is held at 0 in func.

Run R25
-------

R25 is ``make signoff RECORD=1`` on R24's checkout brought to 62e91f1. Only
``flow/eco.tcl`` differs from a33ec78 among the stage inputs, so every stage
up to the route kept its content hash and was not rebuilt. The ECO took 852
scan enable buffers one step down (576 leaves to BUFx2, 276 branch buffers
and repeaters to BUFx4), repaired setup with its 5 ps margin and hold, and
with the neighbours of the 867 changed cells routed 27,942 nets again. The
incremental detailed route went from 17,386 violations after its first
pass to 0, in 38.6 minutes and 27.7 GB.

=========================  ===============  ===============
Figure                     R24              R25
=========================  ===============  ===============
ECO setup WNS              -0.6 ps          +2.9 ps
ECO hold WNS               +5.8 ps          +6.3 ps
sign-off setup WNS, SS     -0.622 ps        +2.882 ps
sign-off hold WNS, FF      +5.775 ps        +6.335 ps
cell area                  9,199.2 um2      9,162.3 um2
power, TT                  63.197 mW        63.192 mW
worst slew, SS             -                0.3024 ns
clock pin slew, TT         -                53.7 ps
=========================  ===============  ===============

Sign-off gave ``SIGNOFF PASS`` with 28 checks, the lock check included, and
wrote ``runs/signoff.csv``. Every project script passed: clock report
(clk_core skew 52.3 ps SS and 48.6 ps FF, capture columns 116.0 and
117.7 ps, bank window 47.2 ps), capture table (42 of 42 bits, worst 196.9 ps
setup and 80.2 ps hold at SS), Vt share (11.6% SLVT), unit figures, scan
shift, reset simulation, floorplan check and views. The scan enable buffers
took 36.9 um2 off, more than the 30.8 um2 estimated in the ECO's comment,
which counted 192 branch buffers where the tree has 276 with its
repeaters. Power outside the macros is 18.22 mW.

R25's own unit figures step ran the script of 62e91f1, which counted the
mixer's four products to frac_delay. The per-unit tables of the
specification come from the script of 3703bce on R25's synthesis
statistics and power table.
