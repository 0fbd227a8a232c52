==========================================
Run 13: Global Route without Slew Repair
==========================================

.. sectnum::

Run
===

``make grt`` on the tree database of run 12, with the slew and
capacitance repair moved ahead of global routing, on placement estimates,
and the stock setup repair kept after it. The stage was stopped by hand in
setup repair after 52 minutes. The scripts of this run were not committed.

Result
======

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Slew violations before global routing
     - 2, repaired with 5 buffers
   * - Global route: overflow, usage, wire, time
     - 0, 22.5%, 1,249,465 um, 21.5 min
   * - Setup WNS and TNS before repair (SS)
     - -593.2 ps, -81,275 ps on 1,280 endpoints
   * - Setup WNS when stopped
     - -435.9 ps after 1,640 iterations

Cause
=====

The worst endpoints were SRAM inputs of the buffer banks. Placement
estimates showed 2 slew violations where the stock repair on global
routes found 358 in run 11: the routed nets into the SRAM pin channels are
far longer than their estimates, and only a repair on global-route
parasitics sees them.

Fix
===

None in this session. Run 14 routes without any repair after global
routing, to give a first layout and sign-off run. The repair after global
routing has to become fast enough to run (run 12) before timing can close.
