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

The block is a flat ASAP7 hard macro with about 50,000 placed cells and six
SRAM macros. It is routed on M1 to M7 and leaves M8 and M9 to the chip. Its
behaviour is defined in the alvinella_lnc specification, and its ports and
registers in the alvinella_lnc interface.

2 Ports by edge
===============

The ports are grouped by edge in the following table. The full list, with
directions and widths, is in the alvinella_lnc interface, section 1.

======  =====  ===================================================  ===========
Edge    Layer  Ports                                                Clock
======  =====  ===================================================  ===========
west    M4     lane A (fclk_a, adc_a_data, adc_a_frame,             fclk_a
               rst_fclk_a_n) in the upper half
west    M4     lane B (fclk_b, adc_b_data, adc_b_frame,             fclk_b
               rst_fclk_b_n) in the lower half
east    M4     clk_core, clk_cfg, rst_core_n, rst_cfg_n at the      own clock
               middle
east    M4     east_iq, east_iq_valid, east_frame_strobe,           clk_core
               east_lms_freeze below the clocks
north   M5     s_axi ports, centred                                 clk_cfg
south   M5     scan_en, scan_in, scan_out, east of the              chain clock
               coefficient macros
======  =====  ===================================================  ===========

The order of the pins within each group is given in the alvinella_lnc
specification, section 9.6.

3 Clocks
========

The block takes four clocks. They are listed in the following table.

==========  ==========  ===================================================
Clock       Frequency   Source and relation
==========  ==========  ===================================================
clk_core    1.125 GHz   chip PLL
clk_cfg     562.5 MHz   same PLL, rising edges aligned with every second
                        clk_core edge
fclk_a      1.125 GHz   forwarded by ADC A with its data, frequency-locked
                        to clk_core, any phase
fclk_b      1.125 GHz   forwarded by ADC B, as fclk_a
==========  ==========  ===================================================

clk_cfg and clk_core must stay synchronous at the block's pins, because the
paths between them are timed at one core period. Inside the block clk_cfg is
balanced to the mean arrival of clk_core within 40 ps. The forwarded clocks
are treated as asynchronous to the core and to each other, and each lane
crosses into clk_core through its own FIFO. A forwarded clock may be stopped
while its ADC is configured, provided its lane reset is held.

In scan shift every clock runs at 100 MHz, forwarded clocks included.

4 Resets
========

Each clock has its own active-low reset, synchronous to that clock at the
pin, with 50% of the clock period as input delay. The resets may be
asserted and released in any order, and each may be asserted alone. A reset
must be held for at least the length below, counted in cycles of its own
running clock, before it is released.

=============  ===================  ========================================
Reset          Minimum length       Note
=============  ===================  ========================================
rst_core_n     16 clk_core cycles   also empties both lane FIFOs
rst_cfg_n      8 clk_cfg cycles     drops an AXI transfer in flight without
                                    a response
rst_fclk_a_n   16 fclk_a cycles     may be held while fclk_a is stopped
rst_fclk_b_n   16 fclk_b cycles     may be held while fclk_b is stopped
=============  ===================  ========================================

A typical order at power-up is clk_core and clk_cfg stable, then rst_core_n
and rst_cfg_n released, then each lane reset released once its ADC is
configured and its forwarded clock is stable. While clk_core is in reset,
firmware accesses to core-side registers answer SLVERR. The AXI master must
be held or reset together with rst_cfg_n, since a transfer in flight at that
reset gets no response. The effect of each reset alone is given in the
alvinella_lnc specification, section 3.2.

5 Physical
==========

5.1 Outline
-----------

The outline is a 3:2 rectangle, fixed at RTL freeze. The die is 223.884 x
150.93 um (33,791 um2), with the core 2.16 um inside it on every side
(219.564 x 146.61 um).

5.2 Layers
----------

The block uses M1 to M7 for signals, clocks and supplies. Nothing of the
block lies on M8 or M9, so the chip can route and lay its grid over the block
on those layers.

5.3 Power
---------

The supply pins (VDD and VSS) are vertical M7 straps, 0.544 um wide, at a
pitch of 10.8 um per rail. The block's IR analysis assumes that the chip's M8
straps cross them at a pitch of 24 um per rail, and that every crossing is
connected. The chip grid must provide at least that density over the block.

The block's limit is 3% static drop on each rail, counted from its M7 pins.
This is the block's share of the chip budget, so the drop in the chip's M8
and M9 grid down to those pins must fit in the chip's own share. The SRAM
power taken for the analysis is 5 mW for each of the four 256x128 macros and
3 mW for each of the two 256x64 macros, 26 mW in all.

6 Port timing
=============

6.1 East port
-------------

The east port has 65% of the core period (578 ps) outside the block each
way, counted from the clk_core pin. The block keeps 311 ps of each core cycle
for itself, clock insertion included. Its east_port bank is clocked from the
first level of the clk_core tree, with a target insertion of 150 ps and a
limit of 166 ps. The chip's route to the neighbour, about 1 mm, and the
neighbour's own input path must fit in the 578 ps.

The minimum input delay is taken as zero, so east_frame_strobe and
east_lms_freeze may change right at the clock edge at the pin. Hold repair in
the block adds the delay that this needs. Outputs are checked with 10 fF of load, the
first repeater of the route.

6.2 West lanes
--------------

Each lane's data and frame marker must be valid at the block's pins from
190 ps before to 190 ps after each rising edge of its forwarded clock. The
chip routes from the ADCs must keep this window at the pins, so the 21 data
wires and the clock wire of a lane must be matched. Inside the block the
forwarded-clock insertion to the capture flops is at most 150 ps, and the
data-minus-clock delay of the 21 bits of a lane spreads by at most 40 ps.
Each lane's capture margin against the window is reported bit by bit at both
corners.

6.3 AXI port
------------

The AXI4-Lite port has 45% of the clk_cfg period (800 ps) outside the block
each way, counted against the mean arrival of clk_cfg inside the block. The
chip must therefore take the block's mean clk_cfg insertion into account when
it times its AXI master. Resets and scan ports have 50% of their clock period.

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
each other by up to 3 words either way, and a skew of 4 words is reported as
an error. For link tests the block checks a ramp (each sample one more than
the last, modulo 1024) or a fixed word on each lane, with a counter for each
bit.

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

The views that the block hands to chip integration are listed below. None of
them has been produced yet.

=========  ============================================================
View       Contents
=========  ============================================================
GDS        layout of the block
LEF        abstract with pins on M4, M5 and M7 and obstructions up to M7
Liberty    timing model of the ports at the slow and fast corners
netlist    Verilog netlist with scan inserted
SPEF       extracted parasitics of the routed block
SDC        constraints for the func mode and for the shift mode
=========  ============================================================

9 Estimates
===========

The SRAM macros have a typical-only Liberty model, used with a 10% derate at
every corner. Every figure that rests on it, the read path from a macro to
its coefficient register in particular, is an estimate. The SRAM power
figures are values taken for IR analysis, not results of a model. Until the
flow has run in full on the design, the outline, insertion and margin figures
in these notes are the targets of the specification, not measured values.
