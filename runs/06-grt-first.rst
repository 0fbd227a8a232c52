=====================================
Run 06: First Global Route
=====================================

.. sectnum::

Run
===

``make grt`` took the clock tree of run 05 through ORFS's global route
stage: pin access, global route, repair of design and timing with global
route parasitics, and antenna check. The stage took 30 minutes, 20 of them
in hold repair.

Result
======

Global route found room everywhere. The table below gives the router's
final report.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Layer
     - Resource
     - Demand
     - Usage
     - Overflow
   * - M2
     - 1,478,543
     - 317,340
     - 21.5%
     - 0
   * - M3
     - 1,968,301
     - 451,301
     - 22.9%
     - 0
   * - M4
     - 1,514,135
     - 266,516
     - 17.6%
     - 0
   * - M5
     - 1,731,714
     - 228,810
     - 13.2%
     - 0
   * - M6
     - 1,342,058
     - 292,991
     - 21.8%
     - 0
   * - M7
     - 430,422
     - 16,569
     - 3.9%
     - 0

The wire length was 1,060,528 um with 767,353 vias. Timing is given in
the table below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - After the tree (run 05)
     - After global route
   * - Setup WNS (SS)
     - -35.1 ps
     - -67.1 ps
   * - Setup TNS (SS)
     - -88 ps
     - -1,511 ps
   * - Failing setup endpoints before repair
     - \-
     - 928
   * - Hold WNS after repair
     - -26.0 ps
     - -6.7 ps (FF), 6 endpoints
   * - Design area
     - 38,847 um2, 48%
     - 39,009 um2, 49%

Cause
=====

Before repair the packer's realignment window and its ``emit_beat``
register failed first (-140 ps), and repair brought them back near zero.
What was left are the three clock gates whose enable comes from a host port
(run 05) and the splitter's output skid, whose select from
``data_read_pointer`` fans out through three buffers (178 ps) before 17
levels of logic::

    Startpoint: u_splitter.data_read_pointer[0]$_SDFF_PP0_
    Endpoint: u_splitter.host_skid_data[74]$_DFF_P_
      38.40  589.74 v place19588/Y (BUFx10_ASAP7_75t_L)
      54.56  644.30 v place19582/Y (BUFx10_ASAP7_75t_L)
      85.80  730.10 v place19580/Y (BUFx12f_ASAP7_75t_SL)
     ...
     -22.13   slack (VIOLATED)

A second global route of the repaired netlist in a session of its own put
the packer window back at -139 ps (200 endpoints below zero, 185 of them in
the packer), so those paths depend on where their long nets are routed and
have no margin. The host port registers were taken off their clock gates
in the RTL after this run (commit 85dad3b), and the flow was run again from
synthesis on that RTL.

Not checked
===========

Detailed route was not run on this database, because the RTL changed.
