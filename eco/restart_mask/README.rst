.. ===========================================================================
.. README.rst
.. Release 1.5 restart mask patch set
.. ===========================================================================

==================================
Release 1.5 restart mask patch set
==================================

1 Design
========

A restart of the read sides moves each lane's read pointer to its
synchronized write pointer in one cycle, 6 to 9 codes in steady traffic, and
the Gray copy of the pointer takes the jump in the same cycle. The copy
crosses into its forwarded clock through two flops with a maximum delay of
one core period, so the first stage can take a mix of old and new bits. In
releases 1.1 to 1.4 the write side compares that sample for full and keeps
``overflow`` set until its own reset. A mixed sample can therefore set a
false overflow, which restarts the read sides a second time and sets STICKY
[3] or [4], and after a reset of the other lane alone the flag can stay set,
so that a later real overflow of the lane is never reported.

Release 1.5 masks the compare while the pointers move. ``lane_align``
drives ``read_restart``, a register that is high from the edge of a restart
until three edges after the last one:

::

    restart_last <= {restart_last[0], restart};
    read_restart <= restart | restart_last[0] | restart_last[1];

Each ``lane_capture`` synchronizes it into its forwarded clock with two
flops (``restart_sync``), registers the full compare once more
(``full_seen``), and clears ``overflow`` while the synchronized restart is
high:

::

    if (rst_leaf)               overflow <= 0;
    else if (read_restart_sync) overflow <= 0;
    else if (full_seen)         overflow <= 1;

The read pointer and ``read_restart`` are registered at the same core edge.
Only the fclk edge that follows the jump within the crossing's bound can
take a mixed pointer sample, and ``read_restart`` is taken at that edge or
at the next, so the synchronized restart is high by the second edge after
it. A mixed sample reaches ``full_seen`` one edge later than it reaches the
compare, so the flag update that would use it meets the synchronized
restart. Clock skew between the pointer and restart registers comes off
this margin, so the restart crossing is bounded at 700 ps
(``constraints/func_restart_mask.sdc``, specification section 19.1). The
flag is clear after every restart, and the next real overflow sets it again
and is reported. A real overflow within about two fclk cycles of a restart
for another cause is not reported, since the restart has emptied the FIFO
already.

The write pointer moves by more than one code in a cycle only at a reset of
its write side, to zero. The reset port level reaches clk_core through
``flag_sync`` two core edges after it is first sampled, while the jump
leaves the write side after the three reset stages of the forwarded clock,
and the read sides then stay held until the side is seen idle, so a mixed
write pointer sample only moves the held read pointers, whose jumps
``read_restart`` masks. The write pointer therefore needs no change.

Releases 1.3 and 1.4 change nothing in the lane units, so the patch applies
to the copy of release 1.4. ``scripts/eco_copy.sh`` applies the patches of
``eco/rail_flags``, ``eco/hold_on_rail`` and this folder, each folder in name
order, to one copy under ``build/eco/restart_mask``. The patches are listed
in the following table.

===============  ============================================================
Patch            Contents
===============  ============================================================
rtl.patch        ``read_restart`` in lane_align, ``restart_sync``,
                 ``full_seen`` and the flag clear in lane_capture, the wire
                 at the top
tb.patch         testbench checks of release 1.5 (section 3), and the cases
                 read from this copy
===============  ============================================================

The model and the cases are those of release 1.4, since no case reaches an
overflow, and the four-state reset simulation runs unchanged on this copy.

2 Building and checking the copy
================================

The copy is built and checked with the following commands from the
project's root.

::

    scripts/eco_copy.sh eco/rail_flags eco/hold_on_rail eco/restart_mask build/eco/restart_mask
    tests/crossing/crossing.sh build/eco/restart_mask
    signoff run -j 4 signoff/alvinella_lnc_restart_mask.toml --only lock,design,bench,coverage,mutants

``make crossing`` runs the lane crossing simulation of ``tests/crossing`` on
this copy, where it must pass, and on the RTL of releases 1.1 to 1.4, where
it must find false overflows.

3 Testbench checks
==================

A zero-delay simulation takes every pointer bit together, so the mixed
sample itself is shown only by the crossing simulation. The testbench
checks what the flag clear changes at the ports. In the registers run,
after the overflow of lane A at twice the rate, its relock and the STICKY
clear, a second overflow of lane A must set STICKY [3] again, which the
release 1.4 RTL misses because its flag stays set. A reset of lane A alone
for the minimum length then follows, and after the relock an overflow of
lane B must set STICKY [4].
