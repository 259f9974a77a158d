.. ===========================================================================
.. r16_area_power.rst
.. Area and power recovery of release 1.1, runs R16 to R21
.. ===========================================================================

R16 to R21 area and power recovery
==================================

Release 1.0 signed off at 10,813.6 um2 of standard cells and 22.6 mW
outside the macros (TT, workload activity, run R15). Release 1.1 aims at
9,190 um2 and 19.2 mW with the same function, outline and pins. The causes
and the plan are in section 8.4 of the specification, and the per-unit
figures in section 8.5. Figures are at the slow corner in mode ``func``.
Placement figures are the stage's own, on placement parasitics.

Measurement of release 1.0
--------------------------

Sign-off's ``power/instances.tsv`` of run R15 splits the 22.7 mW outside
the macros into 10.1 mW in the 7,599 scan flops (9.5 mW of it internal
power at the clock pin, 7,499 of them LVT SDFHx1), 6.4 mW in the clock tree
buffers and 6.2 mW in the rest of the logic. At that activity an RVT SDFHx2
drew 0.82 uW against 1.48 uW for LVT. The synthesis statistics of R15 give
9,967.6 um2 of standard cells, of which the twelve carry-save products of
frac_delay take 1,927.2 um2, and 9,236 AND2x2 cells, most of them the reset
gates in front of datapath flops.

Synthesis trials
----------------

Each mapping was first judged at synthesis on the RTL of release 1.0
(standard cells, macros left out).

==============================================================  ==========
Mapping                                                         Area (um2)
==============================================================  ==========
release 1.0: empty adder map, Kogge-Stone carry networks        9,967.6
FAx1 on every full adder, Kogge-Stone                           8,858.7
FAx1 on every full adder, Brent-Kung (R16)                      8,369.6
FAx1 on every full adder, Booth multipliers, Kogge-Stone        9,234.1
FAx1 on every full adder, Brent-Kung, Yosys arith_tree          8,427.2
FAx1 in the frac_delay products only, Brent-Kung                9,226.8
FAx1 in the frac_delay products only, Kogge-Stone               9,251.1
==============================================================  ==========

The datapath resets then took 422.4 um2 out of synthesis (16,847.5 to
16,425.1 um2 with the macros), the clock gates and the resets of their
units 207.7 um2 more.

Runs
----

- R16 (trial on 5216811 with the flow's adder map, Brent-Kung networks and
  RVT scan flops). Placement repair began at -653.5 ps, 1,319 failing
  endpoints, worst ``u_lms/gain_part[2][23]``. Yosys's adder extraction
  had also taken full adders out of carry-propagate adders and multiplier
  arrays, which became FAx1 chains. Stopped in repair.
- R17 (``make signoff`` from a clean checkout of 7e43b74: FAx1 in the
  products only, on RVT cells, resets removed, RVT scan flops). Placement
  repair began at -253.7 ps at ``u_frac_delay/partial_cy_e[1][21]``, 716
  endpoints. The RVT FAx1 sum output takes 72 ps into 1.44 fF at SS
  (SLVT 44 ps), and a product has six adder levels. Stopped in repair.
- R18 (work tree at 2346ee6, with the clock gates, 4 threads). Placement
  ended at -111.0 ps at ``u_lms/delay_part[1][24]``. Its clock tree stage
  ran: clk_core 177.3 to 246.0 ps, fclk_a 149.3 to 185.8 ps with the FIFO
  entry gates, and the snapshot macro took its clock from a leaf behind the
  snapshot write gate, which would have stopped its reads. The clock tree
  stage now takes macro clocks only from leaves with no gate above them.
- R19 (trial of 4eba646: products on SLVT FAx1). Placement ended at
  -99.4 ps, again on the lms correlator products, 9,394.8 um2 placed.
- R20 (``make signoff`` from a clean checkout of 8c851ac: carry-save
  trees on FAx1 in mixer, halfband, gain_b, balance and lms, 388.5 um2
  less at synthesis; flops LVT from synthesis, RVT where they keep
  margin). Placement ended at -76.6 ps at ``u_lms/gain_part[1][24]`` with
  8,760.9 um2 placed. The path shows the cause::

     u_lms/low_parts[1].multiply_gain/reduce/_361_/SN (FAx1_ASAP7_75t_SL)    292.4
     u_lms/_5346_/Y (MAJx2_ASAP7_75t_SL)                                     585.4
     ... eight more MAJx2 in series ...
     u_lms/gain_part[1][24]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)                   913.6

  ABC takes the outputs of a mapped tree as arriving at time zero, so it
  mapped the carry-propagate add that follows the tree in the same cycle
  as a ripple of majority gates. Stopped after placement. The recode was
  taken back.
- Clock tree trial T1 on R15's placement with the flop Vt step of 8c851ac:
  6,343 LVT flops went to RVT at 60 ps of margin, setup repair ended at
  -1.5 ps (R15: -1.7 ps) and hold repair added 1,375 buffers (R15:
  1,918).
- R21 (``make signoff`` from a clean checkout of e26b231: the recode taken
  back, ABC's delay target set to the 746 ps logic budget). Its
  synthesized netlist equals R19's bit for bit: ORFS's ABC speed script
  has no delay target in it, so the ``-D`` option changes nothing, and
  the setting was taken back. Stopped in placement.

The lms correlator products were the worst path from R18 on (75 failing
endpoints in R19, every other unit within -10.2 ps with RVT flops). They
mapped to 932 ps of logic in R18 (30 cells) against 813 ps (27 cells) at
the same endpoint in R15. The only change in lms was the removal of the
resets of its correlator pipeline and configuration copies, which left ABC
a different network to map. lms keeps every reset of release 1.0 from
1e8e5bd on, which costs 38.8 um2 at synthesis.

R22
---

Run R22 is ``make signoff`` from a clean checkout of 1e8e5bd placed beside
the locked copy of the limits, on 8 threads, 1 h 54 min. Before its own
scripts ran, the checkout was brought to 32a9253, which changes only the
floorplan check: with the frozen core, 1.1 fills the floorplan to 48.7%,
and the check had held utilization to 53% within 0.5%, so CI failed it.
The check now holds the core to the frozen one and utilization to at most
the 53% of RTL freeze.

The stages went as follows (slow corner, the stage's own parasitics).

==================  ===========  ===========
Stage               R15 (1.0)    R22 (1.1)
==================  ===========  ===========
placement WNS       0.0 ps       +0.1 ps
placed cells        78,138       69,572
placed cell area    10,390.5     9,200.2
clock tree WNS      -1.7 ps      -3.7 ps
hold buffers (CTS)  1,918        1,862
global route WNS    -30.4 ps     -27.7 ps
routed WNS          +2.6 ps      +0.9 ps
routed hold         -1.2 ps      +4.2 ps
ECO                 23 cells     no repair needed
==================  ===========  ===========

The clock tree stage took 10,258 SLVT cells back to LVT and 5,880 LVT
flops to RVT. Sign-off in the run passed every check, the lock check
included (3 of 3 items), except the record::

    fail cell_area_um2: 9661, recorded as 10814 (within 216)
    fail power_mw: 64.99, recorded as 67.648 (within 1.35)
    fail synth_cells: 69826, recorded as 79528 (within 1.59e+03)
    fail wire_length_um: 4.0754e+05, recorded as 4.5264e+05 (within 9.05e+03)

``signoff run --record`` on the same final database gave ``SIGNOFF PASS
alvinella_lnc: 28 passed`` and wrote ``runs/signoff.csv``. ``signoff run
--release`` on the same database, with the new record and the pending rows
of release 1.1, gave ``SIGNOFF PASS alvinella_lnc: 29 passed``. The own scripts
passed except the clock report::

    capture insertion max                       159.7 ps   limit  150.0 ps   FAIL
    capture insertion max                       158.9 ps   limit  150.0 ps   FAIL
    clock report FAIL, 2 of 16 limits missed

The capture column was at 84.5 ps in R15. The FIFO entries now hang on 16
clock gates per lane, and the tree builder balances the column with them.
Every other clock limit meets (fclk skew 21.2 and 23.8 ps, spread 13.1 and
11.1 ps at SS), and the capture table stays positive on all 42 bits
(worst 236.1 ps setup and 37.9 ps hold at SS). The fix is to drive the
column from the first branch of its lane tree, as section 10.4 of the
specification states; it was not run.

Power at TT with the workload activity was 64.99 mW, of which 44.97 mW in
the macros, so 20.0 mW outside them (22.6 mW in R15): flops 8.59 mW
(10.11), clock tree buffers 6.05 mW (6.41), other logic 5.38 mW (6.16).
The 5,886 RVT flops drew 1.48 uW each and the 1,603 LVT flops 1.53 uW.
Standard-cell area was 9,661 um2 (10,814). Both miss the release's targets
and stand in ``signoff/pending``.

Not run in R22: a second ``make signoff`` with the renewed record, the
clock tree fix for the capture column, and a DRC deck on the die's other
294 windows.
