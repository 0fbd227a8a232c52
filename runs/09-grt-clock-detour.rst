========================================
Run 09: Clock Net Detour at Global Route
========================================

.. sectnum::

Run
===

``make grt`` ran every stage from synthesis on commit 2cc1e1c, whose host
port registers take a load enable instead of a clock gate (run 07), with
the tree of run 05. It was stopped in the global route stage's hold repair
after 60 minutes.

Result
======

The table below gives the figures after the tree and during global route.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - After the tree
     - Global route
   * - Setup WNS and TNS (SS), after setup repair
     - -31.1 ps, -5,796 ps
     - -16.8 ps, -296 ps
   * - Failing setup endpoints
     - 451
     - 54
   * - Hold WNS during repair
     - -17.9 ps
     - -181.3 ps, not repaired
   * - Hold buffers
     - 14,409
     - \-
   * - Register clock latency (SS), mean and range
     - 511 ps, 475 to 568 ps
     - \-
   * - Overflow, routing usage
     - \-
     - 0, 20.4%

After the tree, the 451 failing endpoints were the transmit writer's skid
entries, which ``host_tx_valid`` reached through the push enable and a tree
of five buffers (about 170 ps) spread along the west edge. That enable was
changed in the RTL after this run (run 08).

Cause
=====

Hold repair at global route stalled on scan hops into bank 14's address
register, with the capture clock 190 ps later than the tree had estimated::

    348.3 ^ delaybuf_69_clk/Y (BUFx12_ASAP7_75t_L)
    567.3 ^ clkbuf_leaf_37_clk/Y (BUFx12_ASAP7_75t_L)
    -160.8   slack (VIOLATED)

At the tree, with the M5 clock wire estimate, the wire from
``delaybuf_69_clk`` to ``clkbuf_leaf_37_clk`` took 12 ps. Global route sent
that net, a delay net of the tree builder with four loads spread over
90 x 70 um, through the central channel on M3 to M5 with 212 guides, and its
wire took 141 ps. The SRAM buffers of banks 12 and 13 also hung 30 to 50 um
stubs on the neighbouring delay net ``delaynet_55_clk``.

Clock routing from M5 upwards (``MIN_CLK_ROUTING_LAYER = M5``) was tried on
this database in a session of its own. The wire of ``delaynet_69_clk`` fell
to 80 ps, but ``delaynet_55_clk`` then detoured over 484 um, global route
took 30 minutes, and timing read -367 ps (setup) and -326 ps (hold). The
setting was not kept.

Fix
===

Each SRAM's BUFx12 now stands at the nearest pin of the tree net that it
taps, so the tree net gets no stub and the buffer drives the way to the
SRAM itself. A leaf balance step also puts BUFx2 chains ahead of leaves
that arrive more than 15 ps before the mean of all registers, so that port
registers sit at the mean. Run 10 carries both.

Not checked
===========

Detailed route was not run on this database.
