.. ===========================================================================
.. integration.rst
.. alvinella_lnc notes for chip integration
.. ===========================================================================

===============================
alvinella_lnc integration notes
===============================

1 Block
=======

alvinella_lnc is one receive channel of the coherent FMCW lidar SoC. It takes
the two ADC lanes of a balanced photodiode pair on its west edge, cancels the
residual LO intensity noise between them with an LMS-steered gain and
fractional delay, mixes the residual down from a programmable IF and sends
one complex sample per core cycle to the carrier-recovery block on its east
edge. Firmware reaches it through an AXI4-Lite port on the north edge.

The block is a flat ASAP7 hard macro of 223.884 x 150.93 um with six SRAM
macros and 66,581 placed cells before the clock trees in release 1.1
(alvinella_lnc specification, section 8.5). Its behaviour is defined in the alvinella_lnc
specification, and its ports and registers in the alvinella_lnc interface.

Figures measured on a routed database come from one run and are collected in
section 9. They are from run R29, whose final database of release 1.3 signs
off. Those of release 1.4 come from its release run R32, whose final
database signs off and repeats that of trial run R30c byte for byte, and
those of release 1.5 from its release run R36, whose final database signs
off and repeats that of run R35c byte for byte.

1.1 Release 1.2
---------------

Release 1.2 is release 1.1 with two STICKY bits and a revision field added
by a functional ECO on 1.1's final database (alvinella_lnc specification,
section 16). What changes and what stays for chip integration is given in
the following table.

=====================================  ==============================================
Item                                   Release 1.2 against 1.1
=====================================  ==============================================
STICKY (0x024)                         new bits [5] gain railed and [6] delay railed,
                                       W1C like bits [4:0], cleared by the core reset
PARAMS (0x004)                         [23:16] reads 1 (0 in release 1.1), so firmware
                                       tells the releases apart
every other register                   unchanged
ports, pins, pin order, layers         unchanged (frozen check)
outline, macros and their places       unchanged (frozen check)
clocks, resets, modes, port budgets    unchanged; the constraints are the same files
clock tree                             unchanged but for two added clk_core sinks
scan chains                            one clk_core chain two flops longer
GDS, LEF, netlists, SPEF, Liberty      new files, written from 1.2's final database
=====================================  ==============================================

A firmware that reads STICKY with a mask of [4:0] sees no change. Bits
[6:5] read 0 in release 1.1, so a firmware written for 1.2 can read them on
either release once it has checked PARAMS.

1.2 Release 1.3
---------------

Release 1.3 is release 1.2 with groups of spare cells added in the base
layers, so that a later functional change can be made in metal alone
(alvinella_lnc specification, section 17). Each group holds 14 cells, and
every standard cell lies within 20 um of one. The function and every register
are those of release 1.2, and PARAMS still reads revision 1. What changes and
what stays for chip integration is given in the following table.

=====================================  ==============================================
Item                                   Release 1.3 against 1.2
=====================================  ==============================================
gate netlist                           1,190 added spare cells in 85 groups,
                                       named ``spare_g<nn>_*``, gate outputs
                                       unconnected, inputs on a TIELO per group
cell thresholds                        2 cells of release 1.2 (u_nco) swapped in
                                       place to SLVT for setup margin (bound 150)
scan chains                            each chain longer by two flops for every group
                                       on it, same ports and polarity
GDS, netlists, SPEF                    new files, written from 1.3's final database
                                       (``build/eco/spares/final``)
Liberty                                written again with the spares' leakage, and
                                       port timing taken afresh from 1.3's
                                       database against unchanged budgets
power                                  higher by the spares' leakage and the clock
                                       pins of two spare flops a group, given with
                                       1.3's run figures
ports, pins, pin order, layers         unchanged (frozen check)
outline, macros and their places       unchanged (frozen check)
clocks, resets, modes, port budgets    unchanged, with the same constraint files
LEF abstract                           unchanged: same pins, and every used layer
                                       blocked over the whole area
clock tree                             unchanged but for the spare flops as added
                                       sinks
=====================================  ==============================================

A chip-level scan test must expect the new chain lengths, which the pin map
and the scan ports do not show. They are given in the following table, from
the scan shift script on the final netlist of release 1.3 (run R29).

=====  ========  ===========  ===========
Chain  Clock     Release 1.2  Release 1.3
=====  ========  ===========  ===========
0      clk_core  513          533
1      clk_core  513          533
2      clk_core  513          523
3      clk_core  513          523
4      clk_core  513          531
5      clk_core  514          524
6      clk_core  513          521
7      clk_core  515          533
8      clk_core  513          525
9      clk_core  513          523
10     clk_core  513          519
11     clk_core  514          530
12     clk_cfg   202          202
13     clk_cfg   203          207
14     fclk_a    383          387
15     fclk_b    383          387
=====  ========  ===========  ===========

Chip LVS and power analysis take the netlist with physical cells
of release 1.3, since the spare cells are real instances with supply
connections.

1.3 Release 1.4
---------------

Release 1.4 is release 1.3 with CONTROL [4], hold on rail, and PARAMS
revision 2, made in the metal layers alone on 1.3's spare cells
(alvinella_lnc specification, section 18). While the bit is set, a rail flag
of STICKY [6:5] holds GAIN and DELAY where the railing update left them
until firmware clears the flag or the bit. No cell is added, removed, moved
or resized, so the base masks of release 1.3 serve release 1.4. What
changes and what stays for chip integration is given in the following
table.

=====================================  ==============================================
Item                                   Release 1.4 against 1.3
=====================================  ==============================================
CONTROL (0x008)                        new bit [4] hold on rail, reset by the clk_cfg
                                       reset and kept through a core reset
PARAMS (0x004)                         [23:16] reads 2 (1 in releases 1.2 and 1.3)
STATUS (0x020)                         [3] adapting is low while the hold acts
every other register                   unchanged
metal and via masks                    M2 to M5 and V1 to V4 change with the wiring
                                       of the 29 nets whose pins change
M1 mask                                V1 landing shapes on the pins that the
                                       edits join, and the M1 shapes of pruned
                                       branches removed
gate netlist                           42 pin connections change on 12 spare cells
                                       and 4 cells of release 1.3, with 11 new nets;
                                       no instance is added, removed or renamed
GDS, netlists, SPEF                    new files, written from 1.4's final database
                                       (``build/eco/hold_on_rail/final``)
Liberty                                written again, with port timing taken afresh
                                       from 1.4's database against unchanged budgets
base masks                             unchanged, fill and decap included (frozen
                                       check)
M6, M7, V5, V6 and above               unchanged (frozen check)
ports, pins, pin order                 unchanged (frozen check)
outline, macros and their places       unchanged (frozen check)
clocks, resets, modes, port budgets    unchanged, with the same constraint files
LEF abstract                           unchanged: same pins, and the same layers
                                       blocked over the whole area
clock tree                             unchanged, with the sinks of release 1.3
scan chains                            order, lengths and polarity of release 1.3
                                       (table above)
power                                  reported beside release 1.3 (section 9)
=====================================  ==============================================

A firmware that leaves CONTROL [4] clear sees the function of release 1.3
in every cycle. The register that holds the bit is the spare flop
``spare_g05_sdfh_0``, which keeps its place in its clk_cfg chain, so scan
shift is that of release 1.3. Its D now comes from logic in place of a tie,
so chip-level scan patterns that capture must be generated from the netlist
of release 1.4.

The masks that differ between the GDS files of releases 1.3 and 1.4 are
listed by ``scripts/mask_diff.py``, which compares two GDS files layer by
layer (shape counts, XOR area and its extent) and judges nothing. On 1.4's
final database of release run R32 it lists M1, M2, M3, M4 and M5 and V1, V2,
V3 and V4, and no other of the 40 layers of the GDS. Any layer outside these
would mean a base mask or a held layer changed, which the frozen check of
release 1.4 does not allow.

1.4 Release 1.5
---------------

Release 1.5 is release 1.4 with the restart mask, made in the metal layers
alone on 1.3's spare cells (alvinella_lnc specification, section 19). A
restart of the read sides no longer sets a false FIFO overflow, and every
restart clears both overflow flags, so STICKY [3] and [4] report each real
overflow, after a reset of the other lane alone too. The register map,
ports and constraints of the block's boundary are those of release 1.4, and
PARAMS still reads revision 2. Release 1.5 signs off in release run R36,
and its views are handed over from its final database. What the change
alters and keeps for chip integration is given in the following table.

=====================================  ==============================================
Item                                   Release 1.5 against 1.4
=====================================  ==============================================
STICKY (0x024)                         [3] and [4] set by real FIFO overflows and
                                       underflows alone (a real overflow within
                                       about two fclk cycles of another restart is
                                       not reported)
PARAMS (0x004)                         [23:16] reads 2, as in release 1.4
every other register                   unchanged
metal and via masks                    M1 to M5 and V1 to V4 (mask difference
                                       report, run R36): the wiring of the 29
                                       nets whose pins change, M1 where V1 lands
                                       on their pins; six tie nets and three
                                       scan-out nets keep their wiring but for
                                       the branches taken off or added
gate netlist                           pin connections change on spare cells of the
                                       lane fences and two clk_core groups and on two
                                       cells of each lane; no instance is added,
                                       removed or renamed
GDS, netlists, SPEF                    new files, written from 1.5's final database
                                       (``build/eco/restart_mask/final``)
internal constraints                   the restart crossing from clk_core into each
                                       forwarded clock is bounded at 700 ps
                                       (``constraints/func_restart_mask.sdc`` and
                                       ``shift_restart_mask.sdc``, read after
                                       ``func.sdc`` and ``shift.sdc``)
base masks, M6, M7, V5, V6 and above   unchanged (frozen check)
ports, pins, pin order, outline        unchanged (frozen check)
clocks, resets, modes, port budgets    unchanged
clock tree                             unchanged, with the sinks of release 1.3
scan chains                            order, lengths and polarity of release 1.3
=====================================  ==============================================

The spare flops that the change uses keep their places in their chains, so
scan shift is that of release 1.3. Their D pins now come from logic, so
chip-level scan patterns that capture must be generated from the netlist of
release 1.5.

2 Pins and layers
=================

2.1 Pins by edge
----------------

The pin groups are summarized in the following table. The order within each
group is given in the alvinella_lnc specification, section 9.6.

======  =====  ====  ==================================================  ===========
Edge    Layer  Pins  Ports                                               Clock
======  =====  ====  ==================================================  ===========
west    M4     23    lane A (fclk_a, adc_a_data, adc_a_frame,            fclk_a
                     rst_fclk_a_n), upper group
west    M4     23    lane B (fclk_b, adc_b_data, adc_b_frame,            fclk_b
                     rst_fclk_b_n), below lane A, above the
                     coefficient row
east    M4     39    from the middle southward clk_core, clk_cfg,        own clock,
                     rst_core_n, rst_cfg_n, then east_lms_freeze,        clk_core
                     east_frame_strobe, east_iq_valid, east_iq
north   M5     106   s_axi ports, centred                                clk_cfg
south   M5     33    scan_en, scan_in, scan_out, east of the             chain clock
                     coefficient row
======  =====  ====  ==================================================  ===========

2.2 Pin map
-----------

The pin map below is generated from the final database by
``scripts/pin_map.tcl`` with the command ``make pin-map``, which also
refreshes this copy. It is not edited by hand. The script stops with an
error when a port has no pin or a pin does not lie on the die edge. The copy
included here was generated from the final database of run R12; the final
databases of runs R13, R14, R22 and R25 give the same map.

.. include:: pin_map.rst

2.3 Layers
----------

The block uses M1 to M7 for signals, clocks and supplies. Signal pins are on
M4 (west and east edges) and M5 (north and south edges), and the supply
pins are on M7. Nothing of the block lies on M8 or M9, so the chip can route
and lay its grid over the block on those layers. The abstract LEF blocks
every layer that the block uses over its whole area.

3 Clocks
========

The block takes four clocks. What the chip must provide for each is listed
in the following table.

==========  ==========  ======================================================
Clock       Frequency   Provided by the chip
==========  ==========  ======================================================
clk_core    1.125 GHz   from the chip PLL
clk_cfg     562.5 MHz   from the same PLL as clk_core, divided by two, with
                        its rising edges aligned with every second clk_core
                        rising edge at the block's pins
fclk_a      1.125 GHz   forwarded by ADC A and routed with lane A's data,
                        frequency-locked to clk_core, any phase
fclk_b      1.125 GHz   forwarded by ADC B and routed with lane B's data,
                        as fclk_a
==========  ==========  ======================================================

The paths between clk_cfg and clk_core are timed at one core period, so the
two clocks must stay synchronous at the block's pins. Any offset between
their rising edges at the pins comes out of that period. Inside the block
clk_cfg is balanced to the mean arrival of clk_core within 40 ps.

The forwarded clocks are treated as asynchronous to the core and to each
other, and each lane crosses into clk_core through its own FIFO. Each
forwarded clock must reach its pin with its lane's 21 data wires, because
the lane is captured against the window of section 5.2 at the pins.

In scan shift every clock runs at 100 MHz, forwarded clocks included.

4 Resets
========

Each clock has its own active-low reset, synchronous to that clock at the
pin. A reset must be released only once its own clock is stable. The
specification defines what each reset does alone, so the four resets need no
fixed order between them. A reset must be held for at least the length
below, in cycles of its own clock (alvinella_lnc specification, section
3.2).

=============  ===================  ==========================================
Reset          Minimum length       Limited by
=============  ===================  ==========================================
rst_core_n     16 clk_core cycles   lane write sides and their idle flags
rst_cfg_n      8 clk_cfg cycles     register file, AXI bridge
rst_fclk_a_n   16 fclk_a cycles     level synchronizer and idle flag seen in
                                    clk_core
rst_fclk_b_n   16 fclk_b cycles     as rst_fclk_a_n
=============  ===================  ==========================================

The chip must take the following effects into account:

- While rst_core_n is asserted, and until the leaves of the core reset chain
  are released, core-side registers answer SLVERR and change nothing
  (alvinella_lnc interface, section 3). A core reset also empties both lane
  FIFOs, and both lanes relock after it. The SRAM contents survive.
- An AXI transfer in flight at rst_cfg_n is dropped without a response, so
  the AXI master must be reset with it.
- While a lane reset is asserted, and until that lane's write side is idle,
  the read sides of both lanes are held in reset. Both lanes relock and
  realign after its release.
- A forwarded clock may be stopped while its lane reset is held.

5 Port timing
=============

5.1 Budgets
-----------

The functional constraints give each interface the budget below outside the
block, each way, and the point from which it is counted. Every input is
driven by a BUFx4 in the constraints.

============  ==============================  =========================  =====
Interface     Budget outside the block        Counted from               Load
============  ==============================  =========================  =====
west lanes    data valid 190 ps before to     the fclk edge at the pin   -
              190 ps after each rising edge
east port     578 ps (65% of 888.9 ps),       the clk_core edge at the   10 fF
              minimum 0                       pin
AXI4-Lite     800 ps (45% of 1777.8 ps),      the mean clk_cfg arrival   5 fF
              minimum 0                       inside the block
resets        50% of the own clock period     the mean arrival of the    -
                                              own clock
scan ports    50% of the chain clock period   the mean arrival of the    5 fF
                                              chain clock
============  ==============================  =========================  =====

5.2 West lanes
--------------

Each lane's data and frame marker must be valid at the block's pins from
190 ps before to 190 ps after each rising edge of its forwarded clock. The
chip routes from the ADCs must keep this window at the pins, so the 21 data
wires and the clock wire of a lane must be matched. Inside the block the
forwarded-clock insertion to the capture flops is limited to 150 ps at the
slow corner (116.0 and 117.7 ps in run R25), and the spread of the
data-minus-clock delay over the 21 bits of a lane to 40 ps. The margin of
every bit against the window at SS and FF, with
each lane's clock insertion, skew and spread, is given in the alvinella_lnc
capture margins, which ``make capture-table`` generates from the sign-off
output and the clock report.

5.3 East port
-------------

The block keeps 311 ps of each core cycle for itself, clock insertion
included. Its east_port bank is clocked from the first level of the clk_core
tree. The chip's route to the neighbour, about 1 mm, and the neighbour's own
input path must fit in the 578 ps. The minimum input delay is zero, so
east_frame_strobe and east_lms_freeze may change right at the clock edge at
the pin, and the block's hold repair adds the delay that this needs.

5.4 AXI port
------------

The AXI budget is counted against the mean arrival of clk_cfg inside the
block, so the chip must add the block's mean clk_cfg insertion (section 9)
when it times its AXI master.

6 Power
=======

6.1 Supply pins
---------------

The supply pins (VDD and VSS) are vertical M7 straps across the core. Their
count, width, pitch and position are given at the end of the pin map
(section 2.2). With the frozen core there are 21 straps of each rail, 0.544
um wide at a pitch of 10.8 um.

6.2 IR drop
-----------

The block's IR analysis feeds each rail where the chip's M8 straps cross the
block's M7 straps of the same net. The M8 straps are taken at a pitch of
24 um per rail, with VDD and VSS 12 um apart, and every crossing is taken as
connected, which gives 126 feed points per rail. The chip grid must provide
at least that density over the block.

The SRAM power taken for the analysis is 5 mW for each of the four 256x128
macros and 3 mW for each of the two 256x64 macros, 26 mW in all. These are
assumed values, not results of a model. The logic's currents come from the
power analysis below.

The block's limit is 3% static drop on each rail at 0.63 V (18.9 mV),
counted from its M7 pins. This is the block's share of the chip's IR
budget, so the drop in the chip's M8 and M9 grid down to those pins must fit
in the chip's own share. The measured drop of each rail is given in
section 9.

6.3 Power
---------

The power figure of section 9 is sign-off's analysis at the typical corner
in mode func, on the extracted parasitics, with the switching activity of
the testbench's sustained workload run (``+test=workload``). In that run
both lanes stream at two samples per cycle, one complex sample leaves per
cycle, and 6,000 outputs are compared bit-exact with the reference model.
The activity is taken over its steady window.

7 Neighbours
============

7.1 ADC lanes
-------------

Each ADC lane is center-aligned SDR at 1.125 GHz. A word carries two 10-bit
two's-complement samples and a frame marker, as given below.

=============  ====================================================
Bits           Contents
=============  ====================================================
data [9:0]     earlier sample of the word (even)
data [19:10]   later sample of the word (odd)
frame          marker, pattern 1111 0000 over each 8-word frame
=============  ====================================================

A frame starts at the word where the marker rises. The block locks to the
marker of each lane and aligns the two lanes. The ADCs may be skewed against
each other by up to 2 words either way at any phase. The skew is measured on
the words leaving the crossing, where a lane's phase can add one cycle
(alvinella_lnc specification, section 8.3), so a skew of 3 words can measure
4 at some phases, and a measured skew of 4 is reported as an error. For link
tests the block checks a ramp (each sample one more than the last, modulo
1024) or a fixed word on each lane, with a counter for each bit.

7.2 East neighbour
------------------

east_iq carries one complex sample per core cycle, I in bits [31:16] and Q in
bits [15:0], both 16-bit two's complement. east_iq_valid is high for every
sample that belongs to aligned lanes. east_frame_strobe can reset the NCO
phase, start a snapshot and swap the coefficient sets, each when enabled by a
register. east_lms_freeze holds the LMS gain and delay. Both inputs are
registered once at the pins.

8 Hand-off views
================

The views that the block hands to chip integration are listed below. Those
of release 1.5 are written into ``build/eco/restart_mask/final`` by
``make rm-final`` and its own steps (``make rm-own``), those of release
1.4 into ``build/eco/hold_on_rail/final`` by ``make hor-final``, and those
of release 1.3 into
``build/eco/spares/final``, with its pin map in ``build/pin_map_spares``.
Release 1.2's stay in ``build/eco/rail_flags/final`` and release 1.1's in
``build/flow/final``.

=============  ================================================================
View           Contents
=============  ================================================================
GDS            layout of the block
LEF            abstract with the pins of section 2 and every used layer
               blocked
Liberty        timing model of the ports at SS, TT and FF, one file a corner
netlist        Verilog netlist with scan inserted, without the physical
               cells (``alvinella_lnc.v``)
netlist with   the same netlist with every tap, filler and decap cell and
physical       the supply connections of every cell
cells          (``alvinella_lnc_physical.v``), for the chip's LVS and power
               analysis
SPEF           extracted parasitics at SS, TT and FF, as sign-off extracted
               them
SDC            constraints for the func and shift modes
pin map        the table of section 2.2
=============  ================================================================

``make signoff`` rebuilds every view of both releases from a clean
checkout. It takes release 1.1 through every stage to the GDS, applies the
ECO of release 1.2 to 1.1's final database, runs the ``signoff`` command on
both and then the project's own scripts on each, the last of which builds
the views. It takes hours. On an existing final database and sign-off
output, ``make views`` rebuilds 1.1's LEF, Liberty, SPEF, SDC and pin map
alone; release 1.2's views are rebuilt with the ``RELEASE_`` variables that
``make signoff`` sets for it (``ECO_RELEASE`` in the Makefile). The SPEF files
are copies of sign-off's extraction, so sign-off must have run first.
``make pin-map`` and ``make capture-table`` refresh the generated tables in
these documents.

9 Run figures
=============

The figures that come from a routed database are listed below, all from the
whole sign-off run of release 1.3 in run R29. Release 1.2 (runs R27 and
R29) gave 0.96% and 0.81% of drop, 63.2 mW and a mean clk_cfg insertion of
190.6 and 116.5 ps.

=================================  ====================  =====
Figure                             Value                 Run
=================================  ====================  =====
Static IR drop, VDD                0.97% (6.76 mV)       R29
Static IR drop, VSS                0.81% (5.68 mV)       R29
Power at TT, workload activity     63.6 mW               R29
of which the six SRAM macros       45.0 mW               R29
Mean clk_cfg insertion, SS / FF    190.7 / 116.6 ps      R29
=================================  ====================  =====

The figures of releases 1.4 and 1.5 are given in the following table
beside those of release 1.3.

=================================  ==================  ==================  ==================
Figure                             Release 1.3 (R29)   Release 1.4 (R32)   Release 1.5 (R36)
=================================  ==================  ==================  ==================
Static IR drop, VDD / VSS          0.97 / 0.81%        0.97 / 0.81%        0.97 / 0.81%
Power at TT, workload activity     63.55 mW            63.55 mW            63.55 mW
Power outside the macros           18.58 mW            18.58 mW            18.58 mW
Standard-cell area                 9,327.2 um2         9,327.2 um2, no     9,327.2 um2, no
                                                       cell changes        cell changes
Mean clk_cfg insertion, SS / FF    190.7 / 116.6 ps    190.7 / 116.6 ps
Masks that differ from the         -                   M1 to M5, V1 to V4  M1 to M5, V1 to V4
release before
=================================  ==================  ==================  ==================

10 Estimates
============

The SRAM macros have a typical-only Liberty model, used with a 10% derate at
every corner. Every figure that rests on it is an estimate. These are the
setup and hold figures of paths that start or end at a macro at SS and FF
(the read path from a coefficient macro to its register in particular), and
the macros' 45.0 mW share of the power figure, which also enters the total.
The SRAM power taken for the IR analysis (section 6.2) is an assumption, so
the measured drop rests on it as well. The capture margins of the west
lanes do not involve the macros.
