===============================
Run 05: Balanced Gated Branches
===============================

.. sectnum::

Run
===

``make cts`` on the placement of run 02, with the SRAM clock buffers of run
04 and a balance step for the clock gates' branches in ``cts_post.tcl``.
Timing is with placement parasitics, the clock wire estimate of M5 and the
SDC read again after the tree, so the port budgets count from the mean
arrival.

Cause
=====

The block has 168 clock gates, and 15,205 of its 16,891 flops sit behind
them. The tree builder puts the gates on one tree and the 1,686 ungated
flops on another, and balances them by delay buffers. Within a gate's group
the arrivals agreed to 7 ps on average, but the groups' mean arrivals at the
slow corner lay between 398 and 527 ps. The bank output registers came
earliest::

    u_buffer.g_bank\[0\].u_slice.u_output_gate.u_cell   n  128  392.2 ..  404.0
    u_manager.request_queue\[0\].slot\[1\].entry_gate   n   38  525.6 ..  528.0

Hold repair between early and late groups took 11,037 buffers and still
missed by 76 ps (run 04). The tree alone was built three more times to find
the cause. The table below gives what each changed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Tree built with
     - Latency, SS
     - Spread, p5 to p95
     - Hold below 10 ps
   * - Stock settings
     - 392 to 543 ps
     - 71 ps
     - 9,600
   * - Sink clusters of 16 within 30 um
     - 392 to 531 ps
     - 72 ps
     - 9,435
   * - ``-balance_levels``
     - 392 to 543 ps
     - 71 ps
     - not counted
   * - One gate copy for each 32 flops
     - 456 to 582 ps
     - 53 ps
     - not counted

Smaller clusters and ``-balance_levels`` left the groups where they were.
Gate copies moved the gates nearer their flops by 23 ps on average, raised
the insertion delay by 60 ps and spread each enable over up to eight
copies, so they were dropped.

Fix
===

``cts_post.tcl`` now measures each gate's group and puts a chain of BUFx2
ahead of every gate whose group arrives early, to bring it to the mean of
the ungated flops (490.8 ps). The first chains assume 25 ps a buffer, and a
second pass adds what is missing at the measured rate::

    [INFO FLW-0759] Gated branches: 112 delay buffers added, group means 463.4 to 526.7 ps against 490.8 ps.

Result
======

The table below compares the runs before and after the balance, both after
timing repair.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 04
     - Run 05
   * - Register clock latency (SS), mean and range
     - 473 ps, 392 to 543 ps
     - 488 ps, 447 to 550 ps
   * - Register clock latency (FF), mean and range
     - 246 ps, 206 to 292 ps
     - 253 ps, 228 to 292 ps
   * - Port registers against the mean (SS)
     - \-
     - -24 to +50 ps, 9 over 40 ps
   * - Setup WNS and TNS (SS)
     - -58.8 ps, -135 ps
     - -35.1 ps, -88 ps
   * - Hold WNS and TNS after repair
     - -76.3 ps, -8,101 ps
     - -26.0 ps, -165 ps
   * - Hold buffers
     - 11,037
     - 12,625
   * - Cells, area without taps
     - 86,117, 12,743 um2
     - 87,814, 12,862 um2

Setup now fails only at three clock gates whose enable comes straight from
a port, plus five endpoints within 1 ps::

    u_tx_writer.skid_slot[0].entry_gate.u_cell/ENA   1172.94  1207.99  -35.05 (VIOLATED)
    u_tx_writer.skid_slot[1].entry_gate.u_cell/ENA   1178.44  1206.39  -27.95 (VIOLATED)
    u_splitter.u_host_gate.u_cell/ENA                1147.21  1169.82  -22.61 (VIOLATED)

Each of these gates clocks 155 to 203 port registers, so it sits about
100 ps above them in the tree, while its enable arrives 518 ps after the
mean from ``host_tx_valid`` or ``host_rx_ready``. No tree setting mends
that. The registers need an enable that does not come from the port in the
same cycle, or no clock gate.

Hold repair still adds 12,625 buffers. Nearly all of the 9,400 endpoints
below the 10 ps margin miss it by under 20 ps. Most are scan hops from one
gated branch to another, where 5% derate on about 490 ps of insertion delay
outweighs a flop's clock-to-output. The hold that was left is on such hops.

Not checked
===========

Clock slew at the typical corner was not measured (the slowest register
clock pin has 120 ps at SS). A scan order that follows the clock branches
was not tried.
