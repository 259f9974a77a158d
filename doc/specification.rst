.. ===========================================================================
.. specification.rst
.. alvinella_lnc functional and physical specification
.. ===========================================================================

==============================
alvinella_lnc specification
==============================

1 Design
========

alvinella_lnc is one receive channel of a coherent FMCW lidar SoC. Two ADC
macros west of the block digitize the balanced photodiode pair of the channel
(photodiode A and photodiode B) and forward each lane with its own clock. The
block captures both lanes, corrects the gain and delay of channel B, subtracts
it from channel A and adapts the correction with an LMS loop, so that residual
LO intensity noise cancels. The residual is mixed down from a programmable IF,
filtered by a halfband image-rejection filter and decimated by two. One
complex sample per core cycle leaves on the east edge.

The block is implemented flat in ASAP7 at 1.125 GHz, with six SRAM macros and
about 78,500 placed cells. The requirements planned about 50,000 placed
cells. That size is corrected in section 8.1 from the unit counts of the
first synthesis, and like every cell count here it is an estimate. The
sign-off level is named ``alvinella_lnc``.

The main figures are given in the following table.

================================  ==========================================
Item                              Value
================================  ==========================================
Core clock                        1.125 GHz (888.9 ps)
Input rate                        2 samples per photodiode per core cycle
Output rate                       1 complex sample per core cycle
ADC sample                        10-bit two's complement
Output sample                     16-bit I and 16-bit Q
Fractional-delay filter           N_TAPS taps, 256 phases, N_TAPS = 6
Integer delay                     0 to 16 samples
Steerable delay of B against A    -8 to +8.996 samples
Adaptation loop latency           12 core cycles (limit 13)
Placed cells                      about 78,500 at N_TAPS = 6, an estimate
Halfband filter                   23 taps, decimation by 2
Register port                     AXI4-Lite, 12-bit address, 32-bit data
================================  ==========================================

2 Parameters and number formats
===============================

The parameter ``N_TAPS`` sets the number of taps of the fractional-delay
filter. It is 6, the value of the accepted range 6 to 10 that comes nearest
to the planned size at the first synthesis (run R01). The coefficient width
is ``CW = min(16, floor(128 / N_TAPS))`` and a coefficient has
``CF = CW - 2`` fraction bits. At ``N_TAPS = 6`` a coefficient
is 16 bits with 14 fraction bits.

All arithmetic is two's complement. ``x >>> n`` is an arithmetic shift right
(floor division by 2^n). ``sat_n(x)`` limits x to the range of an n-bit
signed number. Rounding, where stated, adds 2^(n-1) before the shift.

The internal sample formats are listed below. One LSB of the ADC is 16 units
of the datapath.

==========  =====  ========================================================
Signal      Bits   Meaning
==========  =====  ========================================================
A, B        10     ADC samples
A16         16     A x 16
Bg          16     sat_16((B x g) >>> 10), gain-corrected B
g           16     unsigned gain, 14 fraction bits (1.0 = 16384)
B'          16     delayed Bg, output of the fractional-delay filter
A'          16     A16 delayed by a_match
r, s        17     r = A' - B', s = A' + B'
rp, sp      18     pair sums r_e + r_o and s_e + s_o
lpr, lps    24     low-pass states
lds         25     lps difference
d_acc       24     delay accumulator, 5 integer, 8 phase, 11 fraction bits
g_acc       24     gain accumulator, g = g_acc[23:8]
==========  =====  ========================================================

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The four clocks are listed below.

==========  ===========  =============================================
Clock       Frequency    Relation
==========  ===========  =============================================
clk_core    1.125 GHz    chip PLL
clk_cfg     562.5 MHz    same PLL, rising edges aligned with every
                         second clk_core edge; paths to and from
                         clk_core are timed
fclk_a      1.125 GHz    forwarded by ADC A, frequency-locked to
                         clk_core, unknown phase, asynchronous
fclk_b      1.125 GHz    forwarded by ADC B, as fclk_a
==========  ===========  =============================================

3.2 Resets
----------

Each domain has an active-low reset that is synchronous to its clock at the
port and released once that clock is stable. Each reset input is registered
once (the first stage) and then passes a registered chain whose last stage is
one register in each unit (the leaf). Reset therefore takes effect a fixed
number of cycles after the port. Every clock gate's enable includes the reset
of its domain, so gated banks with a reset are reset too, and the lane FIFO
entry gates are closed by it (section 10.5). Every flip-flop has a
synchronous reset or none, and a datapath register that is flushed before
it is used has none (see the end of this section).

The reset chains and minimum lengths are given in the following table.

=============  ===========  =================  ===========================
Reset          Stages       Minimum length     Limited by
=============  ===========  =================  ===========================
rst_core_n     5 (1 + 3     16 clk_core        lane write sides and their
               + leaf)      cycles             idle flags (section 6)
rst_cfg_n      3            8 clk_cfg cycles   register file, bridge
rst_fclk_a_n   3            16 fclk_a cycles   level synchronizer and
                                               idle flag seen in clk_core
rst_fclk_b_n   3            16 fclk_b cycles   as rst_fclk_a_n
=============  ===========  =================  ===========================

A reset of one domain alone has the effects below.

- ``rst_core_n``: the whole core datapath, lane read sides, alignment, LMS
  accumulators (to their reset values), the rail flags of release 1.2,
  pattern counters, coefficient set select, snapshot control and the core
  side of the bridge are reset. The
  fclk write sides are held in reset through a synchronizer of the core's
  reset state, so both FIFOs empty and both lanes relock after release. The
  cfg register file keeps its contents. From the first core reset stage on,
  the cfg side answers every new core-side access with SLVERR. The chain from
  the first stage to the leaves is long enough that an access accepted before
  the first stage asserted completes, and its result is returned, before any
  leaf asserts. SRAM contents survive reset.
- ``rst_cfg_n``: the register file returns to its reset values, which the
  core uses at once (FCW, LMS settings, pattern settings, control bits). Any
  AXI transfer in flight is dropped without a response. The core's copy of
  the request toggle follows the toggle while cfg is in reset, so no request
  is replayed or produced.
- ``rst_fclk_a_n`` (or ``_b_``): the lane's capture and FIFO write side are
  reset. The level of the reset port is also synchronized into clk_core. While
  it is asserted, and until the write side reports that it is idle with its
  pointers at zero, both lanes' read sides, lock and alignment are held in
  reset. Both read sides restart together, so an old alignment hold never
  survives a restart of one lane. The LMS accumulators and low-pass states hold
  while the lanes are not aligned and for 24 cycles after alignment.

The port outputs after a lane reset and at the edges of a core reset are
given in the following table (those of the east port after a core reset are
given below). P is the first clk_core edge that samples ``rst_core_n`` low
and Q the first that samples it high again. A lane reset is counted from
the first clk_core edge that samples ``rst_fclk_a_n`` or ``rst_fclk_b_n``
low.

=============================  ================================================
Output                         Value
=============================  ================================================
``east_iq_valid``              low from the 21st edge of a lane reset until the
                               lanes align again, at least 40 edges after the
                               last low sample (sections 4.2 and 8.3)
``s_axi_bresp``,               SLVERR for a core-side access accepted at P + 1
``s_axi_rresp``                to Q + 4, OKAY for one accepted at P or from
                               Q + 5 on
``s_axi_rdata``                the register file and SNAP_DATA0 and SNAP_DATA1
                               read as before a core reset
=============================  ================================================

A forwarded clock may be stopped while its reset is held. The core then holds
both read sides in reset from the synchronized reset level alone, so unknown
fclk-side values never reach the datapath.

The core reset leaves the datapath registers of most units without a clear.
A register keeps its reset where its reset value can be seen at a port or in
the loop's state. These are the valid and control bits, counters, the
accumulators, the low-pass states and the lps history, the NCO phase, the
east output bank (``east_iq`` reads zero from 8 core edges into a core reset
until the next valid output), FIFO pointers, sticky status and every register
that is read over AXI. A datapath register whose contents are replaced before
any output or state uses them has no reset. The flush that replaces them is
argued below.

Release 1.2 adds two registers, both read over AXI, so both keep a core
reset. They are reset from the leaf of the lms unit, like the accumulators,
and are given in the following table.

===================  ====  ===========  ==========  =====  ==========  ===============
Register             Unit  Read as      Reset leaf  Value  rst_core_n  rst_cfg_n alone
===================  ====  ===========  ==========  =====  ==========  ===============
``u_lms/railed[0]``  lms   STICKY [5]   lms         0      cleared     kept
``u_lms/railed[1]``  lms   STICKY [6]   lms         0      cleared     kept
===================  ====  ===========  ==========  =====  ==========  ===============

Edges are counted from the first clk_core edge at which the leaves are
asserted (edge 1). A core reset of the minimum length asserts the leaves at
edges 1 to 16, so a register with reset holds its reset value after each of
these edges and first takes new data at edge 17. The flush starts from the
following registers with reset.

- The alignment output register is cleared at edge 1 and holds zero until
  the lanes align again (section 4.2), which is long after edge 16.
- The coefficient registers of the bank and the mixer products hold zero
  after edges 1 to 16.
- The valid pipes and ``r_valid`` are low from edge 1 until alignment, and
  lp_enable is set only after 24 aligned cycles (section 4.4). The
  alignment output register takes its first pair at edge 17 at the
  earliest, and a pair reaches ``east_iq`` 19 cycles later (section 8.3),
  so ``east_iq_valid`` is low after edges 1 to 35 at least.
- The NCO phase, the low-pass states, the lps history and both accumulators
  hold their reset values after edges 1 to 16.

The last edge of a register is the last edge after which its contents can
still depend on what it held before edge 1. A reader that first samples it
at edge 17 sees flushed contents when the last edge is 15 or less. The
registers without reset, the cleared register that starts their flush,
their depth in cycles from it and their last edge are given in the
following table, for ``N_TAPS = 6``.

==========  ===========================================  ================  =====  =========
Unit        Registers                                    Cleared source    Depth  Last edge
==========  ===========================================  ================  =====  =========
gain_b      low_e, low_o, high_e, high_o                 alignment output  1      1
gain_b      bg_e, bg_o                                   alignment output  2      2
frac_delay  line (23 samples)                            alignment output  3-14   14
frac_delay  window                                       alignment output  15     15
frac_delay  partial_sum, partial_cy                      coefficients      1      1
frac_delay  product_e, product_o                         coefficients      2      2
frac_delay  high_sum, high_carry, low_carry              coefficients      3      3
frac_delay  bp_e, bp_o (B')                              coefficients      4      4
a_match     line_a, line_b (A' taps and raw samples)     alignment output  1-14   14
balance     r_e, r_o, rp, sp                             alignment output  14     14
nco         phase_top                                    phase             1      1
nco         cosine, minus_sine                           phase             2      2
mixer       delayed_e, delayed_o                         r_valid           1-3    3
mixer       high_sum, high_carry, low_carry              r_valid           4      4
mixer       product_add                                  r_valid           5      5
halfband    odd_tap, pair_sum, group, filtered           mixer products    11+3   14
halfband    even_tap, center                             mixer products    5+3    8
==========  ===========================================  ================  =====  =========

The window can still hold old samples after edge 15, but the multipliers
see zero coefficients after edges 1 to 16. A carry-save row with a zero
coefficient is a constant, so the partial products taken at edges 2 to 17
do not depend on the window, and those taken from edge 18 on use a window
registered at edge 17 or later. The coefficient registers and the mixer
products therefore keep their reset, because the flush of frac_delay and of
halfband is argued from them.

The readers use these registers as follows.

- balance samples A' and B' at edge 17, after both have flushed.
- The mixer takes r only through the select of ``r_valid``, so zeros enter
  its sample delay from edge 2 on. The NCO outputs are multiplied by these
  zeros. The mixer products take product_add at edge 17, after it has
  flushed.
- The east bank samples ``hb_i`` and ``hb_q`` at edge 17. The halfband
  outputs hold zero from edge 15 on, because a group of zero samples holds
  the rounding constant alone, so ``east_iq`` reads zero until the next
  valid output.
- The low-pass states take rp and sp only while lp_enable is set. Every
  register of lms keeps its reset, as in release 1.0: without the resets of
  its correlator pipeline the lms products were mapped to 932 ps of logic
  against 813 ps before (run R18), the worst path of the design.
- The snapshot writes words only while it captures. The cfg side answers
  every core-side access with SLVERR until the leaves are released, so an
  arm reaches the snapshot after edge 16 at the earliest, and the first word
  written holds r and raw samples registered at edge 17 or later.
- The pattern checkers read the popped word fields (pw_word, pw_frame,
  pw_locked and pw_frame_pos) only while ``pw_valid`` is high, which the pop
  that loads them sets. A checked word needs the primed flag, which only a
  locked word sets, and that word also loads the last ramp sample
  (last_sample). These fields have no reset and no last edge.

The largest last edge read at edge 17 is 14 (a_match, balance and
halfband), and the window, which meets zero coefficients through edge 17,
has 15. A core reset of 15 cycles therefore still flushes every unit, and
one of 14 cycles need not.

The restart indication of release 1.5 (``restart_last``, ``read_restart``),
its synchronizers and ``full_seen`` have no reset. Every reset of clk_core or
of a lane restarts the read sides, which sets ``read_restart`` within one
edge, and the write side's reset leaf holds the overflow flag clear until the
synchronized indication and ``full_seen`` are known.

In the lane capture, coefficient bank and snapshot units only the control
state is reset: the write pointers and overflow flag, the set select and
swap flags, the read-in-flight flags, the snapshot trigger and sample
counter, and the pending, complete and response flags, with the coefficient
registers as above. The capture register, the FIFO entries, the
coefficient and snapshot read data registers, and the snapshot write word
and address have no reset. The register file takes read data only in the
response to a read, after the register was loaded. The snapshot word and
address are used only in the cycle after a sampling cycle. A FIFO entry is
read only if it was written after its read side last restarted, and every
reset of either domain restarts both read sides with their pointers at
zero.

The registers of the table are all clocked by clk_core, and a reset of
clk_cfg or of a forwarded clock clears none of them. A reset of a
forwarded clock alone, in mid-traffic, restarts the read sides, so the
alignment output register feeds zeros as it does between any two
alignments. A reset of clk_cfg alone changes the register file, which the
LMS copies follow one cycle later as they follow a write. A core reset in
mid-traffic leaves arbitrary samples in every register of the table, which
the last edges allow for.

An access in the first cycle after a core reset reaches the core after edge
16. An accumulator load changes dint one cycle later, and the window then
selected comes from a line flushed by edge 14. A coefficient write or read
acts on the inactive set, and a swap makes the coefficient registers take
macro data, so neither reads a register without reset. A snapshot arm is
covered above. After a reset of clk_cfg or of a forwarded clock, the core is
not in reset, so an access in the first cycle meets the datapath as in
normal operation.

3.3 Modes
---------

``func`` times the four clocks at their frequencies. ``shift`` is scan shift
at 100 MHz on every clock with ``scan_en`` timed as an input.

4 Data path
===========

4.1 Lane words
--------------

Each lane word carries two samples, the earlier one in bits [9:0] (the even
sample) and the later one in bits [19:10] (the odd sample). The frame marker
repeats the pattern 1, 1, 1, 1, 0, 0, 0, 0 over each 8-word frame, so a frame
starts at the word where the marker rises.

4.2 Capture, crossing and alignment
-----------------------------------

Each lane is captured at its pins by one register of 21 bits clocked by its
forwarded clock, and written every fclk cycle into a 16-word FIFO. The write
pointer crosses into clk_core as a Gray code through two flip-flops. The read
pointer crosses back for overflow detection. Words are read from the fclk-side
storage under the synchronized pointers.

A read side starts popping when 6 words are present and then pops one word
every cycle. After a lane reset, the first word written is the one sampled at
the third fclk edge with the reset port high (the capture register behind the
three reset stages), and the read side of that lane pops from that word on.
An empty FIFO at a pop (underflow) or a full FIFO at a write (overflow)
restarts both read sides. A restart clears both overflow flags, so the next
real overflow of either lane is reported again (section 19.1; in releases
1.1 to 1.4 a flag stays set until its write side is reset).

Marker lock is per lane. A lane searches for a rising marker edge, then
checks every word against the pattern. A rising edge is a marker word popped
right after a word without the marker, so the first word popped after a
restart never starts the check. The lane is locked after 16 consecutive
correct words (two frames) following a rising edge. A wrong marker word
during the check ends it, and the search for a rising edge starts with the
word after it. A wrong marker word while locked clears the lock, sets the
sticky error bit of the lane and restarts both read sides.

Once both lanes are locked, the skew is measured at the first marker word of
lane A as the position c (0 to 7) of lane B within its own frame.

=========  ===========================================================
c          Action
=========  ===========================================================
0          aligned at once
1 to 3     lane B leads by c words: B's pops are held for c cycles
5 to 7     lane A leads by 8 - c words: A's pops are held for 8 - c cycles
4          skew error (sticky status bit), no alignment, both read sides
           restart
=========  ===========================================================

After the hold, both markers leave in the same cycle and the lanes are
aligned. The aligned pair enters the datapath at the first word of a frame.
While the lanes are not aligned, the datapath receives zero samples.

4.3 Cycle-accurate datapath
---------------------------

The datapath is defined register by register. Let the aligned pair
(A_e, A_o, B_e, B_o) of pair index u be in the alignment output register
after edge t. The registers that keep a core reset, and the flush of those
that have none, are given in section 3.2.

=======  ================================================================
Edge     Register contents
=======  ================================================================
t+1      gain products B_e x g and B_o x g, with g = g_acc[23:8] as held
         before the edge
t+2      Bg = sat_16(product >>> 10) for both samples
t+3      tapped delay line shifts by two: L[0] = Bg_o, L[1] = Bg_e,
         L[m] = L[m-2] for m = 2 to 16 + N_TAPS
e        window W[i] = L[dint + i], i = 0 to N_TAPS, where dint is the
         integer register; coefficient registers take the macro read
         data of the active set, whose address was sampled at edge e-1
e+1, 2   products c_o[j] x W[j] and c_e[j] x W[j+1]
e+3, 4   sums y_o, y_e; B' = sat_16((y + 2^(CF-1)) >>> CF)
e+5      r, s for both samples and the pair sums rp, sp
e+6      lpr = lpr + ((rp x 64 - lpr) >>> k), lps likewise with sp
e+7      lds = lps - lps one cycle earlier; lpr and lps copied
e+8, 9   step_g = sat_25((lpr7 >>> 6) x (lps7 >>> 6) >>> mu_g),
         step_d = sat_25((lpr7 >>> 6) x sat_18(lds) >>> mu_d)
e+10     g_acc = sat_u24(g_acc + step_g), d_acc = clamp(d_acc - step_d,
         0, DMAX)
e+11     macro address = d_acc[18:11] sampled by the macros; dint = d_acc[23:19]
e+12     next window and coefficients from that d_acc value
=======  ================================================================

The coefficient word holds coefficient j in bits [CW x j + CW - 1 : CW x j].
The even lane's macro supplies c_e and the odd lane's macro c_o. Both samples
use the same phase address. The products sum without loss and
y_o = sum c_o[j] x W[j] and y_e = sum c_e[j] x W[j+1], j = 0 to N_TAPS - 1.

The newest pair reaches the window at e = t + 4, so B' of pair u is
registered at t + 8. A' at the same edge is A16 delayed by
K = 8 + floor((N_TAPS - 1) / 2) samples: A'_o = A16 of sample 2u + 1 - K and
A'_e = A16 of sample 2u - K. With a coefficient set that delays by
floor((N_TAPS - 1) / 2) + phase / 256 samples, the delay of B against A is
d_acc / 2^19 - 8 samples.

DMAX is 16 x 2^19 + 255 x 2^11 + 2047 (16 + 255/256 samples). The reset
values are g_acc = 0x400000 (gain 1.0) and d_acc = 0x400000 (8 samples).

4.4 LMS control
---------------

The accumulators update at edge e+10 only while adaptation is enabled. It is
enabled when the lanes have been aligned for at least 24 cycles and neither
the ``freeze`` bit nor the ``east_lms_freeze`` input (registered once) is set.
From release 1.4 the hold on rail of section 18.1 also disables it.
The low-pass states lpr and lps, and the lps history, update only when the
lanes have been aligned for at least 24 cycles. An update at edge n
requires an aligned pair in the alignment output register before each of
the edges n - 24 to n - 1, so the first update after alignment is at edge
t + 25 of pair u = 0. A firmware load of either
accumulator replaces it and takes priority over an update in the same cycle.
A DELAY load above DMAX loads DMAX.
The LMS unit registers k, mu_g and mu_d once, so a write of ``LMS_CFG``
takes effect one core cycle later than a direct use would.
The gain and delay update use the signs of section 4.3: the gain accumulator
adds mu_g x lp(r) x lp(s) and the delay accumulator subtracts
mu_d x lp(r) x lp(ds), so that a B' that is late is moved earlier.

4.4.1 Rail flags
~~~~~~~~~~~~~~~~

From release 1.2 the LMS unit holds two rail flags, ``railed[0]`` (gain
railed, STICKY [5]) and ``railed[1]`` (delay railed, STICKY [6]). A flag
records an update that sat_u24 or the clamp of edge e+10 (section 4.3)
changed; the sat_25 of the steps and the sat_18 of lds set nothing. Edges are
those of section 4.3, and every condition below is taken at the same edge n.

The gain flag is set at edge n when adaptation is enabled at n, no GAIN
load acts at n, and the unlimited sum g_acc + step_g, from the values held
before n, is below 0 or above 2^24 - 1. This is edge e+10, at which g_acc
takes the saturated value, so the flag and the limited g_acc appear after
the same edge. The delay flag is set likewise when adaptation is enabled,
no DELAY load acts, and the unlimited difference d_acc - step_d is below 0
or above DMAX, at the edge at which d_acc takes the clamped value.

A sum or difference that equals a limit exactly (a sum of 0 or 2^24 - 1, a
difference of 0 or DMAX) is taken unchanged and sets nothing. A firmware
load never sets a flag, a DELAY load above DMAX included. Because a load
wins over an update in the same cycle, a railing update discarded by a load
sets nothing. A GAIN load leaves the delay flag to its own update, and a
DELAY load the gain flag.

A STICKY write with bit 5 or bit 6 set reaches the core as one request
pulse with the STICKY-clear operation, as for bits [4:0]. The named flags
clear at the edge at which that pulse acts, unless the same edge sets
them, in which case the set wins. While adaptation is disabled (lanes
aligned for fewer than 24 cycles, ``freeze``, the registered
``east_lms_freeze`` or, from release 1.4, the hold of section 18.1) no
update takes place, so a flag neither sets nor
clears by itself and a flag that is set stays set. A STICKY write still
clears it. The lms reset leaf clears both flags at every edge at which it
is asserted, and a reset of clk_cfg alone leaves them as they are
(section 3.2). A request already accepted when the cfg reset stage reaches
the handshake still acts, for the flags as for bits [4:0] and every other
core-side write, although its response is lost with the reset. A flag shows
an update that pushed against a limit, not an accumulator that sits at one:
a zero step at 2^24 - 1 sets nothing.

The rows of the following table are in priority order, the first that
applies giving the value.

The value of a flag after edge n is given in the following table for the
gain flag, without and with a STICKY clear of its bit at the same edge. A
railing update is an update at an edge with adaptation enabled and no GAIN
load, whose sum is below 0 or above 2^24 - 1. The delay flag follows the
same table with d_acc - step_d, DMAX and the DELAY load.

==============================================  ==========  ===============
Condition at edge n                             No clear    Clear of bit 5
==============================================  ==========  ===============
lms reset leaf asserted                         0           0
railing update                                  1           1
update with a sum from 0 to 2^24 - 1, the       unchanged   0
limits included
GAIN load, a railing update discarded or not    unchanged   0
DELAY load and a railing gain update            1           1
(the gain flag's own update is kept)
adaptation disabled                             unchanged   0
==============================================  ==========  ===============

The STICKY read value is {25'b0, delay railed, gain railed, bits [4:0]},
taken through the same cfg read multiplexer and read data register as the
lane bits, so the flags have the read timing of bits [4:0].

4.5 Downconversion
------------------

The NCO holds a 32-bit phase. For residual pair v, counted from the first
aligned pair (v = 0), the even phase is v x 2 x FCW and the odd phase is
v x 2 x FCW + FCW, modulo 2^32. Within an alignment, the r pair registered
at edge n takes the even phase of the pair before it plus 2 x FCW as held
after edge n, and its odd phase is its even phase plus FCW as held after
edge n + 1. The phase restarts at zero whenever the lanes are aligned anew,
so the first pair of each alignment is v = 0. When the NCO strobe reset is
enabled, a registered ``east_frame_strobe`` sets the phase of the following
residual pair to zero. If the strobe register is high after edge m and
CONTROL [1] is set after edge m + 1, that is the pair registered at edge
m + 1 (r of section 4.3), and the pairs after it count on from it.

The sine of a phase p uses its top ten bits: quadrant q = p[31:30] and index
i = p[29:22]. The table entry is T[i] = round(32767 x sin(pi (2i + 1) / 1024)).

========  ===========  ============
q         sin          cos
========  ===========  ============
0         T[i]         T[255 - i]
1         T[255 - i]   -T[i]
2         -T[i]        -T[255 - i]
3         -T[255 - i]  T[i]
========  ===========  ============

The mixer forms I = (r x cos + 2^14) >>> 15 and
Q = -((r x sin + 2^14) >>> 15) for both samples (18 bits each).

The halfband filter takes the I and Q streams x[2v] (even) and x[2v+1]
(odd) and gives one output a cycle,
y[v] = sum h[k] x x[2v + 1 - k], k = 0 to 22, with x before the first
aligned pair taken as zero. The output is sat_16((y + 2^18) >>> 19). The
coefficients, with 17 fraction bits, are
h[0..11] = -56, 0, 488, 0, -1735, 0, 4603, 0, -11301, 0, 40769, 65536, and
h[22 - k] = h[k].

``east_iq`` carries I in [31:16] and Q in [15:0]. ``east_iq_valid`` is high
for every output that belongs to an aligned pair (v from 0 on) and low
otherwise.

4.6 Pattern check
-----------------

Each lane has a checker on the words popped from its FIFO while the lane is
locked. The mode is set per lane: off, ramp or fixed. In ramp mode, each
sample is expected to be the previous sample plus one, modulo 1024, across
word boundaries too. In fixed mode, each word is expected to equal
``PATTERN_FIXED[19:0]``. In both modes the marker bit is expected to follow
the frame pattern. In either mode the first word after lock or after a mode
change is not checked. In ramp mode it starts the ramp. Each of the 21 bits
has a saturating 16-bit error counter that adds one for each word with that
bit wrong. A clear command sets a lane's counters to zero, and takes priority
over an increment in the same cycle.

4.7 Snapshot
------------

The snapshot captures 256 consecutive cycles (512 samples) into two 256x64
macros, even samples in one and odd samples in the other. It is armed by a
command and starts at the next registered ``east_frame_strobe`` or at once
(control bit). Each word holds raw A in [9:0], raw B in [19:10] and the
residual sign-extended to 24 bits in [43:20], with [63:44] zero. All three
fields of one word belong to one input sample index: the raw pair is delayed
by the latency of the A path, so that raw A and raw B of sample n stand
beside the residual r = A'(n) - B'(n). The word of r_e of pair u holds raw
samples 2u - K and the word of r_o raw samples 2u + 1 - K, with K of
section 4.3. If the strobe register is high after edge m, word 0 holds the
pair registered at edge m + 1. The capture runs whether or not the lanes
are aligned.

Core edges of a register write are counted as in the alvinella_lnc
interface, section 2. Armed at once, word 0 holds the pair registered at
core edge 3 of the COMMAND write. Armed at strobe, the capture takes the
first strobe register that is high after core edge 2 of that write or after
a later edge. An armed snapshot follows CONTROL [3] as it stands, so
clearing the bit starts the capture at the next edge.

5 Memories
==========

Six ``fakeram`` macros of the ASAP7 platform are used, each behind a
wrapper.

================  =====  ====================================================
Macro             Count  Use
================  =====  ====================================================
fakeram_256x128   4      coefficient sets 0 and 1, each with an even and an
                         odd lane macro, 256 phases of N_TAPS coefficients
fakeram_256x64    2      snapshot, even and odd samples of 256 cycles
================  =====  ====================================================

Both macros of the active set are read every cycle. Firmware writes and reads
only the inactive set, one 128-bit word per access through a staging
register.

Core edges of a register write are counted as in the alvinella_lnc
interface, section 2. A swap at once commits at core edge 3 of its COMMAND
write. A swap at strobe takes the first strobe register that is high after
core edge 2 of that write or after a later edge, and commits at edge m + 2
for the strobe register high after edge m. A coefficient access that acts or
waits for its read data at that edge moves the commit to the first edge
without one. After the commit edge STATUS [4] shows the new set and STATUS
[5] is low, accesses and swaps that act after it are judged against the new
set, and the coefficient registers hold its words two edges after it. A swap
takes CONTROL [2] when its command acts, so a pending swap still waits for a
strobe when the bit is cleared later by a write or a clk_cfg reset. Only a
core reset drops it.

6 Crossings
===========

The crossings are listed below as built in release 1.5. Every one carries
a maximum delay of one clk_core period without clock latency and no hold
check, except the restart indication, whose bound is 700 ps (section
19.1).

======================  ==============  ==========================================
Signal                  From, to        Scheme
======================  ==============  ==========================================
write pointer (Gray)    fclk, core      two-flop synchronizer
read pointer (Gray)     core, fclk      two-flop synchronizer, full compare
                                        registered and masked by the restart
                                        indication
restart indication      core, fclk      two-flop synchronizer (release 1.5)
FIFO words              fclk, core      qualified by the write pointer
rst_fclk port level     port, core      two-flop synchronizer
write side idle flag    fclk, core      two-flop synchronizer
FIFO overflow flag      fclk, core      two-flop synchronizer, a level that the
                                        next restart clears
core reset state        core, fclk      two-flop synchronizer
======================  ==============  ==========================================

In traffic each pointer moves by one code per cycle, so a synchronizer takes
either the old or the new code. A restart moves the read pointer to the
synchronized write pointer, several codes at once (section 4.2), and a
reset of a write side moves its write pointer to zero. A first stage can
then take a mix of old and new bits. The write pointer's move reaches
clk_core only while the read sides are held by the synchronized reset port
level or the idle wait, where the read pointers follow it. Every jump of the
read pointer by several codes falls inside the restart indication, which is
high from the edge of a restart to three edges after the last one, and the
write side
ignores its registered full compare and clears the overflow flag while the
synchronized indication is high (section 19.1). In releases 1.1 to 1.4 the
write side compares the synchronized read pointer directly and keeps the
overflow flag until its own reset, so a mixed sample after a restart can set
a false overflow, and the flag can stay set after a reset of the other
lane.

clk_cfg and clk_core are synchronous and their paths are timed. A request
from cfg to core is a toggle, so that it is seen once. While either domain's
reset is active, the core's copy of the toggle follows it and produces no
request.

7 Register access
=================

The AXI4-Lite slave takes one write and one read at a time and answers
every access exactly 4 clk_cfg cycles after its handshake. Unmapped
addresses answer DECERR. Firmware access to the active coefficient set, to
the snapshot while it is armed or capturing, and to any core-side register
while clk_core is in reset answers SLVERR and changes nothing. The register
map, the outcome of every collision and the reset values are in the interface
chapter.

8 Pipeline and loop latency
===========================

8.1 Units
---------

The units are listed below in data-flow order with their clocks and their
estimated cells at ``N_TAPS = 8``, before clock tree synthesis and repair.

================  ================================================  ==========  ========
Unit              Function                                          Clock       Cells
================  ================================================  ==========  ========
lane_capture x2   capture register at the pins, FIFO write side     fclk_a,     2 x 600
                                                                    fclk_b
lane_align        FIFO read sides, marker lock, lane alignment      clk_core    700
pattern_check x2  ramp and fixed-pattern check, 21 error counters   clk_core    2 x 1100
gain_b            channel B gain, 2 multipliers                     clk_core    1000
frac_delay        tapped delay line, window select, 2 x N_TAPS      clk_core    17000
                  multipliers, adder trees
coef_bank         four coefficient macro wrappers, set select,      clk_core    1200
                  firmware access
a_match           fixed delay of channel A                          clk_core    500
balance           r, s and the pair sums                            clk_core    400
lms               low-pass, correlators, accumulators, freeze       clk_core    3500
nco               phase accumulator, quarter-wave sine and cosine   clk_core    5500
mixer             complex mix, 4 multipliers                        clk_core    3200
halfband          I and Q halfband filter, decimation by 2          clk_core    4000
east_port         output bank and input registers                   clk_core    150
snapshot          two snapshot macro wrappers, trigger, write       clk_core    600
                  pipeline
cfg               AXI4-Lite slave, register file, bridge            clk_cfg,    3500
                                                                    clk_core
misc              reset chains, clock gate and synchronizer         all         300
                  wrappers
================  ================================================  ==========  ========

The units add up to about 44,950 cells. Clock tree, hold and repair buffers
add about 15%, which gives about 51,700 placed cells. ``N_TAPS`` is set after
the first synthesis to come nearest 50,000 placed cells. Each tap adds two
multipliers and their adder-tree inputs to frac_delay, so the size moves in
coarse steps.

The planned size was low. The first synthesis (run R01) counted every unit,
and its counts at ``N_TAPS = 6`` (synthesized cells, macros excluded) are
given in the following table beside the estimates above.

=================  ==================  ==========================
Unit               Estimate at 8 taps  First synthesis at 6 taps
=================  ==================  ==========================
frac_delay         17,000              27,092
halfband           4,000               9,768
mixer              3,200               8,897
lms                3,500               8,262
nco                5,500               5,258
cfg                3,500               3,218
coef_bank          1,200               2,505
gain_b             1,000               2,521
pattern_check x2   2 x 1,100           2 x 2,233
lane_capture x2    2 x 600             2 x 1,852
a_match            500                 1,801
lane_align,        2,150               2,842
balance,
east_port,
snapshot, misc
total              44,950              80,334
=================  ==================  ==========================

The units with multipliers came out at two to three times their estimates
(frac_delay at eight taps had 36,198 cells), for two reasons. With the
empty adder map of synthesis each full adder of a multiplier array becomes
four to six XOR, XNOR and majority gates, and the split of each multiplier
into registered partial products added a second carry-propagate adder.
In release 1.0 every datapath register also carried a synchronous reset
gate, because every datapath register was cleared at core reset, and this
weighed most in the units made mostly of registers (a_match). Release 1.1
removes both causes where timing allows (section 8.4). Even
six taps, the smallest count of the accepted range, leave the design far
above 50,000 cells.

The corrected size is derived from these counts. At ``N_TAPS = 6`` the units
add up to 80,334 synthesized cells. The carry-save products of run R03
removed the second adder of the frac_delay multipliers, and the placed
design has held 78,338 to 78,608 cells since (runs R03 to R08). The
corrected planned size is therefore about 78,500 placed cells before the
clock trees, 57% over the requirements' plan. The clock trees and their
repair add about 2,500 (80,971 cells after the clock tree stage of run R09).
The count is that of the specified function. No logic is added to reach it,
and no function is left out to reduce it.

8.2 Adaptation loop
-------------------

The loop's stability analysis assumes that a sample entering the
fractional-delay filter changes the coefficients at its own multipliers
within 13 core cycles. A longer delay falls outside what that analysis
covers, so 13 cycles is a hard limit and not a target.

The loop is counted from edge e of section 4.3, at which the sample is
captured in the window register. The stages and the regions of the
floorplan (section 9.3) that hold them are given in the following table.

=========  ==============================================  ============  ======================
Edge       Stage                                           Unit          Region
=========  ==============================================  ============  ======================
e          window and coefficient registers                frac_delay,   coefficient channels
                                                           coef_bank
e+1, e+2   multiply to a carry-save pair, then final add   frac_delay    coefficient channels
e+3, e+4   adder tree, then round and saturate to B'       frac_delay    band above the row
e+5        r, s and the pair sums rp, sp                   balance       band above the row
e+6        low-pass step on each pair sum                  lms           band above the row
e+7        lds as the difference of successive lps         lms           band above the row
e+8, e+9   correlation multiply                            lms           band above the row
e+10       delay accumulator add and saturate              lms           band above the row
e+11       phase address sampled by the macros, integer    lms,          band above the row,
           part registered                                 macros        coefficient row
e+12       read data through the set mux into the          coef_bank,    coefficient channels
           coefficient registers, new window               frac_delay
=========  ==============================================  ============  ======================

The count is 12 cycles against the limit of 13, so one cycle is spare. Three
of the stages cannot be split. The low-pass step (e+6) and the accumulator
(e+10) are recursions, so each must complete in one cycle. The macro read
(e+12) takes exactly the cycle after the address edge, because the macros
register their output internally and the coefficient register must follow
it directly. A stage added anywhere in the loop uses the spare cycle, and a
second one requires two other stages to be merged into one.

8.3 Fixed latencies
-------------------

The latencies that are fixed by the design are listed below in clk_core
cycles.

=================================================  ==================================
Path                                               Latency
=================================================  ==================================
fclk capture edge to the aligned output register,  9 cycles
lane not held (fclk 300 ps after clk_core)
leading lane, in addition                          0 to 3 cycles (hold of section 4.2)
aligned output (t) to B' and A'                    8 cycles
aligned output (t) to r, s, rp and sp              9 cycles
aligned output (t) to east_iq of the same pair     19 cycles
window (e) to the next window and coefficients     12 cycles (limit 13)
alignment to the start of adaptation               24 cycles
=================================================  ==================================

The lane count holds at the stated phase. The write pointer crosses into
clk_core through a two-flop synchronizer, so another phase can change it by
one cycle. The alignment of section 4.2 removes any difference between the
two lanes.

8.4 Size and power recovery
---------------------------

Release 1.0 signed off at 10,813.6 um2 of standard cells and 22.6 mW
outside the six macros (TT, workload activity, run R15). The power outside
the macros splits into 10.1 mW in the scan flops, of which 9.5 mW is
internal power drawn at the clock pin, 6.4 mW in the clock tree buffers and
6.2 mW in the rest of the logic. Release 1.1 recovers area and power with
the function, the outline and the pin map of release 1.0 unchanged. Its
targets are at most 9,190 um2 of standard cells and at most 19.2 mW
outside the macros. The recovery is planned from the causes of section 8.1
and from the power split above, as follows.

- Resets. A register keeps its synchronous reset only where its reset
  value is visible at a port or in the loop's state: valid and control
  bits, counters, pointers, accumulators, low-pass and other fed-back
  states, the NCO phase, the east output bank, and every register that
  firmware reads. A datapath register whose content is flushed before any
  output or state uses it loses its reset. Section 3.2 gives the flush
  argument per unit at the minimum reset lengths.
- Adders. The full adders of the carry-save products of frac_delay
  (section 8.2, edge e+1) are mapped onto the kit's FAx1 cell (SLVT, which
  the clock tree stage takes back to LVT where a path keeps its margin),
  with an inverter on each of its inverted outputs, in place of four to six
  XOR, XNOR and majority gates. These products are explicit trees of 3:2
  compressors whose outputs are registered. A full adder with a constant
  input is left to ABC, because the kit's half adder is on the don't-use
  list. The other units keep ABC's mapping of their adders. Two other
  mappings were tried and missed placed setup. With FAx1 on every full
  adder that synthesis finds, the carry-propagate adders and multiplier
  arrays became adder chains, and placement began its repair at -653.5 ps
  in lms. With the multipliers and adder trees of mixer, halfband, gain_b,
  balance and lms recoded as carry-save trees on FAx1 (388.5 um2 less at
  synthesis), placement ended at -76.6 ps, because ABC takes a tree's
  outputs as arriving at time zero and maps the carry-propagate add that
  follows it in the same cycle as a ripple of majority gates. No stage
  moves, so the loop stays at 12 of 13 cycles. After run R22 the mixer's
  four 17 x 16 products were recoded. Each was four registered nibble
  products, a carry-save reduction with the rounding constant and the
  final add. It is now one carry-save tree on FAx1 (the module of the
  frac_delay products), one more level of full adders for the rounding
  constant, the registered high words and low carry, the final add and a
  plain register, which keeps the mixer's three cycles with 280 flops
  fewer. Two other changes of the same trial were withdrawn (design review
  DR-24 and DR-25): a halfband without its pre-add stage, 379 um2 larger at
  synthesis and 299.7 ps short at placement, and an a_match ring of 12
  gated entries in place of its lines, which saves about 0.6 mW but made
  the tree builder clock every gated bank of clk_core 30 to 50 ps late.
- Clock gates. Register banks that hold for many cycles take the clock
  gate wrapper where one enable covers enough flops to pay for the gate
  (section 10.5).
- Flop Vt. The clock tree stage takes every LVT scan flop to RVT whose
  launched and captured paths both keep 60 ps of setup margin. RVT costs
  about 20 ps of clock to output and 11 ps of setup at SS. The east bank
  (SDFHx4 SLVT, section 10.2), the capture column and the synchronizers
  keep their Vt. With every scan flop RVT from the scan swap, placement
  ended at -99.4 ps on the lms correlator products. The plan took an RVT
  flop at about 0.8 uW against 1.5 uW for LVT, from the mean of the six
  RVT SDFHx2 flops of run R15, two of which sit behind clock gates. In
  run R22 the 5,886 RVT flops draw 1.48 uW each against 1.53 uW for LVT,
  so the Vt of a clocked flop changes its power by about 3%.

The clock tree buffers stay SLVT, since the clk_core tree must reach the
east bank inside its window (section 10.2). Each change is judged by its
units' cell area at synthesis and by slack at placement before a full run.
The figures per unit are given in section 8.5.

8.5 Size and power per unit
---------------------------

The synthesized area and cells of each unit, and its placed cells before
the clock trees, are given in the following table for release 1.0 (run
R15) and release 1.1 (run R25). Area is standard cells without the macros.
Each unit includes its own carry-save products (twelve in frac_delay, four
in the mixer). The figures come from the synthesis statistics and from
the placed database.

=============  ==========  ==========  =========  =========  ==========  ==========
Unit           Area 1.0    Area 1.1    Cells 1.0  Cells 1.1  Placed 1.0  Placed 1.1
               (um2)       (um2)
=============  ==========  ==========  =========  =========  ==========  ==========
frac_delay     3,251.0     2,391.6     24,768     19,456     24,116      19,243
halfband       1,344.6     1,269.7     10,065     9,333      10,077      9,580
mixer          1,193.8     666.3       9,926      5,869      9,545       6,025
lms            1,023.4     1,030.2     8,690      8,774      9,336       9,077
nco            566.6       544.7       5,246      5,091      4,825       4,672
pattern_check  542.9       545.1       4,465      4,483      4,130       4,188
lane_capture   496.1       348.6       3,696      2,192      3,547       2,191
cfg            368.2       371.6       3,046      3,143      2,879       2,969
gain_b         293.6       278.4       2,521      2,350      2,470       2,346
coef_bank      274.9       253.4       2,505      2,347      2,594       2,451
a_match        255.8       192.4       1,781      1,158      1,738       1,156
lane_align     107.7       109.5       860        878        876         892
balance        104.1       102.3       841        821        820         800
snapshot       100.7       73.9        839        538        762         591
east_port      15.4        15.4        109        109        109         108
other          28.8        37.9        166        201        314         292
total          9,967.6     8,231.1     79,524     66,743     78,138      66,581
=============  ==========  ==========  =========  =========  ==========  ==========

The power of each unit at TT with the workload activity, from sign-off's
power of runs R15 and R25, is given in the following table (mW, macros
left out). Flops are the scan flops, clock the clock tree buffers, and
logic every other cell, the clock gates included.

=============  =========  =========  =========  =========  =========  =========  =========  =========
Unit           Logic 1.0  Logic 1.1  Flops 1.0  Flops 1.1  Clock 1.0  Clock 1.1  Total 1.0  Total 1.1
=============  =========  =========  =========  =========  =========  =========  =========  =========
frac_delay          1.22       0.83       2.70       2.62       0.00       0.00       3.92       3.44
halfband            0.68       0.65       1.91       1.87       0.00       0.00       2.59       2.52
mixer               1.18       0.52       1.04       0.60       0.00       0.00       2.22       1.12
nco                 1.93       1.83       0.29       0.27       0.00       0.00       2.22       2.10
lms                 0.53       0.51       0.72       0.70       0.00       0.00       1.25       1.21
a_match             0.06       0.02       0.87       0.84       0.00       0.00       0.93       0.86
coef_bank           0.07       0.08       0.47       0.28       0.00       0.00       0.54       0.37
lane_capture        0.12       0.14       1.07       0.18       0.00       0.00       1.19       0.32
lane_align          0.03       0.03       0.27       0.27       0.00       0.00       0.30       0.30
gain_b              0.13       0.13       0.14       0.13       0.00       0.00       0.27       0.26
balance             0.05       0.05       0.11       0.11       0.00       0.00       0.16       0.16
pattern_check       0.02       0.02       0.11       0.10       0.00       0.00       0.13       0.12
east_port           0.01       0.01       0.10       0.10       0.00       0.00       0.11       0.11
cfg                 0.03       0.03       0.06       0.06       0.00       0.00       0.09       0.09
snapshot            0.03       0.02       0.24       0.02       0.00       0.00       0.27       0.04
other               0.08       0.17       0.01       0.01       6.41       5.02       6.50       5.20
total               6.16       5.04      10.11       8.16       6.41       5.02      22.68      18.22
=============  =========  =========  =========  =========  =========  =========  =========  =========

Release 1.1 signs off at 9,162.3 um2 of standard cells and 18.2 mW outside
the macros (run R25), 15.3% and 19.4% below release 1.0, which meets both
targets of section 8.4. The area was recovered mostly by the carry-save
products on FAx1 in frac_delay (716 um2 less at synthesis) and in the mixer
(527 um2 less), the datapath resets (422 um2), the lane capture,
coefficient and snapshot units with their clock gates (208 um2), and the
scan enable tree's smaller buffers (36.9 um2 at the ECO). The power was
recovered by the FIFO entry and read data gates (about 1.3 mW), the clock
trees with BUFx12f leaves (1.4 mW against release 1.0, 0.9 mW against run
R22), the mixer (1.1 mW) and the rest of the logic (about 0.5 mW).

9 Floorplan
===========

9.1 Outline
-----------

The outline is a 3:2 rectangle, wider than tall. Until RTL freeze the core
followed 53% utilization, taken as cell and macro area over core area. At
RTL freeze the die and core became fixed. The frozen netlist has 10,037.1
um2 of cells and 7,022.4 um2 of macros, which at 53% and 3:2 on the row and
site grids gives the fixed outline below.

==================================  =======================================
Item                                Value
==================================  =======================================
Core                                219.564 x 146.61 um
Die                                 223.884 x 150.93 um, 33,791 um2
Utilization at the floorplan        53.0%
==================================  =======================================

The derivation below was made at the planned size of 50,000 placed cells,
before that size was corrected to about 78,500 (section 8.1), and is kept as
it was made. The fixed outline above comes from the frozen netlist and does
not change with it.

The core size at the planned 50,000 cells of 0.14 um2 average is derived in
the following table.

==================================  =======================================
Item                                Value
==================================  =======================================
Cell area                           50,000 x 0.14 = 7,000 um2
Coefficient macros                  4 x 16.72 x 84.0 = 5,617.9 um2
Snapshot macros                     2 x 16.72 x 42.0 = 1,404.5 um2
Cells and macros                    14,022.4 um2
Core area at 53%                    14,022.4 / 0.53 = 26,457 um2
Core height H                       sqrt(26,457 / 1.5) = 132.8 um
Core width W = 1.5 H                199.2 um
Die, with a 2.16 um margin          203.5 x 137.1 um
==================================  =======================================

The core margin of 2.16 um is a common multiple of the row height, the site
width and the M4 and M5 track pitches, so the core origin lies on every grid.
Until RTL freeze the floorplan stage sized the core from the synthesized
netlist, before clock tree and repair. At 43,500 synthesized cells
(50,000 / 1.15) that gave a core of 192.6 x 128.4 um. Since RTL freeze the
stage takes the frozen core size and prints the utilization that the
current netlist gives.

9.2 Height and width
--------------------

The core must meet two conditions. Its height must hold a coefficient macro,
its halo and the two lane fences stacked above the row, and its width must
hold the coefficient row and the snapshot pair side by side:

- height: 84.0 + 2.0 + 2 x (25.11 + 2 x 1.08) = 140.5 um
- width: coefficient row 126.9 + two halos 4.0 + snapshot pair 45.4
  = 176.3 um

The coefficient row is 4 x 16.72 + 2 x 24 + 12 = 126.9 um wide and the
snapshot pair 2 x 16.72 + 12 = 45.4 um. The bottom halo of the row lies
outside the core, since the macros stand on the south core edge.

At 132.8 um the band above the row is 46.8 um, which does not hold the two
fences, and the floorplan stage stops with an error in that case. The width
condition is met at the planned size. The frozen core meets both, with a
band of 60.6 um above the row, which leaves 8.1 um between the fences, and
43.3 um to spare in width.

9.3 Regions
-----------

The regions follow the data flow from west to east. They are listed in the
following table.

=====================================  ==============================================
Region                                 Contents
=====================================  ==============================================
west edge, top                         lane A pins, lane A capture and FIFO storage
                                       in its fence beside the pins
west edge, above the coefficient row   lane B, placed as lane A, below it
band above the coefficient row,        lane_align, pattern_check, gain_b, a_match
east of the lane fences
south edge, from the west core edge    the four coefficient macros on the south core
                                       edge in two facing pairs, with each lane's
                                       delay line, window select, multipliers and
                                       set mux in its channel
band above the coefficient row         frac_delay adder trees, balance, lms
(about 60 um)
north edge, east end                   the two snapshot macros on the north core
                                       edge, facing their own channel, clear of the
                                       coefficient row in x
north edge, middle                     AXI pins above the cfg block
east third, below the snapshot pair    nco, mixer, halfband
east edge, middle                      clock and reset pins, then the east port pins
                                       with the east_port bank beside them
south edge, east of the coefficient    scan pins
row
=====================================  ==============================================

9.4 Macros
----------

The macros are placed by name on a grid of 0.432 um in x, a common multiple
of the site and the M5 pitch, and 0.048 um in y, the M4 pitch. Their pins lie
on one vertical edge on M4. The placement is given in the following
table.

===============  ============  ===========  ======================================
Instance         Macro         Orientation  Position
===============  ============  ===========  ======================================
even, set 0      256x128       MY           row start, pins east
even, set 1      256x128       R0           24 um east of it, pins west
odd, set 0       256x128       MY           12 um east of the even pair, pins east
odd, set 1       256x128       R0           24 um east of it, pins west
snapshot even    256x64        MY           north edge, east end, pins east
snapshot odd     256x64        R0           12 um east of it, pins west
===============  ============  ===========  ======================================

The sizes are 16.72 x 84.0 um for fakeram_256x128 and 16.72 x 42.0 um for
fakeram_256x64. Each pair faces across a channel that holds the logic between
the two macros, 24 um for a coefficient lane and 12 um for the snapshot. The
coefficient row is 126.9 um wide in all and starts at the west core edge, so
that no dead end is left west of it. The first macro's pins face east.

Every macro has a halo of 2 um, and the rows are cut around it. A soft
placement blockage covers the open end of each channel, from 6 um inside it
to the halo's outer edge, so that the placer leaves room for the wires that
leave the channel.

9.5 Lane fences
---------------

Each lane's capture register and FIFO storage stand in an exclusive fence
25.11 um tall, 1.08 um from the west core edge, with the lane's pin group
centred on it. The fence is 12 um wide at least, and the floorplan stage
widens it until the lane's cells fill 60% of it. The frozen netlist has
252.4 um2 of cells in each lane (about 380 scan flops and the read
multiplexer), which gives 16.85 x 25.11 um.

Both fences stand above the coefficient row. Lane B's starts on the first
row at least 1.08 um above the row's halo (1.21 um), and lane A's ends on
the last row at least 1.08 um below the north core edge, with 8.1 um between
the two fences. Each lane input has one buffer of equal size in its fence,
kept from repair, ahead of the capture flop.

Global placement runs without the fences. Before legalization each lane's
cells are mapped from their own bounding box onto the fence, so that they
keep their order and fill it evenly. Legalized from their global positions
alone, they were packed solid against the fence's nearer edge, and the
global router detoured their nets out of it (record R07).

Through run R10 the coefficient row started 16 um east of the lane fences and
lane B stood in the dead end west of it, below the row's top edge. Its read
path ran about 60 um north through that pocket, and every router violation
of run R09 lay in its fence.

9.6 Pins
--------

Pins are placed by query at a pitch of 0.384 um, eight M4 or M5 tracks. The
sides and layers are given in the following table.

======  =====  =======  ====================================================
Edge    Layer  Pins     Order and position
======  =====  =======  ====================================================
west    M4     2 x 23   lane A and lane B, each centred on its fence, lane A
                        above lane B, each from north to south the lane reset,
                        data bits 19 to 10, the forwarded clock, the frame
                        marker and data bits 9 to 0, 8.4 um per group
east    M4     39       from the middle southward clk_core, clk_cfg,
                        rst_core_n, rst_cfg_n, east_lms_freeze,
                        east_frame_strobe, east_iq_valid and east_iq bits
                        31 to 0, 14.6 um in all
north   M5     106      the AXI ports in name order, centred, 40.3 um
south   M5     33       scan_en, then scan_in and scan_out of each chain in
                        turn, from 4 um east of the coefficient row, 12.3 um
======  =====  =======  ====================================================

The forwarded clock sits in the middle of its lane's group, so that the
capture column sees clock wires of equal length to both ends.

Every switching port meets a BUFx2 ahead of any logic, except the east
outputs, which their inverters drive, the clocks, which get their tree
buffers, and scan_en, which gets its delay cells.

9.7 Routing layers
------------------

Signals are routed on M2 to M7 and clocks on M4 to M7. M1 carries cell pins
only. No wire of the block goes above M7, because M8 and M9 belong to the
chip's grid.

10 Clock trees
==============

10.1 Targets
------------

The clock tree targets at the slow corner are listed below. The skew limit is
80 ps and the insertion limit 350 ps for every clock.

==========  ========================  ===========  =================================
Clock       Enters                    Sinks        Target
==========  ========================  ===========  =================================
clk_core    east edge, middle         every core   east_port bank 150 ps (limit
                                      flop, six    set by the east output slack),
                                      macros       every other sink at most
                                                   bank + 80 ps
clk_cfg     east edge, beside         cfg flops    mean within 40 ps of clk_core's
            clk_core                               mean
fclk_a      west edge, middle of      about 380    capture column at most 150 ps,
            lane A group                           data-minus-clock spread of the
                                                   21 bits at most 40 ps
fclk_b      west edge, middle of      about 380    as fclk_a
            lane B group
==========  ========================  ===========  =================================

10.2 clk_core
-------------

The east output budget leaves 35% of the core period inside the block,
888.9 x 0.35 = 311 ps, clock insertion at the output bank included. An SLVT
scan flop (SDFHx1, about 60 ps clock to QN; the bank uses SDFHx4, below)
and an SLVT output driver into
10 fF (about 45 ps) take about 106 ps at the slow corner. With 25 ps setup
uncertainty and 5% OCV the bank insertion B is limited by

  1.05 x (B + 106) <= 311 - 25, so B <= 286 / 1.05 - 106 = 166 ps.

The east_port bank therefore takes its clock from the first level of the
tree, with a target of 150 ps, which leaves 16 ps. It is clocked apart from
the rest of the tree for pin timing. The bank flops and the output drivers
must be SLVT, because LVT cells take about 130 ps and would lower the limit
to 142 ps, below the target.

The 80 ps skew covers every clk_core sink, the bank and the macro clock pins
included. The latest sink must therefore arrive by B + 80 ps, about 230 ps at
the target. This is a ceiling checked after clock tree synthesis, not a value
to balance to. With the coefficient row at the west edge the latest sinks
are the even lane's registers in the west channel, about 200 um from the
clk_core pin, at 262.1 ps on sign-off's parasitics of run R12, while the
east outputs kept the bank at about 160 ps (skew 102.0 ps). Two causes are
taken out in the tree stage: three buffers in a row at the tree's root
(below), and the bank flop's clock to QN. In run R14 the latest other sink
arrives at 226.4 ps, 20.9 ps after the bank's latest, and the skew is
54.3 ps at SS and 63.2 ps at FF (53.6 and 62.6 ps in run R13), and in
release 1.1 (run R22) 68.4 and 67.8 ps.

The tree is built as follows. The macro clock pins and the bank are taken
off the clock net, and the tree builder makes a tree over the remaining
sinks, with SLVT buffers, clusters of at most 30 sinks within 60 um, and
its own rule of double spacing on the root nets. The leaf buffers are
BUFx12f. At a leaf's 40 to 50 fF it is as fast as BUFx16f, with 27% less
internal energy a transition at TT and 18% less area, and in run R22 the
BUFx16f leaves drew 3.0 of the 5.9 mW of the trees. Every cell that drives
a clock net keeps SLVT, the tree builder's delay buffers included, which
the SLVT recovery of the clock tree stage took to LVT until run R22. A
BUFx24 at the clk_core pin then drives the trunk to the tree's root. The register tree's first
buffer is then driven from the trunk itself: the tree builder's root
buffer, which drives only that buffer 0.5 um away, is taken out, and so is
the repeater that its clock net repair puts at the trunk's end for the
register tree, while it stays for the clock gates' tree 60 um further on.
The three stages in a row cost about 42 ps of every register's insertion in
run R12, while the 118 um of trunk took 11 ps. Each macro gets a BUFx16f
beside its clock pin, fed from the net above the nearest leaf, because the
25 fF macro pin would slow a leaf net by about 50 ps. The macro clock pins
are therefore on the register tree, not on a tree of their own, so the path
from a macro to its coefficient register sees the register tree's skew
only.

The bank gets a buffer of its own at its centre, fed from the trunk, and
delay buffers are added between the two until the bank reaches the latest
other sink less 60 ps or the east outputs would keep less than 10 ps of
setup margin. The bank buffer stays BUFx12f: weaker ones for the last few
ps broke the 60 ps clock slew limit at TT (BUFx6f 62.6 ps in run R11, BUFx10
68.6 ps in run R12). The bank flops are SDFHx4, whose clock to QN at the
output inverter's load is about 20 ps shorter than SDFHx1's (67.6 ps on
the worst east output path of run R12), so the bank can be clocked that
much later. The limit of 166 ps above, which rests on the 106 ps estimate,
is replaced by the east output slack itself. The bank's two input flops
(``frame_strobe_q``, ``lms_freeze_q``) are on the bank's clock net too, and
the placer puts them 80 to 95 um west of the bank buffer, beside their
loads; their clock slew is 70.4 ps at TT in run R13, over the 60 ps limit.
On the register tree instead, their input setup fell to -47.8 ps at the
clock tree stage's estimate, since their inputs carry the hold buffers that
a later clock needs. Bank flops more than 40 um from the bank buffer
therefore hang on a BUFx6f of their own on the bank's net, placed halfway
to them (``clkbuf_east_far``); at the clock tree stage of run R14 this puts
them at 215 ps against the output flops' 204.5 ps, on the estimate, and
sign-off's worst clock slew at TT is 44.1 ps over every clock pin. The
trunk is not drawn at double width on M6 and M7 as first planned. The tree builder's rule and the clock layers M4
to M7 serve instead.

10.3 clk_cfg
------------

clk_cfg enters beside clk_core and is balanced to clk_core's mean arrival
within 40 ps. Paths between the two clocks are timed at one core period, so
the difference between the trees is taken from that period (section 13).

10.4 Forwarded clocks
---------------------

Each forwarded clock enters in the middle of its lane's pin group and drives
a local tree over its fence only. Capture hold sets the limit. At the pins
the data holds 190 ps after the edge, and the hold slack of a capture flop is

  190 - 8 - t_hold + 0.95 D_data - 1.05 D_clk

where D_data is the delay from the data pin to D and D_clk the insertion from
the fclk pin to the flop. With one input buffer (D_data about 30 ps) and
t_hold about 10 ps, D_clk may reach (182 - 10 + 28.5) / 1.05 = 191 ps. The
insertion to the capture column is capped at 150 ps, which keeps 43 ps of
hold margin, so the column is driven from the first branch of its lane
tree. In release 1.1 the FIFO entries hang on clock gates, and the tree
builder balanced the column with them, to 159.7 ps at SS in run R22 (worst
capture hold margin 37.9 ps). The clock tree stage therefore holds the
column off the tree and hangs it on a buffer of its own at the column's
centre, inside the lane fence. Its feed is the net of the lane tree, ahead
of every gate, that brings the column nearest to 40 ps before the lane's
latest other sink, and never above 135 ps at the placement estimate, which
leaves 15 ps for the change to extracted parasitics. In run R25 the
columns read 116.0 and 117.7 ps at SS on sign-off's parasitics, with fclk
skew at 58.2 and 55.8 ps, and the worst capture hold margin is 80.2 ps.

Within each lane, the data-minus-clock delay of the 21 bits must spread by
at most 40 ps at both corners. Each data pin therefore drives one input
buffer and one capture flop, placed in a column beside the pins.

10.5 Clock gates
----------------

Clock gates are placed on register banks that hold for many cycles
(counters, staging and read data registers, register file write banks, the
snapshot write word and the lane FIFO entries), never on a register that
loads every cycle in the sample path. A gate is used where its enable covers
at least 8 flops. Every gate's enable includes its domain's reset, and its
test enable is driven by ``scan_en``, so every gated flop shifts in scan
mode. The reset opens every gate except the FIFO entry gates, which it
closes (below).

The gates are listed in the following table. Flop counts are RTL bits. In the
snapshot word, the seven upper bits of each sign-extended residual repeat
bit 36 and are merged by synthesis (37 flops per word).

=====================================================  =====  =======  ========================================
Gate                                                   Clock  Flops    Enable
=====================================================  =====  =======  ========================================
``u_cfg/u_gate_context``                               cfg    47       reset or write accepted
``u_cfg/u_gate_fcw``                                   cfg    32       reset or register write to ``NCO_FCW``
``u_cfg/u_gate_fixed``                                 cfg    20       reset or register write to
                                                                       ``PATTERN_FIXED``
``u_cfg/u_gate_scratch``                               cfg    32       reset or register write to ``SCRATCH``
``u_cfg/g_staging[0..3].u_gate_staging``               cfg    4 x 32   reset, staging load, or register write
                                                                       to its ``COEF_DATA`` word
``u_cfg/u_gate_snap``                                  cfg    64       reset or snapshot data load
``u_cfg/u_gate_read``                                  cfg    32       reset or read data stage
``u_pattern_check_a/bank_gate``, ``_b``                core   2 x 336  reset, any error bit, or counter clear
``u_coef_bank/u_gate_read_data``                       core   128      reset or ``read_waiting``
``u_snapshot/u_gate_read_data``                        core   64       reset or ``read_data_ready``
``u_snapshot/u_gate_write``                            core   96       reset or ``sampling``
``u_lane_capture_a/entries[k].u_gate_entry``, ``_b``   fclk   32 x 21  no reset and write pointer equal to
                                                                       the entry
=====================================================  =====  =======  ========================================

The read data registers of ``u_coef_bank`` and ``u_snapshot``, the snapshot
write word and address, and the FIFO entries have no reset. The register
file takes coefficient or snapshot read data only in the response to a read,
after the register was loaded. The snapshot word and its address are written
to the macro in the cycle after a ``sampling`` cycle and are not used
otherwise. A FIFO entry is popped only when the synchronized write pointer
shows that it was written since the read side last restarted. After a lane
reset asserts, the read sides stop popping two clk_core edges after the
port, while the write side reset takes effect at the third fclk edge. The
two are close for some phases of the clocks, so the write side reset closes
the entry gates and no entry changes while a read side may still pop it.

The entry gates must be driven from the forwarded-clock tree of their lane,
inside the lane fence, and not from the branch of the capture column, which
is not gated. Entry k of lane B is placed as its lane A twin, like every
other cell of the lane. Their insertion delay clocks the entries later than the
capture column, which reduces the hold margin of the paths from the capture
register to the entries.

11 Power grid
=============

11.1 Grid
---------

The grid runs from the M1 and M2 followpins to M7 straps, which carry the
supply pins of the block. No supply or signal wire goes above M7. The layers
are given in the following table (sizes in um).

=====  ==========  =====  =======  =====  =======================================
Layer  Direction   Width  Spacing  Pitch  Use
=====  ==========  =====  =======  =====  =======================================
M1     horizontal  0.018  -        0.54   followpins along the rows
M2     horizontal  0.018  -        0.54   followpins along the rows
M5     vertical    0.12   0.072    5.4    straps, also across the macros
M6     horizontal  0.288  0.096    5.4    straps
M7     vertical    0.544  0.544    10.8   straps and supply pins
=====  ==========  =====  =======  =====  =======================================

The macros block M1 to M4 only. The M5 straps cross them and join their M4
supply pins, about three straps of each rail over each 16.72 um macro. The
V6 cuts between M6 and M7 are placed at a 0.078 um pitch, because the
default cut array breaks the V6 spacing rule of the kit.

11.2 Static IR drop
-------------------

The chip's M8 straps feed the block where they cross its M7 straps. Their
pitch is taken as 24 um per rail, which is an assumption for the block's own
analysis and is stated in the integration notes. Over the frozen core this gives 21 M7 straps and 6 M8 straps of each rail,
126 feed points per rail. They are generated from the final database by
``make power-sources`` into the sign-off configuration.

The limit is 3% static drop on each rail, 18.9 mV at 0.63 V. In the chip the
drops of the levels add, so the 3% is the block's share of the chip's IR
budget, counted from the M7 supply pins. The drop in the chip's M8 and M9
grid comes on top of it.

The macro power taken for IR analysis is given in the following table.

================  =====  ==========  ===========  ===========
Macro             Count  Power each  Current at   Total
                                     0.63 V
================  =====  ==========  ===========  ===========
fakeram_256x128   4      5 mW        7.9 mA       20 mW
fakeram_256x64    2      3 mW        4.8 mA       6 mW
================  =====  ==========  ===========  ===========

The logic's power comes from the activity of the sustained workload run of
the testbench.

12 Test
=======

Every flip-flop is a scan flop. The ASAP7 scan flop SDFH has a QN output
only, so each flop inverts the data that it shifts and the scan shift
simulation expects the polarity of each chain from its length. Scan is
inserted in the flow by replacing each flop with its scan twin after the
floorplan and stitching the chains after global placement. The scan ports
stand in the RTL, and ``scan_out`` is low until the chains are stitched.

The 16 chains each stay in one clock domain, so no lockup latch is needed.
They are assigned in the following table.

==================================  ========  ============================
Chains                              Clock     Flops
==================================  ========  ============================
scan_in[11:0], scan_out[11:0]       clk_core  the core flops, in 12 parts
scan_in[13:12], scan_out[13:12]     clk_cfg   the cfg flops, in 2 parts
scan_in[14], scan_out[14]           fclk_a    about 380
scan_in[15], scan_out[15]           fclk_b    about 380
==================================  ========  ============================

Each flop joins the chains of the clock port that drives it. The flops of a
domain are ordered along horizontal bands of 5 um, alternately east and
west, and cut into that domain's chains, so each chain covers one compact
part of the die. A synchronizer's first stage is put directly ahead of its
second stage, and a cut never falls after it, so no chain ends on a first
stage.

Shift runs at 100 MHz on every clock, forwarded clocks included. In the
``shift`` mode ``scan_en`` is timed as an input with 50% of the period, so
the scan enable tree and every scan path are checked at 10 ns. The clock
tree stage puts one buffer beside the ``scan_en`` pin and builds the enable
tree below it by location: the SE pins of each lane fence, and those
outside the fences, are split in halves along the longer side until a leaf
holds at most 16 pins (one BUFx4, which joins its pins' fence), and the
leaf buffers likewise until a branch holds at most 4 (BUFx8). A repair with
the shift constraints loaded then adds repeaters on the long branch nets,
with a fifth of the slew limit in hand. Repair alone had built the tree as
a string of BUFx24 cells with 60 to 100 SE pins each, whose slews the
placement estimate read at 0.4 to 0.7 of the extracted ones, and sign-off
found 358 SE pins over the 0.32 ns limit at SS (run R12). OpenROAD's read_sdc adds to the loaded
constraints, so each stage takes the functional case analysis on
``scan_en`` off before it reads the shift constraints.

The shift constraints let ``scan_en`` change from each domain's mean clock
arrival on, the forwarded clocks' columns (about 85 ps) included, while the
clk_core registers are clocked up to about 280 ps. The clock tree stage
therefore puts BUFx2 delay cells between the pin and its buffer, one at a
time, until the enable's worst hold slack in shift has the flow's 10 ps
margin (11 cells in run R09). No chain ends on the first stage of a
synchronizer, a ``sync_2ff`` module's or a reset chain's, or on an east
output flop, whose QN drives its port through one inverter. Ended on an
east output flop, a chain's scan output joins that net, and placement
repair put a buffer between the flop and its inverter (run R10).

13 Timing budgets
=================

The tightest budgets at the slow corner are worked out below at 888.9 ps.
The setup uncertainty is 25 ps, the hold uncertainty 8 ps and OCV 5%
(late paths x 1.05, early paths x 0.95). Flop figures are for an SLVT SDFHx1
at the slow corner (about 60 ps clock to QN, 20 ps setup, 10 ps hold).

=============================  ===================================================  ==============
Path                           Budget                                               Margin
=============================  ===================================================  ==============
east output                    1.05 x (B + 106) <= 311 - 25                         16 ps at B =
                                                                                    150 ps
east input setup               311 - 25 + 0.95 B - 1.05 D_in - t_setup >= 0         D_in up to
                                                                                    about 390 ps
east input hold                0.95 D_in - 1.05 B - 8 - t_hold >= 0                 D_in at least
                                                                                    about 185 ps
west capture setup             190 - 25 - t_setup + 0.95 D_clk - 1.05 D_data >= 0   256 ps
west capture hold              190 - 8 - t_hold + 0.95 D_data - 1.05 D_clk >= 0     43 ps
macro to coefficient register  1.05 x (240 + 25 + 40 + 20) <= 864 - 80              about 440 ps
delay accumulator              (864 - 60 - 20) / 1.05 = 746 ps for the logic        see text
low-pass step                  (864 - 60 - 20) / 1.05 = 746 ps for the logic        see text
cfg to core                    864 ps less the difference between the trees         see text
=============================  ===================================================  ==============

The east ports count their budget from the clock pin, and the minimum input
delay is zero. With the bank at 150 ps the two east inputs need about 185 ps
from pin to D for hold, (1.05 x 150 + 8 + 10) / 0.95, which hold repair
adds as delay cells. Setup leaves room for about 390 ps.

The west figures assume one input buffer (D_data about 30 ps) and the
capture column at the 150 ps cap. Hold is the limit there (section 10.4).

The macro's clock to output is 218 ps in its typical-only Liberty, and 240 ps
with the 10% derate. The set mux (about 25 ps), up to about 60 um of wire
with one repeater (about 40 ps) and the register setup (20 ps) bring the path
to about 340 ps with OCV, against 864 ps less up to 80 ps of skew between the
macro clock pin and the register. The margin rests on the typical-only SRAM
model and is an estimate.

Before clock skew, the delay accumulator has 746 ps for a 24-bit add, the
clamp against 0 and DMAX and the select. The low-pass step has the same time for a subtract, a
shift by k (0 to 15, four levels of multiplexers) and an add, two carry
chains in series. It is the tightest stage of the datapath, and its placed
slack is the first figure checked after placement.

Paths between clk_cfg and clk_core are timed at one core period, since every
clk_cfg edge is aligned with a clk_core edge. They get 864 ps less the
difference between the two trees, at most 40 ps between the means plus the
spread within each tree. The AXI port has 45% of the clk_cfg period
(800 ps) outside the block each way, against the mean clock arrival, which
leaves 1777.8 - 800 - 25 = 953 ps inside.

14 Flow and sign-off
====================

14.1 Stages
-----------

Synthesis is OpenROAD-flow-scripts with the project's configuration. It is
hierarchical, with an empty adder map and the ``-noabc`` option, and uses
the Vt list LVT, RVT and SLVT. Its canonicalize step maps the full adders
of the frac_delay products onto FAx1 (section 8.4). The first Vt in the
list gives the flops and clock buffers, and the list is chosen so that SLVT
stays at or below 28% of the cells. The clock tree stage takes flops with
a margin to RVT. Scan flops and clock gates are on the synthesis don't-use list.
The scan flops are inserted by the flow and the clock gates are instantiated
in the RTL.

The later stages are the project's own Tcl scripts, each run in OpenROAD on
the previous database. They are listed in the following table.

=====  ==================================================  ================
Stage  Work                                                Database
=====  ==================================================  ================
1      synthesis                                           1_synth.odb
2      outline, pins, macros, halos, blockages, fences,    2_floorplan.odb
       taps
3      scan swap                                           3_scan.odb
4      power grid                                          4_pdn.odb
5      global placement, chain stitch, repair,             5_place.odb
       legalization
6      clock trees, macro and bank clocks, clk_cfg         6_cts.odb
       balance, SLVT recovery, RVT flops, setup and hold
       repair in both modes
7      global route, then repair of design rules, setup,   7_grt.odb
       hold and setup again, each in an incremental route
8      detailed route, fill                                7_route.odb
9      timing ECO on extracted parasitics: scan enable     8_eco_repair.odb
       tree one drive step down, slew sizing, setup and
       hold repair, incremental global route
10     detailed route of the touched nets in a new         8_eco.odb
       process (whole route in a third one where it
       stops), fill
11     final database, DEF, netlist and GDS                final/
=====  ==================================================  ================

Placement aims at a density of 0.50, and legalization keeps one free site on
each side of every cell outside the lane fences, for pin access on M1 and M2.
Global routing reserves a quarter of each layer's tracks for the detailed
router. The ECO stage repairs setup and hold in both modes on
parasitics extracted from the routed layout, each with a 5 ps margin, and
routes again only the nets of cells that it added, resized or moved, and of
their neighbours within a micron. Without the setup margin, the route of
the touched nets left one endpoint at -0.6 ps in run R24. The stage also
takes the scan enable tree's leaf and branch buffers one drive step down
(BUFx4 to BUFx2, BUFx8 to BUFx4, 36.9 um2 in run R25), since the enable
switches only in shift at 100 MHz, and its slew sizing takes back up any
whose net then passes the limit (none in run R25). It leaves the database
unchanged when nothing fails and the scan enable tree is already down. Its
detailed route runs in a process of its own on the repaired database: in run R13 the route in the repair's own session
stopped twice on DRT-1231 at an SI pin that the repair had not touched, and
the whole route taken again in that session stalled at 291 violations.
The cause was found on R13's route: the route stage had split the pin's
net at the gcell line x = 9.120 um, the split end lies on the 2 nm of the
SI pin's M2 shape east of that line, and the incremental route's third
pass, whose windows start on that line, took the pin in by the wire's end
while all of its access points lie west of the line. The ECO therefore
also routes again, from no wire, every net with a wire point on a gcell
line inside one of its own pins' boxes (181 nets on R13's route). Where the
incremental route still stops, the design is routed whole in a third
process on the same guides; on R13's repaired database that whole route
ended with one violation (M2 spacing at a coefficient macro pin) and one
pin at 0.3212 ns, so it is a fallback, not a closed route. In run R14 the
incremental route went to zero violations, with no whole route.

14.2 Sign-off
-------------

The installed ``signoff`` command is the sign-off, configured for the one
level ``alvinella_lnc`` with the locked limits. The project's own scripts
cover what the command does not measure. They are listed in the following
table.

==============================  ===============================================
Script                          Figure
==============================  ===============================================
clock report                    skew and insertion per clock at both corners,
                                the east_port bank and the capture columns
capture window table            setup and hold margin of each lane bit against
                                the pin window at both corners
Vt share                        SLVT cells over all cells, at most 28%
per-unit figures                synthesized area and cells and sign-off power
                                of each unit
utilization                     cell and macro area over core area
scan shift                      a pattern shifted through every chain
four-state reset simulation     no control output unknown after reset, with a
                                forwarded clock stopped, on the RTL and on the
                                final netlist (``scan_out`` on the RTL only,
                                since a chain may end on a flop without reset)
==============================  ===============================================

The bench is locked with the limits. In every run it checks that
``east_iq_valid`` is low after edges 1 to 35 of each core reset (section
3.2). A second testbench (``tests/extra/alvinella_lnc_extra_tb.sv``), which
the command's coverage and mutants checks run beside the bench, checks the
pattern checkers after a core reset and a lane reset and, from release 1.2
on, STICKY clears across a clk_cfg reset. Every run of it ends with a lane
reset while ``east_iq_valid`` is high and two core resets of the minimum
length with core-side accesses at P, P + 1, Q + 4 and Q + 5, and checks the
outputs after them as section 3.2 gives them. A failing run of it makes
those two checks report an error.

The faults special to the design are planted by the command's faults check
in a copy of the project, and each must make the bench fail. They are given
in the following table.

==================================  ==========================================
Fault                               Effect
==================================  ==========================================
``mixer_iq_valid_reset``            the mixer's ``iq_valid`` takes 1 while its
                                    reset leaf is high, so ``east_iq_valid``
                                    is high for one cycle after edge 20 of a
                                    core reset, with ``east_iq`` zero
==================================  ==========================================

Each release's configuration plants them, and for releases 1.2 to 1.5 the
patched copy is made again from the faulty sources. Three faults that the
bench passes and the second testbench fails (``tests/faults/README.txt``)
are not planted by the command, since its faults check takes a failing run
of the second testbench for an error and not for a catch.

CI runs the lock, design, bench, coverage, mutants and faults checks of the
command on the block, the lock, design, bench and faults checks on the
patched copies of releases 1.2, 1.4 and 1.5, the flow through global
placement, the command's early check on the placed database, and a check of
the placed design against the floorplan and scan targets of sections 9 and
12, the scan shift and the four-state reset simulation on the placed
netlist.

Figures in sections 8 to 13 are estimates from this specification until the
flow has run in full on the design.

15 RTL freeze
=============

RTL freeze is declared on the RTL of commit 4b404fe. The die and core are
fixed in the flow (section 9.1). A later RTL change needs a reason from a
timing or sign-off report, a review finding or a failing test, and is listed
here with it.

The last changes before the freeze are listed in the following table.

=====================================  ========================================
Change                                 Reason
=====================================  ========================================
frac_delay holds each product as a     placed setup missed by 180 ps on the
carry-save pair at e+1 and adds it     16 x 4 partial products with their own
at e+2                                 final add (run R02B)
SNAP_DATA0 and SNAP_DATA1 documented   the bench found the register-side hold
as register-side registers that keep   through a core reset, which the map did
their word through a core reset        not state (interface section 3); no RTL
                                       change
release 1.1: no reset on datapath      area and power targets of release 1.1
registers that flush before use        (section 8.4); function, outline and
(section 3.2), clock gates on idle     pins unchanged, the locked bench passes
banks (section 10.5)                   on the RTL and both netlists (run R22)
release 1.1: mixer products on one     area and power targets missed in run
carry-save tree each (section 8.4)     R22 (section 8.5); the locked bench
                                       passes on the RTL and both netlists
                                       (run R24)
release 1.2: rail flags in STICKY      functional change of release 1.2, made
[6:5] and the revision in PARAMS       as an ECO on the final database of
(sections 4.4.1 and 16), as the        release 1.1 (section 16)
patch set ``eco/rail_flags``, which
is applied to a copy, while the RTL
of release 1.1 in ``rtl/`` stays
unchanged
release 1.4: CONTROL [4] hold on       functional change of release 1.4, made
rail and PARAMS revision 2 (section    in the metal layers on the spare cells
18), as the patch set                  of release 1.3 (section 18)
``eco/hold_on_rail``, applied to the
copy after ``eco/rail_flags``
=====================================  ========================================

16 Release 1.2 functional ECO
=============================

16.1 Change
-----------

Release 1.1 (commit 8657650) is frozen. Release 1.2 adds the two rail flags
of section 4.4.1 to STICKY [6:5] and a revision field, which reads 1, to
PARAMS [23:16] (alvinella_lnc interface, section 3). No port, pin, macro,
clock or mode changes. The RTL, bench, test cases and flow scripts of
release 1.1 stay as they are, so that the flow still rebuilds its database.
The RTL change is a patch set that the Makefile applies to a copy of the
sources, and the ECO is a script that runs on the final database of release
1.1. Release 1.2 has its own sign-off configuration, with the limits of
release 1.1, a frozen table against that database and the targets of
section 16.4. Its equivalence check compares the ECO netlist with the
synthesized patched copy.

16.2 Cones
----------

The ECO changes the next state of five registers. Synthesis names the cfg
read data register after the port that it drives, so ``read_data[5]`` is
``u_cfg/s_axi_rdata[5]`` in the netlists and the database. The two flags are new
clk_core flops in lms, and three bits of the cfg read data register, which
stay in the bank of ``u_cfg/u_gate_read`` (section 10.5), get a new fan-in.
The registers and the nets of the release 1.1 netlist that their cones
start from are given in the following table.

=======================  ========  ========  =====================================
Register                 Clock     D logic   Fan-in cone
=======================  ========  ========  =====================================
``u_lms/railed[0]``      clk_core  new       saturate selects of the gain add
                                             (sum bits 25 and 24), adapt enable,
                                             GAIN load decode, STICKY-clear
                                             decode of the core request with
                                             write data bit 5, lms reset leaf
``u_lms/railed[1]``      clk_core  new       clamp selects of the delay
                                             difference (bit 25 and the
                                             above-DMAX decode), adapt enable,
                                             DELAY load decode, STICKY-clear
                                             decode with write data bit 6, lms
                                             reset leaf
``u_cfg/read_data[5]``   clk_cfg   changed   read multiplexer of bit 5 with a
                                             STICKY term from
                                             ``u_lms/railed[0]``
``u_cfg/read_data[6]``   clk_cfg   changed   read multiplexer of bit 6 with a
                                             STICKY term from
                                             ``u_lms/railed[1]``
``u_cfg/read_data[16]``  clk_cfg   changed   read multiplexer of bit 16 with a
                                             PARAMS term (bit 0 of the
                                             revision, a constant 1)
=======================  ========  ========  =====================================

Every input of these cones is a signal that the release 1.1 netlist already
forms, so the cut of section 16.3 finds most of them as existing nets. The
saturate and clamp selects are the nets that choose the limited value of
g_acc and d_acc at edge e+10, so each gains one gate input of load and no
new logic enters the accumulator recursion or any other stage of the loop.
The STICKY-clear decode is the one that the lane bits [4:0] use. The path
from a flag to the read data register is a clk_core to clk_cfg path timed at
one core period, like that of the lane bits (section 13).

16.3 Method
-----------

The ECO is a functional ECO on the final database of release 1.1, in the
following steps.

1. The patched copy is synthesized with the synthesis settings of release
   1.1 (section 14.1).
2. The fan-in cone of each register whose next state differs is copied from
   the new netlist into the database. Registers are matched by name, the
   differing ones are found by a random simulation of both netlists from
   shared register outputs and ports, and a cone is cut wherever one of its
   nets equals an existing net of the database, preferring the nets that
   the old cone read and then the driver nearest the register. A second
   simulation from another seed must find the patched database equal to
   the new netlist at every register input.
3. Gates left without a load by the new cones are removed.
4. New gates take the SLVT flavour of their synthesized cell. Each new
   register is put beside an anchor: of the 20 clk_core scan registers of
   its unit nearest to its pins, the one whose output keeps the most setup
   slack. It takes the anchor's clock and scan enable leaves and follows it
   in its scan chain; two added inverting flops keep the chain's polarity.
   A new gate is put at the centre of its inputs' drivers and its outputs'
   loads, and a gate that reads a net of another unit more than 10 um away
   takes it through a tap buffer beside the net's driver.
5. Fill cells near the new cells are removed, every cell of release 1.1 is
   locked, and the legalizer places only the new cells. The new cells'
   supplies are connected.
6. The nets whose pins changed, and those of cells that abut a new cell,
   lose their wires and are routed incrementally, globally and then in
   detail, with the route fallback of the ECO stage (section 14.1), and the
   rows are filled again.
7. The ASAP7 technology LEF has no antenna rules, so there is no antenna
   repair to make; the sign-off antenna check reads N/A.
8. Setup and hold are read on the route's extraction. No repair runs,
   since the stage met timing (run R27); a repair that moved a cell of
   release 1.1 would break the frozen placement.
9. The views of release 1.2 are written from the database (GDS, LEF,
   Liberty, netlist, SPEF and SDC). The constraints are those of release 1.1.

16.4 Targets
------------

The ECO is held to its own targets, which are given in the following table
beside the limits that it shares with release 1.1.

======================================  ==============================================
Target                                  Release 1.2
======================================  ==============================================
Cells moved                             0
Cells added                             at most 200, with the derived bound of
                                        100 below
Cells removed                           at most 70, by name in the frozen table
Ports, pins, pin order and outline      unchanged
Placement                               every cell of release 1.1 in its place,
                                        except the cells removed
Clock tree                              cells, places and sinks of release 1.1, with
                                        the two new flops as added sinks
Adaptation loop latency                 12 cycles of 13, unchanged
Targets of the requirements             each unchanged (timing, skew and insertion,
                                        capture windows, SLVT share, IR drop)
Area and power                          reported beside release 1.1 (9,162.3 um2 and
                                        18.2 mW outside the macros, section 8.5)
======================================  ==============================================

The bound on added cells is derived from the cone that the method copies.
A hand patch of the logic of section 4.4.1 would take about 26 cells: the
two flops, per flag an OR of the low and high selects, the event AND and a
hold-and-set AND-OR, the shared STICKY-clear decode and one AND-OR term for
each of the three read bits. The method instead copies each changed
register's cone from the synthesized patched copy back to the first net that
equals an existing net of the database. Synthesis maps the read multiplexer
of bits 5, 6 and 16 afresh once their STICKY and PARAMS terms change, so
every node from the new term up to the read data register is new, while the
cone's inputs (the word decodes, the other registers' bits) are cut at their
existing nets.

The cone measured in this way, the synthesized patched copy against the
synthesized netlist of release 1.1, is given in the following table.

==============================================  =====
Part of the cone                                Cells
==============================================  =====
flops ``u_lms/railed[1:0]``                     2
lms: selects, event, hold and set, clear        10
cfg: read multiplexer of bits 5, 6 and 16       49
copied                                          61
removed (read multiplexer cells left dead)      45
==============================================  =====

On the database, a copied gate that reads a frozen net of another unit more
than 10 um away takes it through a buffer beside the net's driver, so that
the frozen net gains one short branch and not the wire to the new gate. On
release 1.1's final database the cone reads 23 such nets, for 84 added cells
and 44 removed. The bound on added cells is set at 100, the 61 copied cells
and the 23 tap buffers with 16 to spare, and the bound on removed cells at
70, the 45 of synthesis with half as much again. A count above either points to a cone
that was not cut where it could have been. The run record gives the
measured figures (cells added, removed and moved, nets routed again, area,
power and slack) beside those of release 1.1.

17 Release 1.3 spare cells
==========================

17.1 Purpose and content
------------------------

Release 1.2 (commit e23a441, run R27) is frozen. Release 1.3 adds groups of
spare cells to the final database of release 1.2, so that a later functional
change can be made in the metal layers alone (section 17.8). Function, ports,
pins, outline, macros, clocks and modes are those of release 1.2, and every
target of the requirements stays. Every cell of release 1.2 keeps its place,
orientation and footprint, and at most 150 of them change threshold (section
17.7). The RTL, flow and ECO scripts of releases 1.1 and 1.2 stay as
they are, and the spares are added by a stage of their own on 1.2's final
database (section 17.6). Release 1.3 has its own sign-off configuration with
the locked limits, the synthesized netlist of release 1.2, a frozen table
against 1.2's final database that keeps ports, pins, pin order, outline,
placement and clock tree, with the spare flops listed as added clock sinks,
and the bounds of section 17.7 as goals.

Every group holds the same 14 cells, which are given in the following table.

=====================  ======================  =====  ====================================
Instance suffix        Master                  Count  Use
=====================  ======================  =====  ====================================
sdfh_0, sdfh_1         SDFHx1_ASAP7_75t_L      2      new or retimed register
nand2_0, nand2_1       NAND2x1_ASAP7_75t_SL    2      decodes and enables
nor2_0, nor2_1         NOR2x1_ASAP7_75t_SL     2      decodes and enables
aoi22_0, aoi22_1       AOI22x1_ASAP7_75t_SL    2      read multiplexer terms, hold and set
oai21_0                OAI21x1_ASAP7_75t_SL    1      OR-AND terms
xnor2_0                XNOR2x1_ASAP7_75t_SL    1      compares
inv_0, inv_1           INVx1_ASAP7_75t_SL      2      polarity
buf_0                  BUFx4_ASAP7_75t_SL      1      long nets, hold fixes
tielo_0                TIELOx1_ASAP7_75t_SL    1      ties every unused input of the group
=====================  ======================  =====  ====================================

The gates are SLVT, because the new gates of release 1.2 closed timing only
in SLVT (section 16.3) and a metal change cannot change a threshold later. The
x1 drives are the smallest that the flow uses, since its don't-use list bars
the xp drives. The flops are the scan flop of the chains, in LVT, the flavour
that synthesis gave the two new registers of release 1.2, which closed at
+61.4 and +42.9 ps. RVT, the flavour of 5,565 of the 7,331 flops, is slower for
a future path. SLVT would leak most, and its shorter clock to QN would take
shift hold margin on the hop from the spare to the next flop of its chain.

A group is about 7.0 um of cells in a row (1.90 um2), 8.5 um with its padding
(section 17.6), and is placed over about three rows.

17.2 Placement rule
-------------------

Every standard cell must lie within 20 um of a group. The distance is
Manhattan (x plus y), from the cell's centre to the centre of the nearest
group's bounding box. Standard cells are every instance except the macros,
tap, fill and decap cells and the spares.

The group sites are chosen from a checkerboard lattice over the core. Its
points lie at 17 um steps in x and y, half a step in from the core's
lower-left corner, where the sum of the column and row index is even, and a
point beyond the core's upper or right edge is drawn back to 2 um inside it.
The Manhattan Voronoi cell of such a lattice is a diamond of radius 17 um, so
every point of the core lies within 17 um of a lattice point, except near the
core edges and near the points left out below. The 3 um up to 20 um is left
for the group's own extent and its placement. A lattice point is left out
where no group can stand near it: within 1 um of a macro's halo, of a lane
fence or of the core edge.

The channels between macros are narrow and deep, and lattice points fall in
them only by chance. A channel is the gap between two macros side by side
whose heights overlap, with no macro between them. Each channel gets points
of its own on its centre line, in equal steps of at most 17 um, with the end
points half a step from the channel's ends. In the 24 um coefficient channels
a cell beside a halo can still lie more than 17 um from the nearest point,
and the rule for uncovered cells below then adds a group. The channels are
given in the following table.

=====================  ======================  =====  ======  ======  =====
Channel                Between                 Width  Length  Points  Step
=====================  ======================  =====  ======  ======  =====
coefficient, even      even set 0 and set 1    24     88      6       14.7
between the pairs      even set 1, odd set 0   12     88      6       14.7
coefficient, odd       odd set 0 and set 1     24     88      6       14.7
snapshot               snapshot even and odd   12     46      3       15.3
=====================  ======================  =====  ======  ======  =====

Sizes are in um, with the halos in the length and out of the width.

Three more kinds of group are placed by the design rather than by the lattice:

- Each lane fence (``fence_lane_a``, ``fence_lane_b``, 12.2 x 25.1 um) gets
  two groups on its vertical centre line, at a quarter and three quarters of
  its height, which join the fence's region group. A single group at the
  centre would leave the fence's corners 18.65 um away, beyond the 17 um of
  the plan.
- Two groups stand 4 um either side of the centroid of the cells of
  ``u_cfg``, on clk_cfg.
- One group stands at the centroid of the cells of ``u_lms``.

A lattice point closer than 8 um to a channel point or to one of these groups
is dropped. A standard cell that is then more than 17 um from every site gets
a group at its own place, and the cells are taken again until every cell is
within 17 um of a site.

The sites that the rule gives on the placement of release 1.2 are counted in
the following table (run R28).

================================================  =====
Sites                                             Count
================================================  =====
lane fences                                       4
cfg and lms                                       3
channel points                                    21
lattice points kept                               42
groups at uncovered cells                         15
groups in all                                     85
================================================  =====

17.3 Clock domains and clock leaves
-----------------------------------

The flops of a group take the clock of the logic around them. Groups in
``fence_lane_a`` are on fclk_a, groups in ``fence_lane_b`` on fclk_b, the two
cfg groups on clk_cfg and every other group on clk_core.

A spare flop must be clocked on every edge of its clock, so that it can serve
any register of a later change. A leaf net of a domain is eligible when it
meets all of the following:

- it drives the CLK pin of at least one scan flop of that domain,
- its driver is a clock buffer or inverter,
- no clock gate (ICG) lies anywhere between the clock port and the net,
- it is not a capture column net (``clk_column_a``, ``clk_column_b``), whose
  insertion sets the capture hold margin (section 10.4), nor a net of the
  east_port bank (section 10.2).

A leaf behind a lane FIFO entry gate is clocked one edge in 16, and one behind
a cfg register bank gate only on a write, so neither can carry a spare.

The eligible leaves that reach a group are those with a sink within 15 um of
the group's centre, or the 5 nearest if none has. Each is scored by the least
of the setup slack at SS and the hold slack at FF at the D and QN pins of every
flop that it clocks, on sign-off's parasitics of release 1.2. Of the leaves
within reach that keep at least 15 ps, the one that carries the fewest groups
so far is taken, and among those the one with the best score, so that groups
do not pile onto one leaf. Where none within reach keeps 15 ps, the 5 nearest
are searched the same way, and where none of those does either, the best
score within reach is taken. Near cfg, the only clk_cfg leaves within reach
launch release 1.2's worst hold path (+5.6 ps at FF, ``u_cfg/lms_cfg[19]``
to ``u_lms/delay_limit_mask[34]``) or carry its worst clock pin slew. A leaf
whose worst clock pin slew at SS is more than 85% of the worst eligible
leaf's is passed over where its domain has another, since two more pins and
their wire add about a tenth to a leaf's load. Both flops of a group go on
the chosen leaf. The leaf is routed again whole, which
moves its sinks' clock arrival by a few tenths of a picosecond either way, so
a leaf that launches or captures a path within 15 ps of its limit is kept
out. The leaves carry 9.5 to 33 fF at TT, and two SDFHx1 clock pins (0.49 fF
each) and a few um of wire add up to about 2 fF. The worst clock pin slew of
release 1.2 is 54.0 ps at TT (``u_reset_chain_cfg/rst_first`` on a 32.8 fF
clk_cfg leaf), against the 60 ps limit, and sign-off reads it again with the
added pins.

17.4 Scan
---------

Both spare flops of a group join the chain of their own clock that passes
nearest, so that every flop still shifts and a later change needs no scan
wiring. Of the 10 chain flops on the chosen leaf nearest the group whose QN
drives exactly one scan input of another scan flop, the one whose QN keeps the
most setup slack (X) is cut. X is never the first stage of a synchronizer or
reset chain, after which section 12 allows no cut. The chain is rejoined as
follows:

- X.QN drives ``sdfh_0``.SI,
- ``sdfh_0``.QN drives ``sdfh_1``.SI,
- ``sdfh_1``.QN drives the SI of X's former successor.

Both spare flops invert, like every SDFH, so the two keep the chain's
polarity. Their SE pins join X's scan enable net, which is the nearest leaf of
the scan enable tree, and their D pins are tied low. Each chain grows by two
flops for every group on it. In release 1.2 the chains hold 513 to 515 flops
(clk_core), 202 and 203 (clk_cfg) and 383 (each forwarded clock), and the scan
shift script expects each chain's new length and polarity. A scan enable leaf
built for at most 16 SE pins (section 12) then holds two more for each group
on it, and its slew is checked at sign-off against the 320 ps limit.

17.5 Ties, names and dont_touch
-------------------------------

The group's TIELO output drives the group's tie net, which every input of every
spare gate and the D pins of both spare flops join (26 pins). Outputs of spare
gates are left unconnected, with no net. Every spare instance is dont_touch,
so no repair or sizing of a later stage changes it.

Groups are named ``g00``, ``g01`` and so on, in the order in which section
17.2 chooses their sites, and instances are named ``spare_<group>_<suffix>``
(``spare_g07_sdfh_0``, ``spare_g07_tielo_0``). The nets that a group adds are
given in the following table.

=========================  ==========================================
Net                        Connects
=========================  ==========================================
``spare_<group>_tie``      TIELO output to every spare gate input and
                           both flops' D
``spare_<group>_scan_0``   ``sdfh_0``.QN to ``sdfh_1``.SI
``spare_<group>_scan_1``   ``sdfh_1``.QN to the SI of X's former
                           successor
=========================  ==========================================

17.6 Stage
----------

The spares are added by a stage on the final database of release 1.2, read
with sign-off's parasitics at SS and FF, in the following steps.

1. The sites are chosen (section 17.2), and for each group its clock, leaf and
   scan cut (sections 17.3 and 17.4).
2. Fill and decap cells within 10 um in x and 6 rows in y of each site are
   removed, and those of the whole fence for a fence group.
3. Each spare takes the free run of sites nearest its group's site, within
   6 rows, with one free site on either side, so that no spare abuts a cell
   of release 1.2 in its row. The lane fences are packed with no free site
   between cells (section 14.1), so a fence group takes any row of its fence
   and its spares abut the cells there. The stage places the spares itself,
   since the detailed placer places every member of a fence's group once one
   member can move, and fails on the locked ones. No cell of release 1.2
   moves, and the placement check runs on the result.
4. The ties, clock leaves and scan connections of sections 17.3 to 17.5 are
   made, and the spares' supplies are connected.
5. The touched nets lose their wires: the tie nets, the leaf nets and scan
   enable nets that gain sinks, the cut chain nets, the new scan nets, the
   nets of cells of release 1.2 that abut a spare in its row (inside the
   fences only), and every net whose wire has a point on a gcell line inside
   one of its own pins. The last are routed again as in the timing ECO
   (section 14.1), since the router otherwise takes such a pin in by the
   wire's end with no access point in its window and stops with DRT-1231,
   as the first trial of this stage did (run R28a). The global route then
   runs incrementally.
6. The route stage of the timing ECO runs unchanged (section 14.1, stage 10):
   detailed route, fill, extraction and slack report. Where the incremental
   route stops, the stage fails: a whole route would change every wired net.
7. Where setup at SS or hold at FF misses 5 ps on that extraction, the
   threshold of combinational cells of release 1.2 on the failing paths is
   swapped in place. A setup miss takes cells toward SLVT, and a hold miss
   takes cells away from SLVT where setup keeps 5 ps. A swap keeps the
   footprint and pins, so no cell moves and no wire changes. Clock tree cells
   and spares are never swapped, and the swaps stay within the bound of
   section 17.7.
8. The final database, GDS and hand-off views of release 1.3 are written.

Release 1.2 signs off at +0.6 ps of setup at SS, and its ECO took 2.3 ps from
the path ``u_nco/phase_top[0][0]`` to ``u_nco/minus_sine[0][8]``, which it did
not touch (run R27). A like change here would fail sign-off with no cell
allowed to move, so step 7 restores the timing ECO's 5 ps margin (section
14.1). The 2.3 ps must be traced to a net or a clock branch before the stage
is run.

17.7 Bounds
-----------

The stage is held to the bounds in the following table, beside the limits
that it shares with release 1.2.

======================================  ==============================================
Target                                  Release 1.3
======================================  ==============================================
Cells added                             14 N for the N groups of section 17.2, at
                                        most 14 x 90 = 1,260
Cells removed                           0
Cells moved                             0
Cells resized                           at most 150, threshold swaps only
Nets rerouted                           at most 1,350
Ports, pins, pin order and outline      unchanged
Placement                               every cell of release 1.2 in its place
Clock tree                              cells, places and sinks of release 1.2, with
                                        the spare flops as added sinks
Targets of the requirements             each unchanged (timing, skew and insertion,
                                        capture windows, SLVT share, IR drop)
Area and power                          reported beside release 1.2 (9,166.1 um2 and
                                        18.24 mW outside the macros)
======================================  ==============================================

The rule of section 17.2 gives 85 groups on release 1.2's placement, so the
stage adds 1,190 cells (161.1 um2, 1.8% of the cell area), within the bound
of 90 groups. With 12 SLVT cells a group the SLVT share rises from 11.8% by
at most (1,080 / 71,595) 1.5 points, against 28%.

Each group touches six nets: its tie net, the clock leaf, the scan enable
net, the cut chain net and its two new scan nets, fewer where groups share a
leaf or an enable net. The nets of cells of release 1.2 that abut a spare
add some inside the lane fences, and the nets split on a pin (section 17.6,
step 5) are routed again with them. On release 1.2's database the stage
routes 780 nets again: those of 85 groups, of 38 abutting fence cells and
197 split nets. The router also moves neighbouring nets, so sign-off counts
more changed nets than the stage routes again. In release 1.2 it counted 618
for the 369 that the stage routed, a ratio of 1.67, which gives 780 x 618 /
369 = 1,306 nets. The bound is 1,350.

The bound on cells resized follows from the endpoints that can need a swap. On
release 1.2's final database, read with sign-off's parasitics and constraints
(worst setup +0.6 ps at SS and worst hold +5.6 ps at FF, the same as
sign-off's), 3 endpoints keep less than 5 ps of setup at SS and none less than
5 ps of hold at FF. The stage may take from an untouched path about twice what
the ECO of release 1.2 took (2 x 2.3 ps), so the endpoints within 10 ps are
counted. They are given in the following table.

===========================  =========  ==============================================
Endpoints within 10 ps       Count      Cells on the worst path that a swap can change
===========================  =========  ==============================================
setup at SS                  8          2 to 13 combinational cells not yet SLVT
                                        (13 on the nco paths), 78 in all
hold at FF                   43         none: 28 are a QN wired straight to the
                                        next flop, and 15 run through RVT cells only
===========================  =========  ==============================================

The bound is the setup endpoints times the cells a path can change, 8 x 13 =
104, rounded up to 150. Hold adds nothing to it, because its paths near the
margin have no cell that can be made slower. A hold miss after the stage
therefore cannot be swapped away, and one below 0 ps at sign-off fails the
release.

The run record gives the measured figures of the stage (groups placed, cells
added, nets routed again, cells swapped, and slack before and after) beside
those of release 1.2.

17.8 Metal-only change
----------------------

A later functional change is made on the final database of release 1.3 with
its spare cells, in the metal layers alone. The base layers stay: every cell
keeps its master, place and orientation, fill and decap cells included. This
is sign-off's frozen ``base_layers``. M1 carries only the cells' own pins
(section 9.7), so what may change is signal wiring on M2 to M7 and the vias V1
to V6 that join it to the pins and to each other. Nothing of the block lies
on M8 or M9, so V7 stays empty. The supply grid and the wiring of every clock
net stay as they are.

Spare cells are taken into a change as follows.

1. A spare gate input that the change uses leaves its group's tie net. The
   branch of the tie net's wiring to that pin is removed, and the pin joins
   the new net. The tie net keeps its other branches.
2. A spare gate output gets its new net.
3. A spare flop that the change uses keeps its clock leaf, its scan input and
   output and its scan enable. Only its D is taken off the tie net and wired
   to the new logic, and the new loads are added to its QN, which also keeps
   driving the next scan input. The spare flop has no reset pin, so a reset,
   where the change needs one, is a gate term on D.
4. The new and changed nets are routed with every other net held. The router
   also moves neighbouring nets and clock trunks, and marking their wiring
   fixed or dont_touch does not stop it (release 1.2's stage routed 369 nets
   and changed 618). The route is therefore made in a scratch session that
   reads the DEF of the changed design, in which every held net is made
   special with its shapes as special wires. The changed nets are routed
   there, and their wiring is spliced back into the DEF of the changed design.
5. Sign-off runs on the result with its own configuration, whose frozen table
   keeps ``base_layers``, ports, pins, pin order and outline against the final
   database of release 1.3.

The chains' order and polarity do not change in such a change, since a used
spare flop stays where it is in its chain.

18 Release 1.4 hold on rail
===========================

18.1 Function and edges
-----------------------

Release 1.3 (commit 654d16b, run R29) is frozen, and its base layers are
taken as fixed, as they are once the base masks are made. Release 1.4 adds
CONTROL [4], ``hold_on_rail``, in the metal layers alone on the spare cells
of release 1.3 (section 17.8). While the bit is set and either rail flag of
section 4.4.1 is set, adaptation is disabled as by ``freeze``. The
accumulators do not update and no update sets or clears a flag, while the
low-pass states and the lps history run on. A STICKY write that clears
every set flag, or a CONTROL write that clears the bit, enables adaptation
again, unless ``freeze``, ``east_lms_freeze`` or an alignment of fewer than
24 cycles still disables it. With the bit clear the function is that of
release 1.3 in every cycle. PARAMS [23:16] reads 2, so that firmware can
tell release 1.4 from 1.3, which reads 1 (alvinella_lnc interface, section
3). Ports, pins, pin order, outline, macros, clocks and modes are those of
release 1.3, and every target of the requirements stays.

The enable of section 4.4 becomes

::

    adapt = lp_enable && !freeze && !lms_freeze_q && !(hold_on_rail && (railed[0] || railed[1]))

STATUS [3] (adapting) is this enable, formed combinationally from the
registers as they stand after the last edge, so it is low while the hold
acts. The bit is a cfg register beside ``control[3:0]``. It is reset by the
cfg reset leaf, kept through a core reset, written by every CONTROL write,
read back in CONTROL [4], and read by the lms unit directly as ``freeze``
is. The path from the bit to the accumulators is a clk_cfg to clk_core path
timed at one core period (section 13).

The hold reads the flag registers, and a flag is set after the edge of its
railing update, so that update still acts and the hold starts at the next
edge. A STICKY clear does not depend on the enable, so a held flag always
clears. While the hold acts there is no update, so no set can win over the
clear at the same edge as in section 4.4.1.

Edges are counted as in the alvinella_lnc interface, section 2. The
clk_cfg edge that accepts a write is core edge 0, and a core-side write
(STICKY, GAIN, DELAY) acts at core edge 2 through the request of section 6.
A CONTROL write sets ``register_write`` for the cfg cycle after acceptance,
so ``control[4]`` takes the written bit at the next clk_cfg edge, which is
core edge 2. The update at edge 2 still sees the old bit, and edge 3 is the
first that sees the new one. A STICKY write or a CONTROL write therefore
changes the enable from core edge 3. A testbench that numbers clk_cfg edge
T as core edge 2T - 1 finds these two edges at 2T + 1 and 2T + 2. A read
accepted at core edge 0 returns the state after core edge 3, so the STATUS
[3] that it returns is the enable of the update at core edge 4.

The edges of the hold are given in the following table.

==========================================  ==================================================
Event                                       Edges
==========================================  ==================================================
CONTROL write setting bit 4, accepted at    bit set after core edge 2; with a flag already
core edge 0                                 set, edge 2 is the last update and edge 3 the
                                            first disabled edge
railing update at core edge n, bit set      flag set after edge n, and n + 1 is the first
                                            disabled edge
STICKY clear of every set flag, accepted    flags clear at core edge 2, where no update
at core edge 0, while held                  acts, and edge 3 is the first adapting edge
CONTROL write clearing bit 4, accepted at   bit clear after core edge 2, and edge 3 is the
core edge 0, while held                     first adapting edge, with the flags still set
rst_cfg_n first sampled low at the          CONTROL clears at the third clk_cfg edge after
clk_cfg edge that is core edge 0, while     it (core edge 6), and edge 7 is the first
held                                        adapting edge, with the flags kept
rst_core_n, while held                      both flags clear at edge 1 of the leaves
                                            (section 3.2) and the bit is kept; the first
                                            update is at the first edge n with an aligned
                                            pair in the alignment output register before
                                            each of the edges n - 24 to n - 1 (section 4.4)
==========================================  ==================================================

A STICKY clear of one flag while the other stays set leaves adaptation
held. A GAIN or DELAY load while held acts at core edge 2 as in section 4.4
and sets nothing, since a load never sets a flag and no update takes place.
``freeze`` and ``east_lms_freeze`` combine with the hold, so adaptation is
enabled only when none of them disables it, and the flags stay as they are
while any of them does. A clk_cfg reset also returns ``control[3:0]`` and
LMS_CFG to their reset values. After a core reset with the bit still set,
the next railing update holds adaptation again. The outcome of each of
these collisions is listed in the interface, section 4.

The patch set ``eco/hold_on_rail`` makes the change in a copy of the RTL of
release 1.2, which release 1.3 leaves unchanged. The testbench of release
1.4 checks the set, rail and clear edges of the table on both sides and
each reset while held, and passes its 12 runs on the patched RTL, and the
gate-level runs on the synthesized and final netlists (24 of 24, sign-off of
run R30c).

18.2 Spares taken
-----------------

The change takes 11 spare gates and one spare flop of the two cfg groups
g04 and g05 (section 17.2), and the TIELO of group g37 gains one load. No
instance is created, removed, moved, resized or renamed, and no fill
changes. The spares taken and the nets that their pins join are given in
the following table.

=====================  ================================  ================================================
Instance               Function                          Pins and nets
=====================  ================================  ================================================
``spare_g05_sdfh_0``   ``control[4]``, stored inverted   D ``hold_on_rail_next_b``,
                                                         QN ``spare_g05_scan_0`` (``control[4]``)
``spare_g04_aoi22_0``  hold term of the next state       A1 ``u_cfg/_0893_``, A2 ``u_cfg/net5555``,
                                                         B1 and B2 ``u_cfg/net4345``,
                                                         Y ``hold_on_rail_keep_b``
``spare_g05_oai21_0``  next state, inverted              A1 ``spare_g05_scan_0``, A2 ``u_cfg/_0893_``,
                                                         B ``hold_on_rail_keep_b``,
                                                         Y ``hold_on_rail_next_b``
``spare_g04_nand2_1``  CONTROL read select, inverted     A ``u_cfg/_1206_``, B ``u_cfg/_1564_``,
                                                         Y ``hold_on_rail_select_b``
``spare_g04_inv_0``    CONTROL read select               A ``hold_on_rail_select_b``,
                                                         Y ``hold_on_rail_select``
``spare_g05_aoi22_0``  read term of bit 4, inverted      A1 ``spare_g05_scan_0``,
                                                         A2 ``hold_on_rail_select``,
                                                         B1 and B2 ``u_cfg/_2406_``,
                                                         Y ``hold_on_rail_read_b``
``spare_g05_inv_0``    read term of bit 4                A ``hold_on_rail_read_b``,
                                                         Y ``hold_on_rail_read`` (to ``u_cfg/_5049_`` B)
``spare_g04_aoi22_1``  hold term of the enable,          A1 and B1 ``spare_g05_scan_0``,
                       inverted                          A2 ``eco_rail_net_1``, B2 ``eco_rail_net_2``,
                                                         Y ``hold_on_rail_held_b``
``spare_g04_nand2_0``  ``freeze`` or hold                A ``u_cfg/_0305_``, B ``hold_on_rail_held_b``,
                                                         Y ``hold_on_rail_freeze``
                                                         (to ``u_lms/_12425_`` A)
``spare_g05_nand2_0``  PARAMS read select, inverted      A ``u_cfg/_1911_``, B ``u_cfg/_2626_``,
                                                         Y ``params_select_b``
``spare_g05_inv_1``    first OR term of read data bit    A ``u_cfg/_1491_``, Y ``params17_term_b``
                       17, inverted
``spare_g05_nand2_1``  read term of bit 17               A ``params17_term_b``, B ``params_select_b``,
                                                         Y ``params17_term`` (to ``u_cfg/_4123_`` A1)
``spare_g37_tielo_0``  tie low of bit 16's revision      L ``spare_g37_tie``, which gains
                       term                              ``u_cfg/eco_rail_13`` A1
=====================  ================================  ================================================

The SDFH has QN only, so the flop stores the inverse of the bit and its QN
is ``control[4]`` with no inverter. It keeps its clock leaf
``clknet_2_0_0_clk_cfg_regs``, its scan enable, its scan input and its
place in its chain, and its QN net still drives ``spare_g05_sdfh_1``/SI. It
has no reset pin, so the clk_cfg reset is a term on D: the cfg reset leaf
(``u_cfg/net4345``) forces D to 1, and so bit 4 to 0, at every clk_cfg edge
of the reset. The leaf is ungated (section 17.3), so the flop is clocked through
the reset. The groups hold no AND gate, so each select is a NAND2 with the
inversion taken up in the gate that follows. The BUFx4 of g04 and of g05
stay free for a hold edit of the read-back path (section 18.7).

The groups were chosen from the places of the cells that the change joins.
These places, and those of the groups nearby, are given in the following
table as cell and group centres on release 1.3's final database. Distances
below are Manhattan, between these centres.

=========================================  ====================================  ====================
Object                                     Role                                  Position (um)
=========================================  ====================================  ====================
``u_lms/_12425_`` (OR3)                    forms ``!adapt``                      (110.9, 99.5)
``u_lms/eco_rail_50`` (INV)                drives ``railed[0]``,                 (87.7, 105.2)
                                           ``eco_rail_net_1``
``u_lms/eco_rail_49`` (INV)                drives ``railed[1]``,                 (94.9, 100.0)
                                           ``eco_rail_net_2``
``u_cfg/_3043_`` (INV)                     drives ``freeze``                     (101.0, 100.8)
``u_cfg/control[0]`` to ``control[3]``     CONTROL [3:0]                         x 98 to 101,
                                                                                 y 101 to 104
``u_cfg/_5049_`` (OR4)                     read multiplexer of bit 4             (98.2, 102.7)
``u_cfg/_4123_`` (OA21)                    D logic of read data bit 17           (109.1, 102.2)
``u_cfg/eco_rail_13`` (AO32)               read term of bit 16                   (84.7, 114.3)
g04                                        cfg group, clk_cfg                    (86.4, 101.3)
g05                                        cfg group, clk_cfg                    (94.7, 101.0)
g06                                        lms group, clk_core                   (115.3, 118.0)
g37                                        group nearest ``u_cfg/eco_rail_13``   (78.8, 112.9)
=========================================  ====================================  ====================

The lms group g06 stands at the centroid of the cells of ``u_lms``, but the
inputs of the hold term (both rail flags, ``control[0]`` and
``control[4]``) lie between x 88 and 101 um beside the cfg groups, and its
gate ``u_lms/_12425_`` stands about 19 um south of g06. From g06 the term
would need four input nets of 31 to 40 um and an output net of 23 um. It
therefore uses g04, from which its input nets are 1 to 16 um long and its
output, ``hold_on_rail_freeze``, runs about 26 um east to
``u_lms/_12425_``. The flop, the read-back term and the
bit 17 term use g05, the group nearest ``control[3:0]``. The read-back term
joins the read multiplexer at ``u_cfg/_5049_``, 5 um from g05, and
``params17_term`` runs about 16 um east to ``u_cfg/_4123_``. Bit 16 needs
no gate, and its pin takes the tie net of g37, about 7 um away.

A later metal change needs a spare of each kind within reach of the cells
that it touches, so the spare map gives, for each kind, the largest
distance from a standard cell to the nearest unused spare of that kind,
cell centre to cell centre. It is given in the following table on the final
databases of release 1.3 (run R29) and of release 1.4's trial (run R30c).
The flops of clk_cfg and the forwarded clocks are few by design (section
17.3), and the cells of cfg keep at most 27 um to a NAND2 and 20 um to an
OAI21 after the change.

=============  ==================  ==================  ==========================
Spare kind     Unused, 1.3 / 1.4   Reach 1.3 (um)      Reach 1.4 (um)
=============  ==================  ==================  ==========================
SDFH clk_core  158 / 158           32.78               32.78
SDFH clk_cfg   4 / 3               196.05              197.67
SDFH fclk_a    4 / 4               306.21              306.21
SDFH fclk_b    4 / 4               272.24              272.24
NAND2          170 / 166           18.39               26.59
NOR2           170 / 170           18.60               18.60
AOI22          170 / 167           17.93               17.93
OAI21          85 / 84             19.57               20.28
XNOR2          85 / 85             19.74               19.74
INV            170 / 167           17.55               18.66
BUFx4          85 / 85             18.44               18.44
=============  ==================  ==================  ==========================

18.3 Edit list
--------------

The change is a list of connection edits on the final database of release
1.3, kept in ``eco/hold_on_rail/edits.tsv``. Each line names an instance
and pin, the net that the pin leaves (``-`` for an unconnected spare
output), the net that it joins and the RTL signal that this net carries. A
spare input leaves its group's tie net and joins a net, a spare output
drives a new net, and a pin of a cell of release 1.3 is cut from its net and
joins a new one. The edit stage stops when a pin is not on the net that its
line names, when a spare pin leaves a net other than a tie net, or when an
edit leaves a net with fewer than two pins.

The 42 edits are summarized by function in the following table.

==============================  ===========  ============  =============  ===========  =====
Function                        Spare cells  Spare inputs  Spare outputs  Pins of 1.3  Edits
==============================  ===========  ============  =============  ===========  =====
``control[4]`` and its next     3            8             2              0            10
state
CONTROL [4] read back           4            8             4              1            13
hold term of the enable         2            6             2              1            9
PARAMS revision 2               3            5             3              2            10
total                           12           27            11             4            42
==============================  ===========  ============  =============  ===========  =====

The edits change the pins of 29 nets: 11 new nets, 14 existing nets that
gain pins (``spare_g37_tie`` among them) and 4 that only lose pins
(``spare_g04_tie``, ``spare_g05_tie``, ``freeze`` and ``u_cfg/_1154_``).
Of these, ``u_cfg/_1154_`` alone keeps its wiring (section 18.4), and the
other 28 are routed.

Synthesis names the registers and cones differently from the RTL. The read
data bits are ``u_cfg/s_axi_rdata[4]``, ``[16]`` and ``[17]``, and ``adapt``
survives only as the lms port net ``adapting``. Every net of the list was
therefore found by query on the final netlist of release 1.3 and is given
with its RTL signal. The terms that the list relies on are the following.

- ``u_cfg/_0893_`` is ``register_write && write_word == CONTROL``, the write
  enable of ``control[3:0]``. ``u_cfg/net5555`` is ``!write_data[4]``, and
  ``u_cfg/net4345`` is a net of the cfg reset leaf.
- ``u_cfg/_1206_ & u_cfg/_1564_ & u_cfg/_1245_`` is ``read_word == CONTROL``
  in an OKAY read. ``u_cfg/_1245_`` is the read enable factor of the group,
  applied after ``u_cfg/_5049_`` at ``u_cfg/_5098_`` A1, so the CONTROL
  select needs only the first two.
- ``u_lms/_12425_`` is ``freeze | lms_freeze_q | !lp_enable`` and is the only
  lms load of ``freeze``. ``u_cfg/_0305_`` is the QN of ``control[0]``
  (``!freeze``).
- ``u_cfg/net3597 & u_cfg/_1911_ & u_cfg/_2626_`` is ``read_word == PARAMS``
  in an OKAY read, and ``u_cfg/net3597`` is already the B input of
  ``u_cfg/_4123_``.
- The AO32 ``u_cfg/eco_rail_13`` of release 1.2 holds the revision term of
  bit 16, with ``A1 & A2 & A3`` the PARAMS read decode. Its A1 on a tie net
  removes the term (section 16.2).

Each edit is proved by sign-off's equivalence check of the edited database
against the synthesized patched copy, before the route. A first list with a
wrong CONTROL read select failed it at ``u_cfg.s_axi_rdata[4]``, and the
select was found again by a corrected net search. On the list as it stands,
sign-off's logic group on the edited database passes the size, structure,
equivalence (6 of 6 items, 7,416 registers), crossings and rtl (7 of 7)
checks.

18.4 Layers
-----------

The change is made in the signal wiring of M2 to M5 and the vias V1 to V4.
M1 changes where a V1 via lands on a pin of a changed net, every pin of a
net routed again whole included, and where a pruned branch leaves a pin. Every other layer is held. The layers are given in the
following table.

=================================  ===========  ==============================================
Layer                              Release 1.4  Rule
=================================  ===========  ==============================================
base layers, fill and decap        held         sign-off's frozen ``base_layers``
included
M1                                 changes      not held, since every V1 landing adds a shape
M2 to M5, V1 to V4                 changes      the supply wiring is held as special wiring in
                                                the scratch route (section 18.5)
M6, M7, V5, V6                     held         sign-off's frozen ``layers``
M8, M9, V7, V8                     empty        nothing of the block lies on them
=================================  ===========  ==============================================

This is narrower than section 17.8 allows, since that section lets signal
wiring change up to M7, and wider on M1, which section 9.7 keeps for cell
pins. The supply grid runs on M1, M2 and M5 as well as M6 and M7 (section
11.1), so the supply layers cannot be held as layers.

A net that is wired above M4 and only loses pins is not routed again.
The branch of its wiring that led to a departed pin is pruned, and the rest
stays as it was. A shape is taken off where it lies on M1 to M4, touches no
remaining pin, and joins no more than one other shape and no wiring above
M4, and the pruning repeats until no shape goes. The only such net is
``u_cfg/_1154_`` (157 shapes), which uses M6 and M7 and keeps that wiring.
Its stub down to ``u_cfg/eco_rail_13`` A1 loses 5 shapes: the vias V3, V2
and V1 and its M2 and M3 wires. Every other net with wiring on M6 or M7 is
left untouched.

Every other changed net, the tie nets and ``freeze`` included, loses its
wiring and is routed again whole on M2 to M5. In a first trial the tie nets
and ``freeze`` were pruned as well (12 of 114, 32 of 116 and 10 of 32 shapes
taken off). Their kept wiring then stayed over the freed spare pins, and
the router left 19 violations, most of them shorts on M2 between a held tie
net and a changed net that needed those pins. Routed whole, they leave the
spare pins free. The cause was a via on a freed pin where the tie net's
wire runs on over the pin, which touches two wire segments and so was no
leaf (design review DR-59); release 1.5's pruning takes such vias off
(section 19.4), and gives release 1.4's edited database unchanged.

18.5 Route method
-----------------

The 28 changed nets other than ``u_cfg/_1154_``, the 11 new ones among
them, are routed by the method of section 17.8 in the following steps.

1. The edit stage applies the list, prunes ``u_cfg/_1154_``, takes the
   wiring off the other changed nets and writes the edited database and its
   DEF.
2. A scratch session reads the DEF of the edited design. The router crashed
   on a session read from the database, so the scratch session does not
   read it.
3. Every other net is made special, and its wiring becomes special wiring
   (segments, vias and patch rectangles). OpenROAD's Tcl wire decoder gives
   no patch rectangles, so they are read from the DEF. The supply nets are
   special already and stay as they are, so the router can neither move nor
   reroute any held net.
4. The changed nets are routed on M2 to M5, globally and then in detail.
   The clock trees run on M4 to M7 (section 9.7), so every clock shape on
   M4 or M5 within 10 um of the change gets a routing blockage one track
   wider on each side (3,580 of them), and no changed net can run beside a
   clock wire on those layers. The clock leaves come down to the clock pins
   on M2 and M3 (1,219 and 2,966 um over the die), where blockages would
   close the pin access of the cells beside them, so the load that the
   change adds to any clock net is bounded by a check instead (section
   18.7). In a first trial a
   non-default rule gave the changed nets double spacing on M2 to M5, and
   the router left 684 violations after its first iteration, since the
   rule held them off every wire among the cells' pins. With the rule on M4
   and M5 only, 61 were left after the first iteration and 5 after ten, as
   the rule still held them off every signal wire there. The blockages hold
   them off clock wires alone.
5. The routed wiring of the changed nets is written out and spliced into
   the edited database with the wire encoder. The splice fails on a net
   routed on a layer other than M1 to M5 and on a set of nets other than the
   changed ones. Every other wire stays as it was.
6. The spliced database is checked around the changed nets with the
   router's design rule checker, as sign-off's routing check does. The
   router of the scratch session does not check corner spacing against the
   held nets' special wiring, so each violation that names a changed net
   becomes a blockage of 60 nm on its layer, and steps 2 to 6 repeat, for
   at most six rounds. The last round's database goes on, with any
   violation left listed in the stage's report for sign-off to judge. The
   scratch route stops after 20 iterations, since a blockage over a pin's
   access leaves a violation with the blockage itself that no iteration
   clears.
7. The spliced database is written, then extracted and timed in processes
   of their own, since the timer crashed when it read the parasitics in the
   process that had spliced or extracted them. Setup at SS, hold at FF,
   shift hold, slew and the worst setup and hold slack at each changed
   net's driver are read on that extraction before the database is
   accepted.
8. A miss is mended in metal alone: another spare, a spare BUFx4, another
   track or another layer among M2 to M5. The final database, GDS and
   hand-off views of release 1.4 are written from the result.

The figures of the route are given in the following table.

======================================================  ===========================================
Figure                                                  Value (runs R30a and R30c)
======================================================  ===========================================
held nets in the scratch session                        74,588 (1,328,255 shapes)
violations after each router iteration, first round     63, 8, 9, 4, 4, 0 (R30a, 130 s, 6.2 GB)
check rounds, violations naming a changed net           8, 3, 1, 1, 0 (R30b and R30c), 13 blockages
router violations, fifth round                          2, both with a blockage, after 20 iterations
length of the changed nets on M2, M3, M4 and M5         116, 228, 182 and 18 um (546 um, R30c)
longest changed net                                     ``u_cfg/net5555``, 99.9 um (routed whole)
longest new net                                         ``hold_on_rail_freeze``, 26.9 um
setup WNS at SS, hold WNS at FF, shift hold at FF       +6.0, +2.2 and +2.2 ps (as release 1.3)
======================================================  ===========================================

Sign-off of run R30a, a single round, failed its routing and DRC checks
on these corner spacing misses and passed every other check but the record
(design review DR-53). With the check rounds of step 6 the misses naming a
changed net fell from 8 to 3, 1, 1 and 0, so the fifth round's database is
clean (runs R30b and R30c in the record), with the same timing on its
extraction: setup +6.0 ps, hold +2.2 ps and shift hold +2.2 ps, and no
slew miss. The blockages number 13. Release run R32, ``make signoff`` of a
clean checkout, ran the stage through the same rounds to R30c's database
byte for byte, so these figures are those of release 1.4.

18.6 Bounds
-----------

Release 1.4 has its own sign-off configuration,
``alvinella_lnc_hold_on_rail``, with the locked limits, the synthesized netlist of the patched copy as the
reference of the equivalence check, a frozen table against the final
database of release 1.3, and the bounds below as goals. The bounds are given
in the following table, beside the limits that the release shares with 1.3.

======================================  ==============================================
Target                                  Release 1.4
======================================  ==============================================
Cells added                             0
Cells removed                           0
Cells moved                             0
Cells resized                           0
Nets rerouted                           at most 29
Ports, pins, pin order and outline      unchanged
Placement                               every cell of release 1.3 in its place, fill
                                        and decap included
Clock tree                              cells, places and sinks of release 1.3
Base layers                             unchanged
Layers M6, M7, V5 and V6                unchanged
Targets of the requirements             each unchanged (timing, skew and insertion,
                                        capture windows, SLVT share, IR drop)
Area and power                          reported beside release 1.3 (9,327.2 um2 and
                                        18.58 mW outside the macros)
======================================  ==============================================

Sign-off counts by name every net whose pins change, tie nets included, so
a bound on the 11 new nets alone fails. The bound is the count of nets whose
pins the edit list changes, 29 (section 18.3). The router moves no other
net, since every other net is held as special wiring in the scratch
session, so no ratio is added as in section 17.7. A hold edit with a spare
BUFx4 becomes a line of the edit list, and the bound is counted again with
it. The frozen table keeps ports, pins, pin order, outline, placement, clock
tree and base layers, and holds the layers M6, M7, V5 and V6. The spare
flop was a clock sink of release 1.3 already, so the clock tree needs no
exception. The cell area stays 9,327.2 um2, since no cell changes. Nets
rerouted as sign-off counts them (29), power outside the macros (18.58 mW)
and the frozen checks (11 of 11) were measured on the routed result of run
R30c. The largest rise of a clock net's capacitance at FF on sign-off's
parasitics is +0.064 fF, against the 1.3 fF that the project's clock load
check allows.

18.7 Timing plan
----------------

Each new path, the estimate made for it on release 1.3's sign-off
parasitics before the edits were fixed, and the slack on the stage's
extraction of the routed change (run R30c) are given in the following table.
The routed figure is the worst slack at the driver of the path's new net,
over every path through it.

==========================  ====================================  ==========================  =====================
Path                        Through                               Estimate                    Routed (run R30c)
==========================  ====================================  ==========================  =====================
CONTROL [4] read back,      ``spare_g05_sdfh_0`` QN, two spare    30 to 50 ps                 +92.9 ps at
hold at FF                  gates and the read multiplexer to                                 ``hold_on_rail_read``;
                            ``u_cfg/s_axi_rdata[4]``                                          +31.0 ps at the QN,
                                                                                              own next state
read data bit 4, setup      the new term on ``u_cfg/_5049_`` B;   about 94 ps before the      +115.6 ps
at SS                       worst path from ``coef_resp_err``     change, the new gates add
                                                                  about 40 ps
hold term of the enable,    ``control[0]``, ``control[4]`` and    289 to 311 ps on the        +144.0 ps (from the
setup at SS                 the rail flags through g04 to         existing ``freeze`` and     rail flags), hold
                            ``u_lms/_12425_`` and the             ``lms_freeze_q`` paths to   +55.0 ps
                            accumulators                          ``delay_acc``
``control[4]`` next state   ``u_cfg/_0893_``, ``net5555`` and     not estimated               setup +1,252.6 ps,
                            ``net4345`` through g04 and g05 to                                hold +37.4 ps
                            ``spare_g05_sdfh_0`` D
read data bit 17            ``u_cfg/_1491_``, ``_1911_`` and      not estimated               setup +120.8 ps,
                            ``_2626_`` through g05 to                                         hold +91.9 ps
                            ``u_cfg/_4123_`` A1
==========================  ====================================  ==========================  =====================

The hold term's setup estimate was read on the ``freeze`` and
``lms_freeze_q`` paths. At the term's new nets the worst setup, +144.0 ps,
is the path from the rail flags into STATUS [3] of the read multiplexer;
the paths into the accumulators keep 259.0 ps. The +31.0 ps at the spare
flop's QN is the scan hop to ``spare_g05_sdfh_1``, and the flop's own next
state keeps +37.4 ps. No spare buffer was needed, and the stage reports
these figures without a margin of its own: the release is judged by
sign-off's slack checks.

Bit 16 loses a term and gains no path. The hold term takes the place of
the inverter ``u_cfg/_3043_`` on the ``freeze`` path with one NAND2, so that
path keeps its number of gates and gains about 27 um of wire.

The cfg groups hang on ``clknet_2_0_0_clk_cfg_regs``, a level-2 net of the
clk_cfg tree, so the read-back path launches early into the late capture of
the gated read bank (section 10.5). At FF the spare flop's clock arrives at
108.4 ps and its clock to QN is 31 ps, against 123.6 ps at the capture with
8 ps of hold uncertainty, which leaves 7.8 ps before the gates and the
capture flop's hold time. The two spare gates and the read multiplexer bring
the estimate to 30 to 50 ps. The BUFx4
of g04 and of g05 stay free, so that a hold miss on this path can be mended
by a spare buffer on an untouched hop, entered as a line of the edit list.

Release 1.3's worst hold is +2.2 ps at FF, on the scan input path from
``u_frac_delay/product_e[4][5]`` to ``product_e[5][6]``/SI, whose QN is
wired to SI. Its capture leaf ``clknet_leaf_5_clk_core_regs`` carries group
g09 at (31.4, 36.9) um. The leaf loses about 1.7 ps per fF, and new wire
beside a clock net adds about 0.12 fF per um (1.64 fF for 13.6 um in the
trace of release 1.2's 2.3 ps, record of runs R28a to R29), so about 11 um
of new wire beside it would take the path below 0 ps, and no cell on the
path can be slowed. The pins of the new nets lie within x 86 to 111 um and
y 99 to 103 um, and the existing nets that are routed again reach from x 54
to 115 um and y 76 to 145 um (``u_cfg/net5555``, 100 um long, runs up to the
write data flop at y 144.6 um), about 40 um north and east of that leaf's
group at the nearest. The change puts no wire on M6 or M7, where the trace of
release 1.2 found its coupling. On the routed extraction (run R30c) that path
keeps +2.21 ps at FF, as in release 1.3, and the worst setup at SS stays
+6.0 ps.

19 Release 1.5 restart mask
===========================

19.1 Function and edges
-----------------------

Release 1.4 (commit 412304e, run R32) is frozen, and its base layers are
taken as fixed. Release 1.5 masks the full compare of each write side while
the read pointers move by several codes, in the metal layers alone on the
spare cells of release 1.3 (section 17.8). Ports, pins, pin order, outline,
macros, clocks, modes and register map are those of release 1.4, and every
target of the requirements stays. PARAMS reads revision 2 as in release
1.4, so firmware cannot tell the two releases apart by a register.

A restart moves each read pointer to its synchronized write pointer at core
edge n (section 4.2), and its Gray copy takes the jump at the same edge.
lane_align drives ``read_restart``, a register that is high from edge n to
three edges after the last restart:

::

    restart_last <= {restart_last[0], restart};
    read_restart <= restart | restart_last[0] | restart_last[1];

Each lane_capture synchronizes it into its forwarded clock through two
flops (``restart_sync``), registers its full compare once more
(``full_seen``), and updates its overflow flag as follows:

::

    if (rst_leaf)               overflow <= 0;
    else if (read_restart_sync) overflow <= 0;
    else if (full_seen)         overflow <= 1;

The pointer bits and ``read_restart`` leave their registers at the same
edge and cross with the same bound of one core period. Only the fclk edge
that follows edge n within that bound can take a mixed pointer sample, and
``read_restart`` is taken at that edge or at the next, so the synchronized
restart is high by the second fclk edge after it. The mixed sample reaches
the compare after the first of these edges and ``full_seen`` after the
second, so the flag update that reads it sees the synchronized restart,
which stays high for two fclk cycles or more, where the mask needs one.
Every later jump of the same restart falls inside the indication, and a write pointer that moves by
several codes at a reset of its write side reaches clk_core only while the
read sides are held (section 6).

The argument allows for clock skew only through the bound of the restart
crossing. A mixed sample escapes the mask when the restart wire's delay, less
the delay of the fastest pointer bit, exceeds one core period less the skew
between the pointer and restart registers at either end. The restart
crossing is therefore bounded at 700 ps without clock latency
(``constraints/func_restart_mask.sdc``), which leaves 188.9 ps for the skew
of clk_core at the launch and of the forwarded clock at the capture, against
80 ps for each in the requirements.

The flag is clear after every restart, and the next real overflow of either
lane sets it again and is reported in STICKY [3] or [4], after a reset of
the other lane alone too. A real overflow is reported one fclk cycle later
than in release 1.4, through ``full_seen``. A real overflow whose full
compare falls within about two fclk cycles of a restart for another cause
is not reported: the compare is masked, or the flag is set for one fclk
cycle and cleared before clk_core takes it. The restart has then emptied the
FIFO already, and the words that the overflow overwrote lie behind the new
read pointer, so no word is popped out of order. Apart from this case, a
restart sets no FIFO bit of either lane unless a FIFO really ran empty or
full.

19.2 Spares taken
-----------------

The change takes 16 spares of six groups: both groups of each lane fence
(section 17.2) and two clk_core groups west of ``u_lane_align``. The groups
and the cells that they serve are given in the following table as centres
on the placed spares of release 1.3, which release 1.4 leaves in place.

=========================================  ====================================  ====================
Object                                     Role                                  Position (um)
=========================================  ====================================  ====================
``u_lane_align/_1060_`` (AND3)             drives ``!restart`` (``_0622_``)      (33.3, 106.8)
``u_lane_align/rd_gray[0][0]``             a Gray read pointer register          (18.7, 107.6)
``u_lane_capture_a/_1768_`` (OA21)         next state of lane A's flag           (11.2, 124.3)
``u_lane_capture_b/_1768_`` (OA21)         next state of lane B's flag           (11.2, 91.1)
g29                                        clk_core, ``read_restart``            (28.0, 96.3)
g70                                        clk_core, ``restart_last``            (22.1, 113.8)
g00                                        fclk_a, lane A ``restart_sync``       (8.8, 127.3)
g01                                        fclk_a, lane A ``full_seen``          (8.5, 141.1)
g02                                        fclk_b, lane B ``restart_sync``       (9.0, 93.8)
g03                                        fclk_b, lane B ``full_seen``          (10.2, 107.9)
=========================================  ====================================  ====================

The spares taken and what they hold are given in the following table. An
SDFH drives only QN, so each flop stores the value whose inverse the logic
needs.

==========================  ======================================================
Spare                       Holds or forms
==========================  ======================================================
``spare_g70_sdfh_0``        ``!restart_last[0]``, QN ``restart_last[0]``
``spare_g70_sdfh_1``        ``restart_last[1]``, QN ``!restart_last[1]``
``spare_g70_inv_0``         ``restart_last[1]``
``spare_g70_nor2_0``        ``!(restart_last[0] || restart_last[1])``
``spare_g29_nand2_0``       ``read_restart`` next state
``spare_g29_sdfh_0``        ``read_restart``, QN ``!read_restart`` to both lanes
``spare_g00_sdfh_0``,       lane A ``restart_sync`` stage 1 (stored inverted) and
``spare_g00_sdfh_1``        stage 2, QN ``!read_restart_sync``
``spare_g00_nand2_0``,      ``!rst_leaf && !read_restart_sync`` for B of the
``spare_g00_inv_0``         flag's OA21
``spare_g01_inv_0``,        ``!full`` and lane A ``full_seen`` (QN) for A2 of the
``spare_g01_sdfh_0``        flag's OA21
``spare_g02_*``,            the same for lane B
``spare_g03_*``
==========================  ======================================================

Each restart synchronizer is the pair ``sdfh_0`` and ``sdfh_1`` of one fence
group, whose scan hop from QN of ``sdfh_0`` to SI of ``sdfh_1`` is already in
place, so the first stage feeds the second flop and nothing else, as the
synchronizer scheme of sign-off's crossing check requires. ``spare_g70`` sits
on ``clknet_leaf_21_clk_core_regs``, the leaf of ``rd_gray[0][0]``.

19.3 Edit list
--------------

The change is a list of 35 connection edits on the final database of
release 1.4, kept in ``eco/restart_mask/edits.tsv`` in the form of section
18.3. The terms that it relies on were found by query on the placed spares
of release 1.3 and are the following.

- ``u_lane_align/_0622_`` is ``!restart``, the output of the AND3
  ``_1060_`` and the B input of the OA21 that forms ``popping``. At SS it
  arrives at 898 ps on release 1.1's sign-off parasitics with 75.0 ps of
  setup slack, so the restart path gains one NAND2 and no inverter.
- ``u_lane_capture_x/_0527_`` is ``full``, the AND5 of the pointer compare,
  and ``u_lane_capture_x/_1768_`` is the OA21 that forms the overflow flag's
  next state, ``(overflow | full) & !rst_leaf``, with ``!rst_leaf`` on B
  (``u_lane_capture_x/_0000_``, the QN of ``rst_leaf``). Its A2 moves from
  ``full`` to ``full_seen`` and its B to ``!rst_leaf && !read_restart_sync``.

The edits change the pins of 29 nets: 9 new nets, 14 existing nets that
gain pins (the scan nets of the taken flops among them) and 6 tie nets that
only lose pins.

19.4 Route and bounds
---------------------

The changed nets are routed by the metal stage of release 1.4 (section
18.5) with the edit list of 1.5, from 1.4's final database, on M2 to M5 in a
scratch session with every other net held as special wiring, and the
stage's timing reads ``func.sdc`` with ``func_restart_mask.sdc`` added.
Release 1.5 has its own sign-off configuration,
``alvinella_lnc_restart_mask``, with the locked limits, the synthesized
netlist of the patched copy as the reference of the equivalence check, its
modes with the restart crossing's constraints added, the restart crossing
and the FIFO words into the two spare registers among its crossings, a frozen
table against the final database of release 1.4, and the bounds of the
following table as goals.

======================================  ==============================================
Target                                  Release 1.5
======================================  ==============================================
Cells added, removed, moved, resized    0
Nets rerouted                           at most 29, the nets whose pins the edit
                                        list changes
Ports, pins, pin order and outline      unchanged
Placement, clock tree, base layers      those of release 1.4
Layers M6, M7, V5 and V6                unchanged
Targets of the requirements             each unchanged
======================================  ==============================================

Every flop that the change uses was a clock sink of release 1.3 already, so
the clock tree needs no exception. The new paths and their budgets are the
following. The restart crossing from ``spare_g29_sdfh_0`` to
``spare_g00_sdfh_0`` and ``spare_g02_sdfh_0`` has 700 ps and about 22 and
50 um of wire. The restart path from ``u_lane_align/_0622_`` through
``spare_g29_nand2_0`` to ``spare_g29_sdfh_0`` starts at 898 ps at SS, where
the existing loads keep 75.0 ps of setup slack, and adds one NAND2 and
about 16 um of wire. The paths inside each lane fence run from flop to flop
through at most three gates within one fclk period. The synchronizer hop
from QN of ``sdfh_0`` to D of ``sdfh_1`` has no gate, as the scan hop of
the same pair, so its hold margin is the clock to QN of the spare flop
(section 17.1).

The edit list has been checked on the placed spares of release 1.3 with
1.4's edits (record R33).

Release 1.5's metal stage differs from 1.4's in which nets keep their
wiring. Every net that only loses pins is pruned (``PRUNE=all``), so the six
tie nets of the groups taken keep their wiring but for the branches to the
freed pins. A via is taken off where one of its landings touches no other
shape and no pin, as where a tie net's wire runs on over a freed pin and
drops to it; a pin counts on every layer of its shapes (the D pins of the
scan flops lie on M2); and the stage stops if pruning would part two pins
that the wiring joined. A net that only gains pins and is wired above M5
keeps its wiring whole, and the scratch route adds a branch from its driver
to each pin gained: the scan-out nets ``spare_g00_scan_1``,
``spare_g02_scan_1`` and ``spare_g70_scan_1``, which run on M6 and M7. The
other 20 changed nets are routed whole on M2 to M5. These rules leave
release 1.4's edited database as it was, byte for byte (design review
DR-59 and DR-60).

The equivalence check's reference is spliced from two syntheses: the top
and the lane units whose RTL the patch changes (``u_lane_align``,
``u_lane_capture_a``, ``u_lane_capture_b`` and what they hold) from 1.5's
patched copy, every other unit from 1.4's, from which the layout's units
were built. Synthesis of unchanged RTL is not repeatable from one copy to
the next, and against 1.5's own synthesis 8 registers of the first
halfband group were left undecided (DR-61).

The figures of the route are given in the following table.

======================================================  ===========================================
Figure                                                  Value (run R35c)
======================================================  ===========================================
pruned tie nets, shapes taken off                       g70 5 of 78, g29 3 of 82, g00 13 of 120,
                                                        g01 4 of 108, g02 23 of 113, g03 6 of 101
nets routed whole, branches added                       20, 3
check rounds, violations naming a changed net           7, 1, 2, 0 (10 blockages)
length of the routed wiring                             312 um
setup WNS at SS, hold WNS at FF, shift hold at FF       +6.0, +2.2 and +2.2 ps (as release 1.4)
``restart_mask_next``, ``u_lane_align/_0622_``          +95.8 and +64.9 ps of setup
restart crossing ``spare_g29_scan_0``                   +518.9 ps against its 700 ps bound
synchronizer hops ``spare_g00_scan_0``,                 +15.1 and +15.8 ps of hold
``spare_g02_scan_0``
======================================================  ===========================================

The figures are the stage's own, on its extraction (record R35). The
restart term ``_0622_`` loses 10.1 ps of its 75.0 ps.
