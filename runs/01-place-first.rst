====================================
Run 01: First Placement of the Block
====================================

.. sectnum::

Run
===

The first placement of the full block took the RTL as it stood at commit
09a716c, with the flow scripts of that time, which were not committed yet.
It ran synthesis, the floorplan with the macro rows and the power grid, scan
swap, global placement with scan stitching, detailed placement and the
setup-only repair of ``place_repair.tcl``. Its figures are kept here from the
run's own log. That log and database were replaced by run 02.

Result
======

Placed setup at the slow corner missed by 14.4 ps on six endpoints, all in
the transmit cell writer. The table below gives the run's figures.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Cells after synthesis
     - 69,907 (16,943 flops, 168 clock gates)
   * - Die and core
     - 306.612 x 270.00 um, core 302.29 x 265.68 um
   * - Utilization at the floorplan
     - 46.1%
   * - Setup WNS and TNS (SS, after repair)
     - -14.4 ps, -71.8 ps on 6 endpoints
   * - Hold WNS (FF, ideal clocks)
     - -12.9 ps, on SRAM ``wd_in`` pins
   * - Overflowed tiles (placer estimate)
     - 1.69%
   * - SLVT share
     - 7.4% of cells

The repair at placement ended as follows::

    final |       0 |      51 |        2 |      0 |     7 |    +0.0% |  -13.786 |   -26315.5 |      -68.4 |      6 | u_tx_writer.skid_entry\[9\]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    tns max -71.84
    wns max -14.37

Cause
=====

Every failing path started at ``host_tx_len`` and ended in the transmit cell
writer's skid entries. The host budget of 518 ps leaves 393 ps of the cycle
after the input delay, and the path spent it in the length checks and the
cell count (an OR chain of eight levels into an XNOR) before the skid flop::

    518.0  518.0 v input external delay
     24.7  553.9 v wire7105/Y (BUFx16f_ASAP7_75t_SL)
     50.6  604.4 v place18779/Y (BUFx12f_ASAP7_75t_SL)
     88.1  692.5 v _070023_/Y (OR4x1_ASAP7_75t_SL)
    ...
     29.5  896.1 ^ _086695_/Y (XNOR2x2_ASAP7_75t_SL)
                 u_tx_writer.skid_entry[9]$_DFF_P_/D   slack -14.4

Fix
===

The cell writer now registers the port inputs as they arrive and computes
the range check, the cell count and the last beat from each skid slot, ahead
of the head select. Run 02 places that RTL.

Not checked
===========

Clock tree, routing and sign-off were not run on this database.
