====================================
Run 21: One Clock Tree for All Sinks
====================================

.. sectnum::

Cause
=====

In sign-off of run 20 the worst setup and hold paths launched on the
register tree and captured on the clock-gate tree. The tree builder treats
the 164 clock gates like macro sinks. It gives them a tree of their own,
splits the registers off at the first buffer after the port, and balances
the two by delay buffers at the root::

    [INFO CTS-0011]  Clock net "clk" for macros has 164 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 2907 sinks.

The worst setup path of run 20 shows the split. Launch and capture share
only the port buffer, 66 ps of a clock path of 480 ps at SS::

     0.0658 ^ wire19229/Y (BUFx12f_ASAP7_75t_SL)
     0.0982 ^ delaybuf_72_clk/Y (BUFx12_ASAP7_75t_L)
     ...
     0.1983 ^ delaybuf_76_clk/Y (BUFx12_ASAP7_75t_L)
     0.2223 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
     0.0081    clock reconvergence pessimism

The 5% OCV on about 0.8 ns of clock path outside the common part cost about
40 ps, against a reconvergence credit of 8 ps, which is the size of the
setup miss. The hold misses into the bank write-data registers come from
the same split.

Built with ``-no_insertion_delay``, the tree builder makes one tree with the
gates as plain sinks. On run 20's placement, before any balancing, the
ungated registers then arrived at 344 to 434 ps at SS and the gated groups
72 to 176 ps after their gates, up to 604 ps.

Fix
===

The tree is built with ``-no_insertion_delay`` (``CTS_ARGS`` in the flow
settings), and ``cts_post.tcl`` then does the following.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Step
     - What it does
   * - Clock root
     - A BUFx12f just inside the port drives the 130 um to the tree's root
       buffer. The port's BUFx2 took 90 ps over that wire at SS.
   * - Gate taps
     - Each gate hangs on the tree through a BUFx4 of its own, on the net
       whose arrival plus the gate's measured branch comes nearest the mean
       arrival of the ungated registers. A miss at FF counts as much as one
       at SS, scaled by the ratio of the goals, and each um from the gate
       to the net's nearest pin counts 1 ps. Three passes, each with the
       delays last measured, and the goal measured again in each.
   * - Unloaded cells
     - 17 tree buffers that drove only gates or dummy loads are removed.
   * - Fallback
     - Gates still early from every tap get BUFx2 chains: 2 gates, 2
       buffers.
   * - Long leaves
     - A leaf whose clock pins see more than 45 ps of slew is split
       between two copies of its buffer, up to three rounds: 47 leaves.
   * - Leaf balance
     - As before: 1 leaf raised with 2 buffers.
   * - SRAM taps
     - The same tap choice, with a BUFx12 beside each SRAM clock pin fed
       by a BUFx4 tap buffer, and distance counting 0.25 ps per um.

The tap choice (``nearest_tap``, ``settle_taps``) is the one that served
the SRAMs before, generalised to both kinds of sink and to both corners.

Trials
======

The trials below ran the new ``cts_post.tcl`` without timing repair on the
probe tree (``-no_insertion_delay`` on run 20's placement), or the whole
stage where named. They decided the steps above.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Trial
     - Result
   * - Gate inputs moved straight onto tree nets
     - 24 gates landed on one net of the fourth level, and nets of the
       fifth level slowed by up to 84 ps. Group means 446 to 555 ps.
   * - Tap buffers, goal measured once
     - The taps' load moved the ungated mean from 408 to 450 ps, and 117
       gates then took 254 chain buffers. The goal is now measured in each
       pass.
   * - SRAM taps at 1 ps per um
     - Bank SRAMs 0, 1 and 4 came 55 to 76 ps after their goals, since the
       early nets near the north row lie 40 to 60 um away. The first full
       stage stopped in hold repair at the buffer limit (RSZ-0060) after
       17,933 buffers.
   * - SRAM taps at 0.25 ps per um, BUFx12 at the tap
     - Goals met at SS, but the long wire into the 25 fF pin does not scale
       with the corner: the SRAMs arrived late at FF. Hold on SRAM inputs
       summed to -66 ns, against -29 ns with the old tree. With the BUFx12
       at the pin, a tap buffer and the error at both corners, -17 ns.
   * - Taps at most 70 um, or 120 um with the buffer 50 um from its load
     - Meant to cut the slew at gate clock pins. The bank output gates then
       found no tap early enough, their groups came up to 175 ps late, and
       252 leaves took 535 chain buffers. Not kept.

Result
======

The default tree is the clock tree stage of run 20 (commit a7ed6ee, 8
threads). The new tree is this run's stage on the same placement
(``place.odb`` of run 20), on 3 threads: commit ab5cbaf, with 560bace as an
earlier pass without the second split round. Both were measured by one
script, a session per corner, on placement parasitics with the M5 clock
wire estimate. Insertion delay is at the 17,246 flop clock pins, without
derates. Slack is the stage's own report after its repair, with both
corners loaded. The table below compares them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Default tree (run 20)
     - One tree (run 21)
   * - Insertion delay SS, min, mean, max
     - 449, 486, 534 ps
     - 355, 394, 432 ps
   * - Insertion delay FF, min, mean, max
     - 259, 287, 316 ps
     - 214, 238, 266 ps
   * - Insertion delay TT, mean
     - 359 ps
     - 295 ps
   * - Skew (max minus min) at SS, TT, FF
     - 85, 67, 57 ps
     - 77, 55, 52 ps
   * - SRAM clock pins SS, min to max
     - 421 to 504 ps
     - 311 to 412 ps
   * - Clock buffers of the tree builder
     - 2,635
     - 2,610
   * - Delay buffers
     - 77 at the root, 146 BUFx2 in chains
     - none at the root, 4 BUFx2 in chains
   * - Other tree buffers
     - 23 SRAM, 1 port
     - 164 gate taps, 23 SRAM taps, 23 SRAM drivers, 47 leaf copies, 1
       port
   * - Dummy loads of the tree builder
     - 1,413
     - 1,474
   * - Flop clock slew, max at SS, TT, FF
     - 79.3, 74.5, 73.4 ps
     - 52.5, 46.1, 43.3 ps
   * - Flop clock pins over 60 ps at SS, TT
     - 52, 10
     - 0, 0
   * - Hold endpoints before repair, TNS with the 10 ps margin
     - 10,057, -65.5 ns
     - 9,446, -35.0 ns
   * - Hold buffers
     - 10,769
     - 12,929
   * - Setup WNS and TNS after the stage (SS)
     - -16.5 ps, -89.7 ps
     - -2.2 ps, -4.2 ps
   * - Hold WNS after the stage
     - -43.4 ps (SS), -39.9 ps (FF)
     - +14.9 ps (SS), -3.4 ps (FF)
   * - Stage time
     - 12.3 min on 8 threads
     - 11.6 min on 3 threads

Paths
=====

The ten worst setup paths at SS and hold paths at FF after the stage were
taken with ``report_checks -format full_clock_expanded``. Latencies include
the derates. The common point is the last clock pin that launch and
capture share. The table below gives the register paths among them.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 24 12 12

   * - Path
     - Launch
     - Capture
     - Common point
     - Credit
     - Slack
   * - Run 20, setup: 8 of 10 from ``host_rx_ready``
     - port
     - 438 to 450 ps
     - port buffer, 84 ps
     - 0
     - -16.5 to -0.4 ps
   * - Run 20, setup: occupancy
     - 501 ps
     - 442 ps
     - register tree, 464 ps
     - 52.8 ps
     - -0.1 ps
   * - Run 20, setup: into link bank 2
     - 516 ps
     - 456 ps
     - register tree root, 274 ps
     - 30.4 ps
     - 0.6 ps
   * - Run 20, hold: 10 of 10 between descriptor slots
     - 247 to 249 ps
     - 328 to 331 ps
     - ``clkbuf_1_1_0_clk``, 105 ps
     - 13.4 ps
     - -39.9 to -38.0 ps
   * - Run 21, setup: 5 of 10 from ``host_rx_ready``
     - port
     - 346 ps
     - root buffer, 122 ps
     - 0
     - -0.6 to 0.4 ps
   * - Run 21, setup: ``rx_used``, ``free_count``, host skid gate
     - 403 to 434 ps
     - 180 to 357 ps
     - ``clkbuf_1_*_0_clk``, 161 ps
     - 19.0 ps
     - -2.1 to 0.3 ps
   * - Run 21, setup: occupancy
     - 403 ps
     - 349 ps
     - ``clkbuf_5_3_0_clk``, 365 ps
     - 49.3 ps
     - -0.8 ps
   * - Run 21, hold: 10 worst
     - 204 to 227 ps
     - 212 to 272 ps
     - ``clkbuf_0_clk`` to ``clkbuf_2_*_0_clk``, 68 to 112 ps
     - 8.8 to 14.9 ps
     - -3.4 to 6.2 ps

In run 20 a gated and an ungated register parted at the port buffer, with
8 ps of credit on sign-off's worst path. In this run the worst register
paths part at the first branch of the H-tree or below, with 19 ps. Several
of the worst hold paths capture on descriptor slots and the packer's
output registers, which arrive about 60 ps after the launching registers
at FF, and repair covers them.

Not checked
===========

Global and detailed routing, the ECO and sign-off did not run on this
tree, so the slew after routing, port-register skew and the sign-off
slacks are open. The run table gets its row when the full pass runs.

The taps' wires are not limited. The gate clock pins of the bank output
gates see up to 162 ps of slew at SS from tap wires of up to 160 um. Sign-off
checks the 17,246 flop clock pins, not the gates, and the Liberty limit is
320 ps, but the long wires make those gates' branches scale worse with the
corner than the rest.

The new tree needed 12,929 hold buffers against 10,769, although the hold
deficit before repair halved. The old stage's repair stopped with 43 ps of
hold left; this one fixed nearly all of it.

A gate tapped high in the tree is clocked well before the registers that
drive its enable: the host skid gate at 180 ps (early, SS) against 403 ps
at the launching register. Its gating check holds with 0.3 ps after the
stage, and no gating check fails.
