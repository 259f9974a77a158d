.. ===========================================================================
.. interface.rst
.. alvinella_lnc ports and registers
.. ===========================================================================

===========================
alvinella_lnc interface
===========================

1 Ports
=======

The ports are listed below by edge. Inputs are sampled and outputs change on
the rising edge of the named clock.

=======================  ====  =====  ========  =====================================
Port                     Dir   Bits   Clock     Function
=======================  ====  =====  ========  =====================================
clk_core                 in    1      -         core clock, 1.125 GHz
clk_cfg                  in    1      -         register clock, 562.5 MHz
rst_core_n               in    1      clk_core  core reset, active low
rst_cfg_n                in    1      clk_cfg   register reset, active low
fclk_a                   in    1      -         lane A forwarded clock
adc_a_data               in    20     fclk_a    lane A word, even sample in [9:0]
adc_a_frame              in    1      fclk_a    lane A frame marker
rst_fclk_a_n             in    1      fclk_a    lane A reset, active low
fclk_b                   in    1      -         lane B forwarded clock
adc_b_data               in    20     fclk_b    lane B word
adc_b_frame              in    1      fclk_b    lane B frame marker
rst_fclk_b_n             in    1      fclk_b    lane B reset, active low
east_iq                  out   32     clk_core  I in [31:16], Q in [15:0]
east_iq_valid            out   1      clk_core  east_iq holds an output sample
east_frame_strobe        in    1      clk_core  frame strobe from the neighbor
east_lms_freeze          in    1      clk_core  holds both LMS accumulators
s_axi_awaddr             in    12     clk_cfg   write address
s_axi_awvalid            in    1      clk_cfg
s_axi_awready            out   1      clk_cfg
s_axi_wdata              in    32     clk_cfg
s_axi_wstrb              in    4      clk_cfg   not used, every write is a whole word
s_axi_wvalid             in    1      clk_cfg
s_axi_wready             out   1      clk_cfg
s_axi_bresp              out   2      clk_cfg   OKAY 0, SLVERR 2, DECERR 3
s_axi_bvalid             out   1      clk_cfg
s_axi_bready             in    1      clk_cfg
s_axi_araddr             in    12     clk_cfg   read address
s_axi_arvalid            in    1      clk_cfg
s_axi_arready            out   1      clk_cfg
s_axi_rdata              out   32     clk_cfg
s_axi_rresp              out   2      clk_cfg
s_axi_rvalid             out   1      clk_cfg
s_axi_rready             in    1      clk_cfg
scan_en                  in    1      all       scan shift enable
scan_in                  in    16     chain     scan chain inputs
scan_out                 out   16     chain     scan chain outputs, low until
                                                scan is inserted
=======================  ====  =====  ========  =====================================

2 Register access
=================

A write is accepted when AWVALID and WVALID are both high. AWREADY and WREADY
are high together in that cycle only. A read is accepted when ARVALID is
high. BVALID (RVALID) rises exactly 4 clk_cfg cycles after the accepting
edge and stays high until BREADY (RREADY). A new access of the same kind is
not accepted until the previous response has been taken. A write and a read
may be in flight together. Addresses are byte addresses, and bits [1:0] are
ignored.

Let the clk_cfg edge that accepts an access be core edge 0. A write to a
core-side register acts at core edge 2, but a counter clear (COMMAND [3:2])
acts at core edge 3. A read of a core-side register returns the state after
core edge 3. A write to a cfg-side register changes it at core edge 2, and
logic that uses it directly first sees the new value at core edge 3.

3 Register map
==============

Registers marked core are core-side. From the first core reset stage until
the leaves of the core reset chain are released, they answer SLVERR and
change nothing, read-only and write-only ones included. A write to a
read-only register answers OKAY and is ignored, and a read of a write-only
register answers OKAY with zero. Bits outside the listed fields read zero,
and a write ignores them. The map is given in the following table.

======  ==============  ====  =====  ==========  =================================
Addr    Name            Type  Side   Reset       Contents
======  ==============  ====  =====  ==========  =================================
0x000   ID              RO    cfg    0x414C4E43  block identifier
0x004   PARAMS          RO    cfg    see text    [7:0] N_TAPS, [15:8] CW,
                                                 [23:16] revision (release 1.2)
0x008   CONTROL         RW    cfg    0           [0] freeze, [1] NCO strobe reset
                                                 enable, [2] swap at strobe,
                                                 [3] snapshot at strobe, [4] hold
                                                 on rail (release 1.4)
0x00C   LMS_CFG         RW    cfg    0x000C0C04  [3:0] k, [12:8] mu_g, [20:16] mu_d
0x010   NCO_FCW         RW    cfg    0           frequency control word
0x014   PATTERN_CFG     RW    cfg    0           [1:0] lane A mode, [5:4] lane B
                                                 mode (0 off, 1 ramp, 2 fixed,
                                                 3 off)
0x018   PATTERN_FIXED   RW    cfg    0           [19:0] expected word
0x01C   SCRATCH         RW    cfg    0           no function
0x020   STATUS          RO    core   0           see below
0x024   STICKY          W1C   core   0           see below, [6:5] from
                                                 release 1.2
0x028   COMMAND         WO    core   -           see below
0x030   GAIN            RW    core   0x400000    [23:0] g_acc; a write loads it
0x034   DELAY           RW    core   0x400000    [23:0] d_acc; a write loads it
0x040   COEF_DATA0      RW    cfg    0           staging bits [31:0]
0x044   COEF_DATA1      RW    cfg    0           staging bits [63:32]
0x048   COEF_DATA2      RW    cfg    0           staging bits [95:64]
0x04C   COEF_DATA3      RW    cfg    0           staging bits [127:96]
0x050   COEF_ACCESS     WO    core   -           [7:0] phase, [8] set, [9] lane
                                                 (0 even, 1 odd), [16] 0 write
                                                 staging to the macro, 1 read the
                                                 macro into staging
0x060   SNAP_INDEX      WO    core   -           [8:0] sample index; reads the word
                                                 into SNAP_DATA
0x064   SNAP_DATA0      RO    core   0           [31:0] of the word read
0x068   SNAP_DATA1      RO    core   0           [63:32] of the word read
0x100   ERRORS_A[n]     RO    core   0           lane A bit error counters,
                                                 n = 0 to 20 at 0x100 + 4 x n
                                                 (n = 20 is the marker)
0x180   ERRORS_B[n]     RO    core   0           lane B counters, alike
======  ==============  ====  =====  ==========  =================================

STATUS holds [0] lane A locked, [1] lane B locked, [2] aligned, [3] adapting,
[4] active coefficient set, [5] swap pending, [6] snapshot armed, [7]
snapshot capturing, [8] snapshot complete, [11:9] measured skew c. STATUS
[3] is the LMS enable itself, not a register of its own. It is low while the
alignment count, ``freeze``, ``east_lms_freeze`` or, from release 1.4, the
hold on rail disables adaptation.

PARAMS holds N_TAPS in [7:0], CW in [15:8] and the revision in [23:16]. The
revisions are given in the following table. Bits [31:24] read zero.

=======  ========  ==========================
Release  Revision  PARAMS at ``N_TAPS = 6``
=======  ========  ==========================
1.1      0         0x00001006
1.2      1         0x00011006
1.3      1         0x00011006
1.4      2         0x00021006
=======  ========  ==========================

CONTROL [4], hold on rail, disables adaptation while it is set and either
STICKY [5] or STICKY [6] is set, as CONTROL [0] does. The railing update
that sets a flag still acts, and adaptation is held from the next core edge.
A STICKY write that clears every set flag, or a CONTROL write that clears
bit 4, enables it again. The bit is reset by the clk_cfg reset and kept
through a core reset. A CONTROL write accepted at core edge 0 changes the
bit at core edge 2, and the update at core edge 3 is the first that sees it.
The other edges are given in the alvinella_lnc specification, section 18.1.
Bits [31:5] read zero. Before release 1.4 bit 4 reads zero and a write to
it is ignored, so firmware uses it only where PARAMS reads revision 2 or
more.

STICKY holds [0] lane A lock lost, [1] lane B lock lost, [2] skew error, [3]
lane A FIFO overflow or underflow, [4] lane B FIFO overflow or underflow.
Bits [0] and [1] are set only by a wrong marker word of their own lane while
it is locked. The restart that it causes sets no bit of the other lane. In
releases 1.1 to 1.4 it can set bit [3] or [4], when the write side takes the
moving read pointer as full (alvinella_lnc specification, section 6). From release 1.2 it also holds [5] gain railed and [6] delay railed,
which read 0 in release 1.1. Bit 5 is set by an LMS update whose gain sum
left the range 0 to 2^24 - 1, so that the saturation acted, and bit 6 by an
update whose delay difference left the range 0 to DMAX, so that the clamp
acted. A result exactly at a limit sets nothing, and a GAIN or DELAY load
never sets a bit. The edge at which each bit is set is given in the
alvinella_lnc specification, section 4.4.1. Writing a one clears a bit. A set
in the same cycle wins. Bits [6:5] are read through the same path as bits
[4:0], with the same timing, and bits [31:7] read zero.

COMMAND bits, written as ones: [0] swap coefficient sets, [1] arm snapshot,
[2] clear lane A counters, [3] clear lane B counters.

SNAP_DATA0 and SNAP_DATA1 are held on the register side. They clear at the
cfg reset and keep the last word read through a core reset, although their
reads answer SLVERR while the core is in reset.

4 Collisions
============

The outcome wherever two requests meet on one resource is given below.

==============================================  ==================================
Requests                                        Outcome
==============================================  ==================================
write and read accepted in one cycle            the write acts first
GAIN or DELAY load against an LMS update        the load wins
GAIN or DELAY load against an update that       the load wins and sets no flag,
would rail the same accumulator (release 1.2)   while an update of the other
                                                accumulator can still set its own
counter clear against an increment              the counter is zero
STICKY clear against a new event                the bit is set
STICKY clear of bit 5 or 6 against an update    the bit is set
that rails its accumulator (release 1.2)
core reset or clk_cfg reset with STICKY [6:5]   the core reset clears both bits,
set (release 1.2)                               a clk_cfg reset alone leaves them
coefficient access to the active set            SLVERR, nothing changes
swap command against a coefficient access       the swap waits for the access in
in flight                                       flight; an access after the swap
                                                is committed is judged against
                                                the new active set
swap at strobe pending, then another swap       the second swap answers SLVERR
snapshot read while armed or capturing          SLVERR
arm command while a snapshot read is in flight  the capture start waits for it
arm command while armed or capturing            SLVERR
COMMAND whose swap or arm is refused, with      each bit acts on its own, and
other bits set                                  the write answers SLVERR
core-side access during core reset              SLVERR, nothing changes
==============================================  ==================================

The collisions of the hold on rail (release 1.4) are given in the following
table. Edges are counted as in section 2, from the clk_cfg edge that
accepts the write (core edge 0), or for a clk_cfg reset from the clk_cfg
edge that first samples ``rst_cfg_n`` low.

==============================================  ==================================
Requests                                        Outcome
==============================================  ==================================
railing update at core edge 2 of a CONTROL      the update acts and sets its
write that sets bit 4                           flag, and adaptation is held from
                                                edge 3
STICKY clear of a held flag, no other flag      the flag clears at edge 2, since
set                                             no update acts while held, and
                                                adaptation resumes at edge 3
STICKY clear of one rail flag while the other   the named flag clears at edge 2
stays set, bit 4 set                            and adaptation stays held
CONTROL write clearing bit 4 while held         adaptation resumes at edge 3, and
                                                both flags stay as they are
GAIN or DELAY load while held                   the load acts at edge 2 and sets
                                                no flag, and adaptation stays
                                                held with the loaded value
``freeze`` or ``east_lms_freeze`` together      adaptation resumes only when none
with the hold                                   of the three disables it, and the
                                                flags stay as they are meanwhile
                                                unless a STICKY write clears them
clk_cfg reset while held                        CONTROL, bit 4 included, and
                                                LMS_CFG return to their reset
                                                values at core edge 6, the flags
                                                are kept, and adaptation resumes
                                                at edge 7
core reset while held                           the flags clear at the first edge
                                                of the lms reset leaf, the bit
                                                stays, and adaptation resumes
                                                after 24 aligned cycles; the next
                                                railing update holds it again
CONTROL write accepted while the clk_cfg        the write still acts for the one
reset is on its way to the cfg leaf             cfg cycle of its register_write, so
                                                bit 4 takes the written value
                                                until the cfg reset leaf clears
                                                it, and the write's response is
                                                lost with the reset
==============================================  ==================================
