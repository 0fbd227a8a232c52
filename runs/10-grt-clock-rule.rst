=========================================
Run 10: Clock Wire Rule at Global Route
=========================================

.. sectnum::

Run
===

``make grt`` ran every stage from synthesis on the RTL of commit 69ebab6 with
the tree hooks that the run 09 record names as its fix (SRAM clock buffers
at their tree taps, leaf balance), committed after this run. The global route stage was
stopped by hand in hold repair after 65 minutes. The clock-rule trial below
ran on this run's tree database in a session of its own.

Result
======

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - After the tree
     - Global route
   * - Setup WNS and TNS (SS), after setup repair
     - -37.6 ps, -157 ps
     - -55.6 ps, -692 ps
   * - Hold WNS
     - -54.5 ps after 10,712 hold buffers
     - -169.6 ps, repair not converging
   * - Overflow, routing usage, wire
     - \-
     - 0, 19.1%, 1,091,012 um

Cause
=====

After the tree, one path missed by more than 11 ps: the transmit cell
writer's request clock gate, whose enable comes through 15 levels of logic
from the skid entries and whose clock arrives at 244 ps, 267 ps before its
141 registers (511 ps)::

    578.5 ^ u_tx_writer.skid_entry[293]$_DFFE_PP_/QN
   1158.4 v u_tx_writer.request_gate.u_cell/ENA (ICGx1_ASAP7_75t_L)
    -37.6   slack (VIOLATED)

At global route, hold repair stayed at -169.6 ps on scan hops into the
packer's data slots. Rerouting the tree database globally in a session of
its own and comparing every tree cell's arrival with the M5 clock wire
estimate that the tree was built on: 925 of 3,046 tree cells arrived over
30 ps later, the packer's gated branches 157 ps later. The router takes
tree nets through the same layers and detours as signal nets.

Trial
=====

The same global route with a non-default rule on every clock net, each
on this run's tree database:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock rule
     - Tree cells over 30 ps late
     - Worst late arrival
     - Hold WNS before repair
   * - None
     - 925
     - +161.6 ps
     - -169.6 ps
   * - Double spacing, M2 to M7
     - not counted
     - +53.8 ps
     - not taken
   * - Double width and spacing, M2 to M7
     - 0
     - +12.0 ps
     - -44.7 ps

With double width and spacing, setup read -97.3 ps before repair, against
-119.6 ps without the rule. The router dropped the rule on 4 of the clock
nets to relieve congestion (GRT-0273).

Fix
===

``flow/scripts/grt_pre.tcl`` puts the double width and spacing rule on
every clock net before global routing (run 11). The transmit writer's
request registers take a load enable instead of a clock gate (run 12).
