==========================================
 Run 12: Slow Slew Repair at Global Route
==========================================

.. sectnum::

Run
===

``make grt`` from synthesis on commit 3ca516d, whose transmit writer loads
its request registers by enable, with the clock wire rule of run 11. The
global route stage ran twice. The first run was stopped by hand once the
hold stall of run 11 was known, and the second, with hold repair by delay
chains (commit 4621082), was stopped in the resizer's slew repair after
35 minutes.

Result
======

The figures up to the tree are below. The tree stage ends with the
resizer's own hold repair, which stalled on the same kind of scan input as
in run 11.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Cells after synthesis
     - 73,290
   * - Cells, taps and macros at the floorplan
     - 37,367 um2, 46.5% of the core
   * - Setup WNS after placement (SS, ideal clocks)
     - 0.00 ps
   * - Setup WNS after the tree (SS)
     - -0.01 ps
   * - Hold WNS after the tree, hold buffers
     - -48.7 ps (SS), 10,741 buffers, stalled on
       ``u_buffer.g_bank[12].u_slice.sram_address[1]`` scan input
   * - Global route: overflow, usage, wire
     - 0, 22.6%, 1,252,779 um
   * - Global route time
     - 30.6 min, both times

Cause
=====

After global routing, the stock stage repairs slew and capacitance with
the resizer, which reroutes each changed net globally. Here it reached
25,000 of 91,624 nets in 35 minutes, with the router dropping the clock
rule on 48 congested clock nets meanwhile (GRT-0273). In run 11 the same
step took 7 minutes. The cause of the difference was not found.

Fix
===

Run 13 repairs slew and capacitance before global routing, on placement
estimates, and skips the stock step after it.
