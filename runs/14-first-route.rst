=======================
Run 14: First Full Pass
=======================

.. sectnum::

Run
===

``make final`` on the frozen RTL (commit 3ca516d) with the scripts of
commit 457e0a2: the tree of run 12, then slew, capacitance and hold repair
before global routing on placement estimates, global routing with the
clock wire rule and no repair after it (``SKIP_INCREMENTAL_REPAIR``), and
detailed routing. Nothing in this run is tuned to close timing. It shows
what the layout gives without the repairs that runs 11 to 13 could not
finish.

Global route
============

Before global routing, the resizer found 2 slew violations on placement
estimates and the delay chains added 2,975 BUFx2 in five rounds. Setup
then read -15.5 ps and hold +6.4 ps. The figures after global routing, on
its own parasitics, are below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Overflow, usage, wire, vias
     - 0, 22.6%, 1,252,511 um, 889,111
   * - Global route time
     - 19.1 min
   * - Setup WNS and TNS (SS)
     - -898.5 ps, -132,052 ps
   * - Hold WNS
     - -76.7 ps
   * - Slew and capacitance violations
     - 1,826 and 60
   * - Design area
     - 39,319 um2, 49% of the core

The worst paths are the write-data buses from the transmit writer into the
south bank row. The placer's BUFx3 drives 111 fF over the bank row, and
the sink's slew reaches 3,100 ps::

     7  111.2  135.0   93.6  798.7 ^ place17143/Y (BUFx3_ASAP7_75t_L)
     1    0.6  121.5 1473.1 2271.8 ^ _083692_/Y (OA21x2_ASAP7_75t_R)
               121.5    0.0 2271.9 ^ u_buffer.g_bank[9].u_slice.sram_write_data[120]$_DFF_P_/D
                            -898.5   slack (VIOLATED)

On placement estimates the same nets met their slew limit. Run 11, whose
stock slew repair on global routes finished, repaired 358 such nets and
closed setup at global route to -1.0 ps.

Detailed route
==============

Detailed routing (8 threads) was stopped by hand in its first iteration,
after about 70 minutes, at 80% of the die with 111,967 violations and
33 GB of memory::

    Completing 80% with 111967 violations.
    elapsed time = 00:58:48, memory = 32600.59 (MB).

It was not converging at a rate that would have finished in the session,
and the layer adjustments of run 16 change the routing it would give.
Where the violations lay was not read. No GDS, hand-off views or full sign-off run came from this run.

Next
====

A trial on the same tree (run 15) splits every wire over 50 um before
global routing, so that a detoured net cannot reach these loads. Closing
timing needs either that or a repair on global routes that finishes.
