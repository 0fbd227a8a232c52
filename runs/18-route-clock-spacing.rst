=========================================
Run 18: Clock Rule for the Detailed Router
=========================================

.. sectnum::

Cause
=====

The detailed routes of runs 14 and 17 were stopped in their first
iteration with tens of thousands of violations. To see which, the global
route of run 17 was cut down to two windows and routed in detail in
sessions of their own, with the same layer adjustments and clock rule:
window B (95 to 170 um by 0 to 75 um, the south bank row with its SRAM
pins) and window A (105 to 180 um by 90 to 180 um, the densest logic).
Window A was stopped early and gave no count.

In window B, 1,738 of the 1,744 rectangle-rule violations and 211 of the
291 metal spacing violations after the second iteration were on clock
nets. The clock rule of runs 11 to 17 doubled the wire width. The kit
allows only 18, 90, 162 nm and wider steps on M2 (its width table), asks
72 nm of spacing beside any wire wider than the minimum on M4 to M7, and
allows only rectangles on M2 to M7. A double-width clock wire breaks all
three wherever it meets a pin, a via or a neighbour.

The clock rule now keeps the default width and doubles only the spacing
(``clock_2s`` in the global route settings). The same window, routed in
detail with the widths reset, is below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Violations in window B
     - Double width and spacing
     - Double spacing
   * - After iteration 0
     - 4,953
     - 1,853
   * - After iteration 1
     - 2,382
     - 334
   * - On clock nets after iteration 1
     - 2,051
     - 104

Global route
============

``make grt`` on the tree of run 12 with the clock rule above (commit
named in the run table). The clock nets keep M4 to M7.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 17
     - Run 18
   * - Overflow, usage, wire
     - 0, 22.0%, 1,161,576 um
     - 0, 21.6%, 1,138,077 um
   * - Global route stage time
     - \-
     - 10.4 min
   * - Setup WNS and TNS (SS)
     - -226.3 ps, -46,892 ps
     - -217.8 ps, -42,469 ps
   * - Hold WNS
     - -107.5 ps
     - -98.5 ps
   * - Slew and capacitance violations
     - 549 and 16
     - 274 and 7
   * - Design area
     - 39,850 um2, 50%
     - 39,869 um2, 50%

Every register's clock arrives later on global-route parasitics than on
the tree's M5 estimate, by 16 to 156 ps (36 ps on average, 1,974 of
17,269 registers by more than 50 ps). The latest are the receive checker's
parse and output registers, at +153 to +156 ps. Their branch nets after
``clkbuf_2_1_0_u_rx_check`` take about four times their half-perimeter
(388 um of guides for 96 um on ``clknet_2_1_0_u_rx_check.parse_clk``).
The driver stands east of a bank SRAM and four of its five leaves west of
it, and the route goes round the macro's south end and further west on
M4 and M5 instead of crossing it on M5 or M6, which the macro leaves
free. The router needed 12 extra passes to remove overflow, and the
detour most likely comes from them. The worst setup path (-217.8 ps) and
the worst hold paths (-98.5 ps, scan inputs of the same registers) both
start or end on these late clocks.

A trial in a session of its own kept the clock nets on M5 to M7. It
needed 21 extra passes, and setup read -430.3 ps and hold -183.8 ps, so
it was not taken.

The second group of setup misses is the request path from the packer to
the transmit writer's request registers (-134.4 ps), 13 gates and about
300 ps of wire buffers across the die, as in run 16.

Detailed route
==============

Started on this global route with 8 threads.
