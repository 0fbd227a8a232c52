===========================================
 Run 11: Hold Repair Stall at Global Route
===========================================

.. sectnum::

Run
===

``make grt`` on the tree database of run 10 (RTL of commit 69ebab6), with
the double width and spacing rule on every clock net (commit ffe3429). The
stage was stopped by hand in hold repair after 70 minutes.

Result
======

The clock rule held the tree to its estimate, and setup closed at global
route but for one path that the RTL of commit 3ca516d removes.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Run 10
     - Run 11
   * - Overflow, routing usage
     - 0, 19.1%
     - 0, 21.7%
   * - Wire, vias
     - 1,091,012 um, 783,903
     - 1,197,349 um, 849,208
   * - Global route time
     - \-
     - 15.6 min
   * - Setup WNS before and after repair (SS)
     - -119.6 ps, -55.6 ps
     - -89.9 ps, -1.0 ps
   * - Failing setup endpoints after repair
     - 73
     - 1 (``u_tx_writer.request_gate`` enable)
   * - Hold WNS at the start of hold repair
     - -169.6 ps
     - -40.5 ps (2,871 endpoints)
   * - Hold WNS and TNS when stopped
     - -169.6 ps
     - -17.4 ps, -103 ps

Cause
=====

Hold repair brought the total from -10,368 ps to -103 ps in about 1,100
iterations, and then added some 650 buffers in 400 iterations without
moving the worst slack or the total::

      1510 |       1 |     649 |            0 |    +0.5% | -17.433 | -103.109 | u_buffer.g_bank[13].u_slice.read_owner$_SDFF_PP0_/SI

The endpoint is a scan input. The same stall showed on the run 12 tree,
where a trial on that database closed the worst hold of -48.7 ps with 765
BUFx2 placed ahead of the failing pins alone.

Fix
===

At global route the resizer repairs setup only, and each pin that still
fails hold, with at least 60 ps of setup slack, gets BUFx2 chains ahead of
it in up to eight rounds (``flow/scripts/hold_chains.tcl``, commit of
run 12). The same chains serve the ECO stage after detailed routing.
