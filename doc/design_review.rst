.. ===========================================================================
.. design_review.rst
.. Plan review findings and their tests
.. ===========================================================================

======================
Design review
======================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in it.
Each finding was worked through a concrete failing case. The plan was then
fixed, and each fix is covered by a bench run or a flow run. Later findings
(DR-11 on) come from a second reading of the plan against the requirements.

Severity is serious where the block would give wrong results in normal use,
and moderate where it fails at an edge of its operating range or in one
reset order. The findings are listed in the following table. Bench runs are
named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - The delay steps from 7 + 255/256 to 8. Phase-0 coefficients meet
       samples of integer delay 7, so B' jumps by one sample at every
       integer crossing.
     - serious
     - The integer delay moves into frac_delay. The whole window of
       N_TAPS + 1 samples is selected from a tapped line and registered at
       the same edge as the coefficients.
     - ``delay_step``, bit-exact against the model while the delay crosses
       an integer
   * - DR-2
     - The first-order low-pass over two samples a cycle is four 24-bit
       adds in series, about twice the period.
     - serious
     - The loop runs on pair sums at the cycle rate, one recursion step a
       cycle, and lp(ds) is the difference of successive lp(s). The loop is
       12 of 13 cycles.
     - placed timing of the low-pass stage at the slow corner (runs R04
       and R05, within the -45 ps placed target); the loop latency is fixed
       by the bit-exact runs ``workload``, ``lms_late`` and ``lms_early``
   * - DR-3
     - The east bank at 130 ps and a tree target of 210 ps leave no room for
       the 80 ps skew.
     - serious
     - The east output budget is taken from slow-corner Liberty with an
       SLVT flop and driver (106 ps), so bank insertion is at most 166 ps.
       Every other clk_core sink must arrive within bank + 80 ps.
     - clock report after clock tree synthesis and the east output slack
       (run R05: bank 174 ps, latest other sink 91 ps later, a miss of
       11 ps). Met since run R13: clk_core skew 54.3 ps at SS and 63.2 ps
       at FF in runs R14 and R15, with the east output setup met
   * - DR-4
     - The coefficient row and the snapshot pair overlap in x in a 133 um
       core, leaving 3 um between halos.
     - serious
     - The snapshot pair moves to the north edge at the east end, clear of
       the coefficient row, which starts 16 um east of the lane B fence.
     - floorplan check in CI and global placement density
   * - DR-5
     - After an odd number of requests a core reset alone clears the core's
       copy of the toggle and replays the last request. A cfg reset alone
       runs a request with reset payload.
     - serious
     - While either reset is active the core's copy follows the toggle and
       produces no request. Core-side accesses answer SLVERR from the first
       core reset stage.
     - ``resets_alone``, ``toggles``
   * - DR-6
     - A forwarded clock stopped with its reset held leaves the fclk side
       unknown, the read side pops random words and the gain walks to its
       rail.
     - serious
     - The reset level is synchronized into clk_core. Both read sides stay
       in reset while it is asserted and until the write side reports idle.
       The LMS holds while not aligned and for 24 cycles after.
     - ``fclk_stopped`` and the four-state reset simulation with fclk
       stopped
   * - DR-7
     - Clock-gated banks are never clocked during reset and keep power-up
       values.
     - moderate
     - Every clock gate's enable includes its domain's reset.
     - four-state reset simulation and ``registers`` (reset values after
       each reset)
   * - DR-8
     - A swap at once lands on a firmware read of the incoming set, so
       either the filter or firmware gets the wrong word.
     - moderate
     - A swap waits for an access in flight. An access after a committed
       swap is judged against the new active set.
     - ``collisions``
   * - DR-9
     - With a 250 ps forwarded-clock tree, capture hold misses by 56 ps on
       all 21 bits.
     - moderate
     - Insertion to the capture column is at most 150 ps at the slow
       corner, with the column on the first branch of the lane tree.
     - per-lane capture table from sign-off timing and the clock report
       (run R05: capture columns at 89 and 91 ps)
   * - DR-10
     - Throughput goals of 1.998 and 0.999 pass a design that drops one word
       in a thousand. The west maximum input delay is 0.09 ps short.
     - moderate
     - Goals are 2.0 and 1.0, and the west maximum is 0.69889 ns. The cell
       limit stays a ceiling of twice the planned size.
     - ``workload`` FIGURE lines and the sign-off goals
   * - DR-11
     - A common-mode ramp with B' one sample late gives a positive product
       lp(r) x lp(ds). Adding it to the delay makes B' later still, so the
       loop runs to a rail. A model written from the same equation hides it.
     - serious
     - The delay accumulator subtracts mu_d x lp(r) x lp(ds).
     - ``lms_late`` and ``lms_early``, judged by residual power as well as
       by the model
   * - DR-12
     - A's marker leads B's by 3 words. Lane B alone restarts with its
       marker 3 words ahead. A keeps its old hold and is paired with the
       next B frame, 16 samples off, with no error.
     - serious
     - Both read sides restart together whenever either lane restarts, and
       the skew is measured afresh.
     - ``lane_skew`` (lane reset with the skew changed from +3 to -3)
   * - DR-13
     - A core reset arrives just after cfg accepts a coefficient write.
       Checked at acceptance, the write is lost with OKAY. Checked at the
       answer, the write lands with SLVERR.
     - moderate
     - New core-side accesses are refused from the first core reset stage,
       and the chain to the leaves is long enough for an accepted access
       to complete and return its result first.
     - ``resets_min`` (reset start swept over every cycle of a transfer)
   * - DR-14
     - A snapshot word pairs raw samples with a residual at least 20
       samples older, which a slowly changing input hides.
     - moderate
     - All three fields of a word belong to one input sample index. The raw
       pair is delayed to match the residual.
     - ``swap_snapshot`` with a non-repeating input
   * - DR-15
     - A core reset alone leaves SNAP_DATA0 and SNAP_DATA1 holding the
       last word read, while the register map gave them as core-side with
       reset value 0.
     - moderate
     - The interface states that they are held on the register side and
       clear only at the cfg reset. No RTL change.
     - ``resets_alone``, ``resets_min`` and ``registers`` (SNAP_DATA read
       after each cfg reset)

   * - DR-16
     - The east outputs leave the bank at most about 172 ps of insertion
       (14.7 ps of output slack at 171.8 ps in run R09), while the latest
       other clk_core sink arrives at 245.6 ps. The skew over all sinks is
       then at least 245.6 - 164.6 = 81.0 ps, against 80 ps.
     - serious
     - The bank buffer weakened in steps (runs R11 and R12) broke the
       bank's clock slew limit and is kept at BUFx12f. The bank flops are
       SDFHx4, about 20 ps faster from clock to QN than SDFHx1, so the bank
       can be clocked later, and the register tree's first buffer is driven
       from the trunk, past the tree builder's root buffer and its
       repeater, about 42 ps of every register's insertion in run R12. The
       latest sinks are read from the clock report.
     - clock report, clk_core skew at SS and FF (runs R11 to R14)
   * - DR-17
     - The east_port bank has no region of its own. In run R10 scan chain
       3 ended on an east output flop, whose QN then also drove scan_out[3]
       across the die, and placement repair put a buffer between the flop
       and its inverter, which stopped the clock tree stage.
     - moderate
     - No chain ends on a synchronizer's first stage or on an east output
       flop. The bank stays unfenced, since the placer keeps it beside its
       pins.
     - floorplan check (chain ends) and the clock tree stage's driver check
       (run R11)
   * - DR-18
     - The floorplan text stated a fence of 300 um2 for 17 x 25 um, a core
       sized from the netlist after RTL freeze, and lane B's fence 1.08 um
       above the halo where the row grid puts it 1.21 um above.
     - moderate
     - Text corrected. No design change.
     - floorplan check (fence positions and pins beside their fence)
   * - DR-19
     - With the datapath resets removed, a core reset of 16 cycles in
       mid-traffic leaves the alignment output, the mixer outputs and the
       balance outputs stale, the halfband takes stale data until edge
       30 or later, and east_iq reads non-zero from edge 17 while
       east_iq_valid is low.
     - serious
     - The alignment output register, the mixer products and the
       coefficient registers keep their reset. With zero coefficients an
       old window gives B' = 0 from edge 4, so balance, the mixer and the
       halfband flush by edge 15. Section 3.2 gives the last edge of every
       register group that has no reset.
     - ``resets_min`` and ``toggles`` with the east_iq zero check; the
       same runs fail with the mixer product reset removed; gatesim from
       three random starts and all ones on the synthesized netlist
   * - DR-20
     - FAx1 on every full adder breaks the one-cycle recursions (low-pass
       step e+6, accumulator e+10): 24-bit FAx1 chains need about
       1,200 ps.
     - serious
     - FAx1 only in the carry-save products of frac_delay, whose outputs
       are registered. Carry-propagate adders keep the Kogge-Stone
       network, and lms keeps the mapping of release 1.0.
     - placement with the flow's adder map on every unit began repair at
       -653.5 ps in lms (run R16); carry-save trees before a
       carry-propagate add in the same cycle ended placement at -76.6 ps
       (run R20); sign-off slack of run R22
   * - DR-21
     - The recovery plan gives no area or power figure per change, and
       RVT flops alone give at most 4.7 mW if no flop goes back to a
       faster Vt.
     - moderate
     - Section 8.5 gives each unit's area, cells and power before and
       after, from synthesis and sign-off power.
     - ``make unit-figures`` in ``make signoff``
   * - DR-22
     - The east bank flops must be SLVT (section 10.2) while every scan
       flop becomes RVT.
     - moderate
     - The clock tree stage swaps the east output flops to SDFHx4 SLVT
       after the scan swap, as in release 1.0. Section 8.4 states it.
     - clock report and east output slack at sign-off
   * - DR-23
     - A zero product hides an old value only in two-state simulation. An
       unreset register under an enable (lps history) gives X at the first
       adaptation edge in a four-state run.
     - moderate
     - Registers that hold under an enable keep their reset (lps history,
       accumulators, low-pass states). The products are AND and XOR
       arrays, so an unknown window bit meets a zero coefficient as 0.
     - four-state reset simulation (``make reset-sim``)
   * - DR-24
     - Without the halfband pre-add, both samples of each pair enter every
       signed digit: 50 rows of 35 bits a channel against 25, 379 um2 more
       at synthesis and the group sum beyond one cycle.
     - serious
     - Change withdrawn. The halfband keeps its pre-add stage.
     - placement of the trial began repair at -299.7 ps on
       ``u_halfband`` group registers (trial run R23a)
   * - DR-25
     - A ring of clock-gated entries in place of the a_match lines adds
       12 pointer flops, 12 gates and a 40-bit read AND-OR (29.1 um2 more
       at synthesis) while it saves about 0.6 mW.
     - moderate
     - Change withdrawn: with the ring's twelve gates the tree builder
       clocked every gated bank of clk_core 30 to 50 ps after the latest
       free register, beyond what the east bank can follow.
     - clock tree stage of trial run R23b
   * - DR-26
     - The flush table of section 3.2 and its text still name the
       mixer's partial products and carry-save words.
     - moderate
     - Rows and text give the mixer's new registers (high words and low
       carry at depth 4, product_add at depth 5).
     - four-state reset simulation and gatesim of run R24
   * - DR-27
     - Release 1.2 kept the bench and cases of release 1.1, whose every
       run rejects PARAMS 0x00011006 (``read_params``), and nothing tested
       STICKY [6:5] or the new collisions.
     - serious
     - The patch set holds a model, case and bench patch written from
       section 4.4.1 by a writer other than the RTL's: the model tracks
       both flags per edge, the new case ``rails`` drives both to a limit,
       and the checks sit inside the twelve existing runs.
     - sign-off bench, coverage and mutants on the patched copy
       (``ci-eco-bench``); the unpatched bench fails every run on the
       patched RTL
   * - DR-28
     - No document gave the core edge at which a core-side write acts or
       the state that a read returns, so a clear or load one edge either
       side of a railing update had no defined outcome.
     - serious
     - Interface section 2 states both, counted from the accepting
       clk_cfg edge: a write acts at core edge 2, a read returns the state
       after core edge 3.
     - ``collisions``, an update enabled for one edge by
       ``east_lms_freeze`` and swept over a GAIN load and a STICKY clear
   * - DR-29
     - A clk_cfg reset that begins while a STICKY clear is in flight still
       clears the flags, with no response, so "a clk_cfg reset alone keeps
       the flags" is not true of every cycle.
     - moderate
     - Section 4.4.1 says that a request accepted before the cfg reset
       stage reaches the handshake still acts, for the flags as for the
       lane bits and every core-side write of release 1.1.
     - ``resets_alone`` (flags kept through a clk_cfg reset alone with no
       access in flight); the in-flight case is not run
   * - DR-30
     - The flag's D logic hangs on the saturate and clamp selects at the
       end of the accumulators' one-cycle add, so the new load and gates
       could miss setup where release 1.1 left little margin.
     - serious
     - The ECO takes the selects as they are and its own targets give no
       slack margin to the accumulators. The paths to ``u_lms/railed*``
       and to ``u_lms/gain_acc*`` and ``delay_acc*`` are read on 1.2's
       sign-off timing beside 1.1's.
     - release 1.1 at SS on sign-off's extraction (run R26): worst setup
       slack +40.5 ps into ``gain_acc`` and +56.0 ps into ``delay_acc``;
       sign-off slack of release 1.2 at SS, TT and FF (run R27)
   * - DR-31
     - A bound of 60 cells assumed one term merged into the read tree,
       while the method copies the new netlist from each changed register
       back to the first equal net, and the frozen exception ``u_cfg/_*``
       hid about 2,970 cells.
     - moderate
     - The bound is derived from the cone that the method copies, and the
       exceptions list the new registers and the removed cells by name,
       written from the cone report by ``scripts/frozen_except.py``.
     - frozen check and goals of release 1.2
   * - DR-32
     - Release 1.2 signs off at +0.6 ps of setup at SS, and its ECO took
       2.3 ps from ``u_nco/phase_top[0][0]`` to ``u_nco/minus_sine[0][8]``,
       a path that it did not touch. A like change from the spare stage
       fails sign-off, with no cell allowed to move.
     - serious
     - The stage swaps the threshold of combinational cells of release 1.2
       in place, until setup at SS and hold at FF keep the timing ECO's
       5 ps margin, with a bound of 150 cells resized derived from the
       endpoints near the margin (specification section 17.7). The 2.3 ps
       is traced to a net or clock branch before the stage runs.
     - timing report of the spare stage on its extraction; sign-off slack
       of release 1.3 at SS, TT and FF
   * - DR-33
     - A grid that skips the tiles over macros and halos does not reach the
       deep ends of the 12 um snapshot channel and of the coefficient
       channels, more than 40 um from any tile clear of a macro.
     - moderate
     - Each channel between macros gets groups on its centre line, and only
       places without free sites are left out (specification section
       17.2).
     - group map script, every standard cell within 20 um of a group
   * - DR-34
     - A bound on nets rerouted taken from the touched nets alone fails,
       since the router also moves neighbouring nets: release 1.2's stage
       routed 369 nets and sign-off counted 618 changed.
     - moderate
     - The nets of cells that abut a spare are routed again as in release
       1.2 (none outside the lane fences, by the padding), and the bound is
       the nets that the stage routes again times the measured ratio of
       1.67: 780 x 618 / 369 = 1,306, set at 1,350 (specification section
       17.7).
     - sign-off goal ``nets_rerouted`` of release 1.3
   * - DR-35
     - A spare flop on a gated leaf is clocked one edge in 16 behind a lane
       FIFO entry gate, or only on a write behind a cfg register bank gate,
       so it cannot serve a register that loads every cycle.
     - serious
     - Only leaf nets that no clock gate drives, anywhere from the clock
       port, are eligible, and never a capture column.
     - group map script (leaf net and its driver for each spare flop) and
       the clock report
   * - DR-36
     - Spare flops left off the chains break the requirement of scan shift
       on every flop, and each later use of one would need a scan enable, a
       scan input and a chain cut in metal.
     - serious
     - Both flops of a group are stitched into the nearest chain of their
       own clock, with the scan enable of the nearest enable leaf.
     - scan shift script through every chain, with the new lengths
   * - DR-37
     - The first trial of the stage (run R28a) stopped in its third
       incremental route pass with DRT-1231 at
       ``u_a_match/line_b[14][4]/D``, 1.8 um from a spare. The pin's net
       kept release 1.2's wire, which has a point on the gcell line
       x = 96.9 um inside the pin's box, the failure that the timing ECO
       mends (run R13). The fallback of a whole route would change every
       wired net, far beyond the bound on nets rerouted.
     - serious
     - The stage routes again, from no wire, every net with a point on a
       gcell line inside one of its own pins (197 on release 1.2's
       database), the bound on nets rerouted counts them, and the stage
       fails where the incremental route stops, with no whole route.
     - route of the spare stage in run R28, with 0 violations; sign-off
       goal ``nets_rerouted``
   * - DR-38
     - The leaf score left out hold at QN, and each chosen leaf is routed
       again whole. In R28a both cfg groups took the leaf that launches
       release 1.2's worst hold path at FF (+5.6 ps, ``u_cfg/lms_cfg[19]``
       to ``u_lms/delay_limit_mask[34]``), whose branch to that flop
       carries 5.3 ps, so a rerouted branch 0.6 ps faster misses the 5 ps
       margin, which no threshold swap can restore.
     - serious
     - The score takes the least of setup and hold at D and QN of every
       sink, and leaves that keep less than 15 ps are passed over where
       another is within reach. Keeping the leaf's wire and routing only
       the new branch was not done.
     - spare stage report (leaf and score of each group), the timing
       stage's hold figure and sign-off hold at FF
   * - DR-39
     - In R28a the 85 groups took 44 leaves, four groups on each of three
       of them; one leaf's span grew from 16.7 to 50.2 um and its load by
       about 47%, delaying its 30 sinks by about 1.9 ps at FF and 3.5 ps at
       SS. The plan's figures gave leaves 40 to 50 fF, where they carry 9.5
       to 33 fF.
     - moderate
     - Of the leaves within reach that keep 15 ps, the one carrying the
       fewest groups so far is taken; the specification gives the measured
       loads.
     - stage report (67 leaves, at most 4 groups on one, in R28); clock
       report of release 1.3
   * - DR-40
     - The stage's site rule differed from the specification (two groups
       in each fence against one, the lattice half a step in from the
       corner, five points in a coefficient channel where the plan asked
       for seven, fill cleared over 10 um and 6 rows against 8 um and 3
       rows), so the plan's site count did not describe the build.
     - minor
     - The specification gives the rule that the stage runs and the site
       counts of the run.
     - stage report's site counts against specification section 17.2;
       group map script at 20 um
   * - DR-41
     - Every spare pin is on M1, and no net of release 1.3 touches a spare
       output. The spare gate that drives the new term into
       ``u_lms/_12425_`` (``spare_g04_nand2_0``) gets a V1 via on its M1
       pin, sign-off files the via under both
       metals that it joins, and a held M1 reports a new shape. The supply
       grid lies on M1, M2 and M5 as well as M6 and M7, so the supply
       layers cannot be held as layers either.
     - serious
     - The frozen table of release 1.4 holds M6, M7, V5 and V6, and M1 is
       not held, since every V1 landing changes it (specification section
       18.4). The supply wiring on M2 to M5 is held as special wiring in
       the scratch route, so the router cannot change it, and the grid and
       drop checks judge it.
     - sign-off's frozen, grid and static IR drop checks of release 1.4
       (run R30c)
   * - DR-42
     - Release 1.3's worst hold is +2.2 ps at FF
       (``u_frac_delay/product_e[4][5]`` to ``product_e[5][6]/SI``, QN
       wired to SI). Its capture leaf loses about 1.7 ps per fF, and new
       wire beside a clock net adds about 0.12 fF per um (release 1.2's
       trace), so about 11 um of new wire beside that leaf on M4 or M5,
       where clocks run, takes it below 0 ps, with no threshold swap
       allowed and no cell on the path to slow.
     - serious
     - Every clock shape on M4 or M5 within 10 um of the change gets a
       routing blockage one track wider on each side in the scratch route,
       so no changed net runs beside a clock wire there. A rule of double
       spacing on M2 to M5 left 684 violations after the router's first
       iteration in a first trial, and 5 after ten with it on M4 and M5
       only. Setup at SS, hold at FF and shift hold are read on the
       extraction of the spliced database before it is accepted. The
       changed nets' pins lie about 40 um or more from that leaf's group,
       and the change puts no wire on M6 or M7. M2 and M3 carry clock leaf
       stubs too, which DR-48 covers.
     - timing report of the splice stage on its extraction (run R30:
       setup +6.0, hold +2.2, shift hold +2.2 ps, as in release 1.3);
       sign-off hold at FF in func and shift (run R30c)
   * - DR-43
     - The cones are named as in the RTL, but the netlist has
       ``u_cfg/s_axi_rdata[4]``, ``[16]`` and ``[17]`` for the read data
       bits, and ``adapt`` survives only as the lms port net
       ``adapting``, so an edit list written from the RTL names nets that
       do not exist.
     - moderate
     - Every edit names a netlist object found by query on release 1.3's
       final netlist, with the RTL signal that it carries, and sign-off's
       equivalence check on the edited database proves the list before the
       route. A first list with a wrong CONTROL read select failed it at
       ``u_cfg.s_axi_rdata[4]``, and the select was found again by a
       corrected net search.
     - sign-off's equivalence and rtl checks on the edited database before
       the route (6 of 6 items, 7,416 registers; rtl 7 of 7); the same on
       the final database (run R30c)
   * - DR-44
     - A bound on nets rerouted taken from the 11 new nets alone fails,
       since sign-off counts by name every net whose pins change, tie nets
       included.
     - moderate
     - The bound is the count of nets whose pins the edit list changes,
       tie nets included: 11 new nets, 14 that gain pins and 4 that only
       lose them, 29 in all (specification section 18.6). Every other net
       is held in the scratch route, so no ratio for moved neighbours is
       added.
     - sign-off goal ``nets_rerouted`` of release 1.4 (run R30c)
   * - DR-45
     - The cfg spares hang on ``clknet_2_0_0_clk_cfg_regs``, a level-2 net
       of the clk_cfg tree, so the read-back path of CONTROL [4] (QN and
       two spare gates) launches early into the late capture of the gated
       read bank.
     - moderate
     - The path's hold at FF was estimated on release 1.3's sign-off
       parasitics before the edits were fixed: launch clock 108.4 ps,
       clock to QN 31 ps, capture clock 123.6 ps and 8 ps uncertainty,
       about 30 to 50 ps with the gates. The BUFx4 of g04 and of g05 stay
       free for a hold edit on that path.
     - per-net timing of the splice stage; sign-off hold at FF (run R30c)
   * - DR-46
     - The hold term was first given to the lms group g06 at (115.3,
       118.0) um, the group at the centroid of ``u_lms``. On release 1.3's
       placement the term's gate ``u_lms/_12425_`` stands at (110.9, 99.5)
       um and its inputs (both rail flags, ``control[0]`` and
       ``control[4]``) between x 88 and 101 um beside the cfg groups, so
       from g06 the term needs four input nets of 31 to 40 um and an output
       net of 23 um.
     - moderate
     - The term uses g04 at (86.4, 101.3) um, with input nets of 1 to 16 um
       and one output net of about 26 um to ``u_lms/_12425_``; the flop
       and the read terms use g05 (specification section 18.2).
     - spare map of release 1.4 (spares taken with their nets); net lengths
       of the splice stage (run R30c)
   * - DR-47
     - PARAMS revision 2 clears bit 16, whose revision term is
       ``A1 & A2 & A3`` of release 1.2's AO32 ``u_cfg/eco_rail_13``. Every
       net at which that term could be cut uses M6 or M7, so any cut
       changes the pins of a net with wiring on held layers. The first
       trial of the edit stage took the wiring off every net whose pins
       change, destroyed the M6 and M7 wiring of such a net and failed the
       frozen check.
     - serious
     - The term is removed by tying one AO32 input low: ``eco_rail_13`` A1
       leaves ``u_cfg/_1154_`` and joins the tie net of g37, the group
       nearest it, so bit 16 needs no gate. A net wired above M4 that only
       loses pins is not routed again, and only its branch to the departed
       pin is pruned, on M1 to M4, with shapes joined to wiring above M4
       kept. ``_1154_`` is the only such net; it keeps its M6 and M7
       wiring and loses 5 of its 157 shapes. The tie nets and ``freeze``
       were pruned too in a second trial, and their kept wiring over the
       freed spare pins left 19 violations after the route, so they are
       routed again whole.
     - edit stage report (shapes pruned per net); sign-off's frozen and
       equivalence checks of release 1.4 (run R30c)
   * - DR-48
     - The route guards clock wires on M4 and M5 only, on the premise that
       M2 and M3 carry none. The database holds 1,219 um of clock wire on
       M2 and 2,966 um on M3, leaf stubs down to the clock pins, 329 and
       791 um of it within reach of the change, among them the upper tree
       net ``clknet_2_1_0_clk_core_regs`` behind release 1.2's 2.3 ps. A
       changed net may run beside them with nothing to bound the load it
       adds.
     - serious
     - The guards stay on M4 and M5, since blockages around every clock
       stub on M2 and M3 would close the pin access of the cells beside
       them. The added load is bounded by a check of the project's own
       (``scripts/clock_load.py``, ``make clock-load``): no clock net of
       release 1.4 may carry more than 1.3 fF above release 1.3's on
       sign-off's parasitics at FF, from the +2.2 ps of hold at about
       1.7 ps per fF. It fails on release 1.2 against 1.1 (4 nets over,
       +2.60 fF at worst).
     - own check ``clock-load`` on release 1.4 (run R30c: +0.064 fF at
       worst, 528 clock nets)
   * - DR-49
     - The four-state reset simulation of the project runs on the RTL, so
       it never sees the reset term that the metal change builds on D of a
       spare flop with no reset pin. Equivalence proves the next state from
       matching states, and gate-level simulation starts at random, so no
       check judges an unknown ``control[4]`` after the clk_cfg reset on
       the netlist.
     - moderate
     - The reset simulation also runs on a release's final netlist
       (``scripts/reset_sim.sh --netlist``, ``make reset-sim-netlist``, an
       own step of every release), with the kit's cell models and the tap
       count from the top level's default. ``scan_out`` is watched on the
       RTL only, since a stitched chain may end on a flop without reset
       (chain 15 ends on a lane B capture flop, unknown while fclk_b is
       stopped). The reset term forces D to 1 at every clk_cfg edge of the
       reset, on a leaf without a clock gate (specification section 18.2).
     - ``scripts/reset_sim.sh --netlist`` with each release's bench on the
       final netlists of run R31 (1.1 to 1.3) and trial R31b (1.4, equal to
       R30c's): each passes with 2,928 checks and fails without the clk_cfg
       reset; a copy of 1.4's netlist with the cfg reset term of
       ``spare_g04_aoi22_0`` tied off, or with D of ``spare_g05_sdfh_0`` on
       its own QN, fails on CONTROL 000000X0 after the clk_cfg reset. The
       own step ``reset-sim-netlist`` of R31b and CI's ``reset-sim-placed``
       run it too
   * - DR-50
     - The PARAMS select of bit 17 is ``u_cfg/_1911_ & u_cfg/_2626_``,
       which are read multiplexer terms of bits 12 and 1 rather than
       factors of a PARAMS decode. Their AND within the OKAY group equals
       ``read_word == PARAMS`` only because PARAMS is the one word that
       both select, and it brings paths from core data and the coefficient
       macros into bit 17.
     - minor
     - Kept: the equivalence check proves it on the routed database, and
       bit 17 keeps +122.5 ps of setup on the stage's extraction. A later
       metal change that touches bits 1 or 12 of the read multiplexer must
       take the select again.
     - sign-off's equivalence check of release 1.4 (run R30c)
   * - DR-51
     - The sign-off configuration allowed 30 rerouted nets while the
       specification's bound is 29.
     - minor
     - The goal ``nets_rerouted`` is 29, the count of nets whose pins the
       edit list changes.
     - sign-off goals of release 1.4 (run R30c)
   * - DR-52
     - The interface gives no outcome for a CONTROL write against a
       clk_cfg reset. A write accepted just after the reset is first
       sampled still sets ``register_write`` for one cfg cycle, so bit 4
       takes the written value until the cfg reset leaf clears it, and the
       write's response is lost with the reset.
     - minor
     - A collision row in the interface, section 4, gives the outcome.
     - testbench ``resets_alone`` (clk_cfg reset while held)
   * - DR-53
     - The router of the scratch session holds every other net as special
       wiring and does not check corner spacing against it: a check of the
       scratch database finds no violation where a check of the spliced
       database finds 8 between a changed net and a held one (run R30a).
       Sign-off's routing check failed on 2 corner spacing misses on M2 and
       6 on M3, and its DRC on one each of M2.S.6 and M3.S.6.
     - serious
     - The stage checks the spliced database around the changed nets with
       the router's checker, as sign-off's routing check does, and turns
       each violation naming a changed net into a blockage of 60 nm for the
       next scratch route, for at most six rounds; the scratch route stops
       after 20 iterations. In run R30b and its fifth round (R30c) the
       misses went from 8 to 3, 1, 1 and 0. Earlier trials with blockages
       of 80 nm and the full 64 iterations, with the held nets named beside
       a changed net routed again too (8 to 13, the misses spreading to
       their neighbours), or with less global route capacity on M2 and M3
       (10 in the first round), did not converge.
     - the stage's check rounds; sign-off's routing and DRC checks of
       release 1.4 (run R30c)
   * - DR-54
     - Release 1.4's sign-off reads the synthesized netlist of its patched
       copy as the reference of the equivalence check, and no stage of the
       metal change builds it. The trials ran on a build where it had been
       made by hand, so ``make signoff`` of a clean checkout (run R31)
       reached the sign-off of 1.4 without the copy's ``design.json`` and
       netlist, and every check but one stopped with an error.
     - serious
     - The 1.4 part of ``make signoff`` is the target ``hor-signoff``,
       which builds the copy's synthesis before the final stage, the
       pictures and the sign-off.
     - trial R31b (``make hor-signoff`` with 1.4's build folder emptied);
       release run R32 (``make signoff`` of a clean checkout: SIGNOFF PASS
       on release 1.4's configuration, 29 checks)
   * - DR-55
     - Both lanes run at their steady fill, and at core edge n a wrong
       marker word, an underflow or a reset of one lane alone restarts the
       read sides. Lane A's read pointer moves from 31 to 5 (Gray 10000 to
       00111) in one cycle. With fclk_a 300 ps after clk_core, bits 2 and 0
       reach ``read_pointer_sync`` 100 ps after edge n and the other bits
       500 ps after it, inside the one-period bound, so the first stage takes
       10101 (25). With the write pointer at 9 the full compare matches, and
       ``overflow`` is set though the FIFO never held more than 9 words.
       STICKY [3] is set and the read sides restart again. After a reset of
       the other lane alone the flag stays set, so a later real overflow of
       the lane is never reported.
     - serious
     - Release 1.5: ``read_restart`` from lane_align, high from a restart to
       three edges after the last one, crosses through a two-flop
       synchronizer into each lane, which registers its full compare once
       more and clears ``overflow`` while the synchronized restart is high
       (specification, sections 6 and 19.1). The restart crossing is bounded
       at 700 ps, since clock skew between the pointer and restart registers
       comes off the mask's margin (DR-57).
     - ``make crossing`` (every crossing wire skewed inside its bound at
       nine phase pairs: fails on the RTL of 1.1 to 1.4 with false
       overflows, passes on 1.5); testbench run registers of release 1.5
       (a second overflow and an overflow after the other lane's reset are
       reported)
   * - DR-56
     - The crossing declaration of the read pointer names
       ``u_lane_align/rd_bin*``, every binary pointer bit of both lanes,
       because synthesis keeps one Gray bit in a binary register. A later
       merge or edit that fed a binary pointer bit into
       ``read_pointer_sync`` would pass sign-off's crossing check, though
       that is the fault the check exists to find.
     - moderate
     - Each crossing is declared per lane, from the registers that reach
       its first stage in the netlists (bit 4 of each lane's Gray pointer is
       ``rd_bin[lane][4]``) to that first stage.
     - ``signoff run --only crossings`` of every release's configuration on
       its final database
   * - DR-57
     - With the restart crossing bounded at one core period like the
       others, fclk_a reaches lane A's ``read_pointer_sync`` 60 ps after its
       ``restart_sync``, ``full_seen`` and ``overflow`` flops, the restart
       wire takes 870 ps and three pointer bits 10 ps. A wrong marker word on
       lane B moves lane A's pointer from 31 to 5. The first stage takes the
       mix 10101 20 ps after the edge, the restart is taken one fclk edge too
       late, and ``overflow`` is set falsely at 842 to 866 ps of fclk phase.
     - moderate
     - The restart crossing is bounded at 700 ps without clock latency, which
       leaves 188.9 ps for the skew at both ends against 80 ps for each
       clock.
     - sign-off's timing of release 1.5 (the bound in
       ``func_restart_mask.sdc``); crossing simulation without skew in
       ``make crossing``
   * - DR-58
     - A wrong marker word on lane B restarts the read sides while lane A's
       forwarded clock runs at twice the rate. The full compare of the first
       fclk cycle after the restart still uses the old pointer, and it is a
       real full, but the synchronized restart masks it, or sets and clears
       the flag within one fclk cycle, and STICKY [3] is not set. Release 1.4
       reports it.
     - moderate
     - None in the RTL. The restart has emptied the FIFO already and the
       overwritten words lie behind the new read pointer, so no word is
       popped out of order. The case is stated in the specification, section
       19.1.
     - scratch simulation of the reader (3 of 150 real full compares within
       two fclk cycles of another restart were not reported)
   * - DR-59
     - The metal stage prunes a net that only loses pins by taking off leaf
       shapes. Where a wire runs on over a freed pin and drops to it with a
       via, the via touches two wire segments and is no leaf, so it stays on
       the pin that the edit gave to another net. The tie nets of release
       1.5's fence groups g00 and g01 kept such vias and left shorts on M1
       and M2 with the new nets (run R34), and a tie net routed again whole
       among the crowded fence pins did not converge in six check rounds.
       A pin counted on M1 alone, so a via landing on a scan flop's D pin
       on M2 looked unused: with a rule for such vias added, five tie nets
       were left open (sign-off's routing and LVS checks, run R35).
     - serious
     - A via is taken off where one of its two landings touches no other
       shape and no pin; a pin counts on every layer of its shapes; the
       stage stops if pruning would part two pins that the wiring joined
       (seen to stop on a copy that takes off every via). Release 1.5
       prunes every net that only loses pins (``PRUNE=all``), so the six
       tie nets keep their wiring. Release 1.4's edit stage gives its
       database byte for byte with these rules.
     - the check rounds of release 1.5's metal stage (7, 1, 2, 0, runs R35c
       and R36); sign-off's routing and LVS checks of release 1.5 (R36);
       release 1.4's metal stage again to R32's database byte for byte (R36)
   * - DR-60
     - The metal stage routes again whole every net that gains pins. Three
       scan-out nets that gain a pin in release 1.5
       (``spare_g00_scan_1``, ``spare_g02_scan_1``, ``spare_g70_scan_1``)
       are wired on M6 and M7, which a metal-only change keeps, and lost
       their V5 and V6 vias; sign-off's frozen check failed on M6, M7, V5
       and V6 (run R35).
     - serious
     - A net that only gains pins and is wired above M5 keeps its wiring
       whole. The scratch route holds that wiring as the special wiring of
       a scratch-only net, keeps the net's driver and the pins gained, and
       routes a branch from the driver to each of them, which the splice
       appends to the kept wiring. (Held as the net's own special wiring,
       the wiring was neither routed to nor avoided, and a neighbour was
       routed across it.)
     - sign-off's frozen check of release 1.5 (11 of 11, M6, M7, V5 and V6
       included, runs R35c and R36)
   * - DR-61
     - Release 1.5's equivalence check read the synthesis of its patched
       copy, whose units with unchanged RTL came out differently from those
       that the layout was built from (the first halfband group, among
       others), and left 8 of 7,422 registers undecided, which fails.
       Synthesis of the same RTL is not repeatable from one copy of the
       design to the next, since its internal names, and with them the
       order of mapping, depend on the whole design.
     - moderate
     - The reference is spliced from two syntheses (``make
       rm-reference``): the top and the lane units whose RTL the patch
       changes from 1.5's copy, every other unit from 1.4's. The script
       stops on an instance that no module holds and on a unit whose ports
       differ between the two (both seen).
     - sign-off's equivalence check of release 1.5 (6 of 6, 37 s on R34's
       database; 6 of 6 in release run R36)
   * - DR-62
     - A mixer whose ``iq_valid`` takes 1 at reset (``rtl/mixer.sv``, the
       reset arm of the valid pipe) passed every CI step at commit 9ed5bc7.
       The halfband takes the high ``iq_valid`` at edge 17 of a core reset,
       and ``east_iq_valid`` is high for one cycle after edge 20, with
       ``east_iq`` zero, long before any pair can align. The bench's east
       output check only asks that ``east_iq`` read zero until the next
       valid output, and takes that pulse for one.
     - moderate
     - None in the RTL. The bench checks in every run that
       ``east_iq_valid`` is low after edges 1 to 35 of every core reset,
       power-up included (specification, sections 3.2 and 8.3), and fails
       a run in which no core reset was followed that far. The second
       testbench keeps the same check in its own runs. The fault is
       planted by sign-off's faults check in every release's
       configuration.
     - faults check, ``fails = "bench"``, with
       ``tests/faults/mixer_iq_valid_reset.patch``: the bench fails on the
       copy with the fault ("east_iq_valid 1 after edge 54 of a core
       reset") in the configurations of releases 1.1 to 1.5, and passes
       18 of 18 on the RTL of each.
   * - DR-63
     - The cause of DR-62, a test that reads an output's data after a reset
       but not the value given for it, left three more rules of
       specification section 3.2 open. Neither testbench checked
       ``east_iq_valid`` after a lane reset until realignment, the SLVERR
       window of core-side accesses at its edges P + 1 and Q + 4, or the
       register file and SNAP_DATA through a core reset. An alignment
       register cleared one edge late, a core reset state registered once
       more in cfg, and SNAP_DATA cleared by a core reset each pass the
       bench.
     - moderate
     - None in the RTL. Every run of the second testbench ends with a lane
       reset while ``east_iq_valid`` is high and two core resets of the
       minimum length with accesses at P, P + 1, Q + 4 and Q + 5. It checks
       ``east_iq_valid`` low from edge 21 of a lane reset to 40 edges after
       its release, each core-side response against the reset samples of
       the five edges before its accept, and 12 registers before and after.
       A run that reaches none of these fails.
     - second testbench, every run, on the RTL of releases 1.1 to 1.5
       (sign-off's coverage and mutants checks). With
       ``tests/faults/lane_align_restart_late.patch``,
       ``cfg_core_reset_late.patch`` or ``snap_data_core_reset.patch`` each
       of its runs fails and the bench passes.

DR-16 to DR-18 come from a reading of the changed floorplan (section 9 of
the specification: coefficient row from the west core edge, both lane
fences above it) against the requirements and the record of run R09, by a
reader with no part in the change. It confirmed the outline, the height and
width conditions, the macro positions, the fence positions and the pin
groups, and did not check the power grid or the congestion east of the
fences, which global routing of run R11 shows.

DR-19 to DR-23 come from a reading of the recovery plan of release 1.1
(specification section 8.4, with sections 3.2, 8.2, 10 and 13) against the
requirements and the record of runs R14 and R15, by a reader with no part in
the plan, who worked concrete cases on paper. Cases worked without a fault:
a clk_cfg or forwarded-clock reset alone, an AXI access in the first cycle
after each reset, the loop at 12 of 13 cycles, the east input window with
the bank at 215 ps, and the capture window with RVT flops (budget margins
256 ps setup and 43 ps hold).

DR-24 to DR-26 come from a reading of three unit changes proposed after
release 1.1 (a mixer on one carry-save tree a product, a halfband without
its pre-add stage, an a_match ring of gated entries) by a reader with no
part in them. The reader simulated old against new RTL in Icarus: a_match
over 20,000 cycles with core resets for N_TAPS 6 to 10, mixer and halfband
over 200,000 cycles with full-range operands, all bit-exact, and worked the
widths, the flush edges and the clock gate rules on paper. Only the mixer
change was kept.

DR-27 to DR-31 come from a reading of release 1.2's change (sections 3.2,
4.4.1 and 16 of the specification, sections 2 to 4 of the interface) against
the requirements and the record of runs R24 and R25, by a reader with no
part in it, who worked cases cycle by cycle from the RTL patch. Cases worked
without a fault: the first STICKY read after a core reset (accepted at the
first cfg edge at least 5 core edges after the port is released, it reads
[6:5] as 00), exact-limit sums, DMAX and the PARAMS values, and the scan
chain's inversion with two added flops.

DR-32 to DR-36 come from concrete cases worked through the spare cell plan of
release 1.3 (specification section 17) against the requirements and the
record of run R27. Cases worked without a fault: the reach of the 17 um
lattice with 3 um for a group's extent, the chain's polarity with two
inverting spare flops, and the SLVT share at 90 groups (13.1%).

DR-37 to DR-40 come from a reading of specification section 17 and the
stage's scripts, with the requirements, the record of run R27 and the
placed database of the stage's first trial (R28a), by a reader with no part
in them. Cases worked without a fault, with a tool where named: no group
takes a leaf of release 1.2's worst setup path (the lowest score taken in
R28a was 17.7 ps); the leaf with the worst clock pin slew (54.0 ps at TT, a
probe on release 1.2) was not taken, and two more pins with 10 um of wire
would give about 57 ps; both spares sit on the leaf of the flop that the
chain is cut after in every group (trial database), and the LVT spare's
clock-to-output at FF (31.5 ps against 38.0 ps for RVT) leaves the hop to
the successor about 9.4 ps at worst; four sinks more among about 388 on a
lane clock move the lane's port skew by less than 0.4 ps; sign-off's
structure, equiv and crossings checks passed on the placed trial (run
R28a); the frozen exceptions cover the 170 added clock sinks. DRC was not
run on the trial.

DR-41 to DR-45 come from concrete cases worked step by step through the
plan of release 1.4 (specification section 18), before its edits were
fixed. Cases worked without a fault: a STICKY clear does not depend on the
enable, so a held flag always clears, and GAIN and DELAY loads, ``freeze``,
``east_lms_freeze``, both resets and the cfg-to-core transfer behave with
the hold as with ``freeze``. DR-46 and DR-47 come from the construction of
the edit list on release 1.3's final database, the first from the measured
places of the cells and groups and the second from the first trials of the
edit stage. DR-48 to DR-52 come from a reading of specification section 18,
the interface, the edit list and the stage's scripts, with the requirements
and the record of runs R28a to R29, by a reader with no part in the change,
who worked cases on the edited database and the patched RTL. DR-53 comes
from sign-off of trial run R30a, and DR-54 from release run R31. Cases worked
without a fault, with a tool where named: a railing update at each core
edge around the CONTROL write, the STICKY clear of one flag in either
order, the clk_cfg reset at each cycle of a CONTROL write's transfer (RTL
and netlist alike); scan shift through all 16 chains of the edited
netlist with release 1.3's lengths and polarities (the used flop on a
clk_cfg chain of 207 flops); sign-off's logic group on the edited database;
three bench runs (registers, collisions, resets_alone) on the netlist with
logs equal to the RTL's; release 1.3's worst hold path, whose capture
branch has no wire near the change. DRC, LVS, power and the remaining bench
runs were not run by the reader.

DR-55 comes from a four-state simulation of the project's lane_capture,
sync_2ff and clock_gate with a delay on each read pointer bit, in which 64 of
3,840 restarts at the 300 ps phase set ``overflow``, and from a count over
every mix of old and new bits, which gives false full compares for jumps of 5
to 9 codes at write leads of 9 to 12. A zero-delay simulation cannot show it,
since every bit changes together there. The write pointer was worked through
the same way. It moves by several codes only at a reset of its write side,
which reaches clk_core while the read sides are held, and the crossing
simulation of ``tests/crossing`` skews its bits too without a fault. DR-56
comes from a reading of the crossing declarations against the placed netlist
of release 1.1, in which both lanes, not lane A alone, keep the Gray bit 4 in
the binary pointer. DR-57 and DR-58 come from a reading of the change
(specification sections 3.2, 4.2, 6 and 19.1, the patch set and its RTL) by a
reader with no part in it, who worked cases in a scratch Icarus simulation
of the patched RTL with clock skew and bursts added to the crossing bench.
Cases worked without a fault: back-to-back restarts and resets of either
lane 0 to 7 cycles apart, a core reset of 16 cycles at a random point of
traffic, phases near 0 and near one period with pointer bits at 0.5 ps and
the restart at 888.8 ps (no skew), mixed write pointer samples at lane
resets, 400-word bursts at twice the rate, and the four-state reset
simulation of the patched copy. The edit list, the gate-level netlist and
the testbench patch were not read by the reader.

DR-59 to DR-61 come from the metal stage and sign-off runs of release 1.5
(runs R34 and R35, record ``runs/r35_restart_mask.rst``).

DR-62 comes from a fault planted in the mixer's RTL, worked cycle by cycle
to the east port and run on a copy of the design with sign-off's bench,
coverage and mutants checks.

At commit 51ea703 every bench run named above passes. DR-3 was not met
after the clock tree of run R05. It is met on the routed design from run
R13 on, and in release 1.0 (runs R14 and R15) clk_core skew is 54.3 ps at
SS and 63.2 ps at FF against 80 ps.
