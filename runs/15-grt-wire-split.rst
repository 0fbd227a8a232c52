========================================
 Run 15: Wire Split before Global Route
========================================

.. sectnum::

Run
===

``make grt`` on the tree database of run 12 with the scripts of run 14,
except that the slew repair before global routing also splits every wire
longer than 50 um (``repair_design -max_wire_length 50``, 20% slew and
capacitance margins). This change was tried in a separate checkout and is
not committed.

Result
======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 14
     - Run 15
   * - Buffers from the repair before routing
     - 5
     - 5,814 in 4,227 nets
   * - Setup WNS before routing (placement estimates)
     - -15.5 ps
     - -99.2 ps
   * - Overflow, usage, wire
     - 0, 22.6%, 1,252,511 um
     - 0, 21.4%, 1,181,982 um
   * - Setup WNS and TNS at global route (SS)
     - -898.5 ps, -132,052 ps
     - -433.7 ps, -60,883 ps
   * - Hold WNS at global route
     - -76.7 ps
     - +3.4 ps
   * - Slew and capacitance violations
     - 1,826 and 60
     - 468 and 4
   * - Design area
     - 39,319 um2
     - 39,850 um2

Cause
=====

The split did not stop the detours. The worst path is a write-data bit
from the receive writer into bank 1 of the north row, where a BUFx3 that
the split added drives 81 fF::

     3   81.3   66.0   59.3  777.6 v wire33329/Y (BUFx3_ASAP7_75t_L)
     1    1.0  306.4  885.9 1663.5 ^ _092467_/Y (NAND2x1_ASAP7_75t_R)
                            -433.7   slack (VIOLATED)

Its driver stands at x = 121 um and its three loads at x = 120, 77 and
73 um, all near y = 242 um, so the net spans under 50 um. Global routing
gave it 221 guides, nearly all on M2 and M3 (about 520 um), with 73 um on
M4 to M6. Nets along the bank rows appear to be taken round the banks on the low
layers instead of over them.

Next
====

The layer assignment of nets in the bank rows (routing over the banks on
M5 and M6, or layer adjustments that make M2 and M3 dearer there) is the
next thing to try, judged at global route.
