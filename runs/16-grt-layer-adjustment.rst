=========================================
Run 16: Layer Adjustments at Global Route
=========================================

.. sectnum::

Run
===

A trial in a session of its own on the database of run 15: the global
route was done again with the routing capacity of M2 and M3 reduced by
45%, M4 by 25% and M5 to M7 by 10% (the platform reduces every layer by
25%), and timed on its parasitics. The session's router messages were not
kept, so overflow and wire length were not read. Nothing here is
committed.

Result
======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 15
     - Run 16
   * - Setup WNS and TNS (SS)
     - -433.7 ps, -60,883 ps
     - -165.7 ps, -39,629 ps
   * - Hold WNS
     - +3.4 ps
     - -39.3 ps
   * - Slew violations
     - 468
     - 158

Cause
=====

With the low layers dearer, the nets in the bank rows no longer detour,
and the worst paths are now the transmit writer's request registers. Their
load enable starts at a register of the packer in the east column and
reaches the writer in the west column through about 15 gates, where a
buffer tree spreads it over the 141 registers. Which logic between the two
carries it was not traced::

    551.6 v u_aggregator.packer.pack_request_beat[1]$_DFFE_PP_/QN
   1403.7 v place13686/Y (BUFx3_ASAP7_75t_SL)     fanout 26
   1521.3 v u_tx_writer.request_data[35]$_DFFE_PP_/D
   -165.7   slack (VIOLATED)

The path crosses the die in one cycle, which the specification's timing
budget (about 18 to 20 gate levels with wire) does not allow for.

Next
====

The layer adjustments go into the flow's global route settings. The
request path across the die likely needs an RTL change (a register stage on the way
from the packer to the writer's load enable), for which this record is
the reason.
