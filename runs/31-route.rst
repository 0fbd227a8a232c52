=============================================
Run 31: Detailed Route and ECO Stage
=============================================

.. sectnum::

Detailed route
==============

The detailed route of run 31 started from the global-route database of
record 31-grt on 14 threads, while other jobs shared the machine, and
ended after 3 hours 11 minutes with no violation by the router's count.
The violations after each iteration were 36,684, 4,080, 2,423, 56, 2, 2
and 0. Iteration 0 took 52 minutes and iteration 1 took 78. The routed
wire length is 1,028,163 um after iteration 2.

The floorplan check (``make check-floorplan``) on this build passes every
item but utilization: 48.0032% of the core at the floorplan against the
check's 46 +- 2. Twelve chains of 1,565 flops each are stitched. The RTL
of commit 00ff3bb reads 48.0199% in the same check.

ECO stage
=========

The ECO stage read the routed database at the stage's own extraction::

    [INFO FLW-0802] before setup WNS     8.0 ps  TNS       0.0 ps     0 endpoints
    [INFO FLW-0803] before hold  WNS    -7.4 ps  TNS     -97.0 ps    50 endpoints
    [INFO FLW-0802] swaps  setup WNS     8.0 ps  TNS       0.0 ps     0 endpoints
    [INFO FLW-0803] swaps  hold  WNS    -3.0 ps  TNS      -9.1 ps     5 endpoints
    [INFO FLW-0831] Vt swaps for hold: 221; clock pins on trunks: 1; pins over their slew limit: 0

The Vt swaps alone left hold 3.0 ps short on 5 endpoints and one register
clock pin on a trunk net, so the stage went on to its repair and route.
It moved that pin to a leaf, added 42 BUFx2 on paths from the input ports
and 17 other cells, and routed 2,590 nets again with 100,776 held. That
route went from 495 violations to 0 in seven iterations. Check round 1
read::

    [INFO FLW-0826] Check 1: 1034 markers, 894 between held nets alone; 140 markers with 153 nets to route again
    [INFO FLW-0802] check 1 setup WNS     8.0 ps  TNS       0.0 ps     0 endpoints
    [INFO FLW-0803] check 1 hold  WNS     2.8 ps  TNS       0.0 ps     0 endpoints

The round's route of 3,771 nets went from 1,284 violations to 56, 46 and
then 15 in each of six iterations, and the stage stopped at 08:21 after 3
hours 17 minutes::

    [ERROR FLW-0810] 15 routing violations after the ECO, 0 before, see .../5_route_eco_drc.rpt.

All 15 are metal spacing on M4 or M5 between a signal net and a clock net
under the clock's non-default rule, for example ``host_tx_data[117]``
against ``clknet_2_1_0_u_splitter.g_data\[10\].data_clk`` on M4, as the 4
of run 30's round were. Why the round's route cannot clear them was not
examined. The round left no layout.

Final layout without the ECO stage
==================================

Since the ECO stage left no layout, the final stage ran on the router's
database itself, in a copy of the build folder with ``AARE_ECO`` at 0, the
setting of commit 3cfcec3 (``make final`` there finds every stage key
unchanged). ``runs/route-31.png`` is its picture (``make picture``).
``signoff run --only slack,clocks,electrical,lvs,routing`` read it on 6
jobs with its own output folder. The lines below are its own, with the
pending reasons cut off and the shift mode's lines, which name the same
endpoints, left out.

::

    PASS  lvs          7 of 7 items passed, 296 s
    PASS  electrical   13 of 13 items passed, 360 s
    PASS  clocks       10 of 10 items passed, 1183 s
    FAIL  slack        30 of 36 items passed, 362 s
            fail hold/func/SS: -0.002319 ns (at least 0), sec_rx_data[110] to u_rx_check.g_skid[1].entry[110]$_DFF_P_/D; 2 of 40274 endpoints miss, by 0.002765 ns in all
            fail hold/func/TT: -0.003365 ns (at least 0), u_buffer.u_read_tree.g_port[0].g_quad[3].data_register[52]$_DFF_P_/QN to u_buffer.u_read_tree.g_port[1].g_quad[2].data_register[2]$_DFF_P_/SI; 4 of 40274 endpoints miss, by 0.009237 ns in all
            fail hold/func/FF: -0.007834 ns (at least 0), sec_rx_data[110] to u_rx_check.g_skid[1].entry[110]$_DFF_P_/D; 52 of 40274 endpoints miss, by 0.107 ns in all
    FAIL  routing      6 of 8 items passed, 979 s
            fail pending/rules/Corner_Spacing/*: nothing fails under the pending row aare_amsdu:routing:rules/Corner_Spacing/*: remove the row
            fail pending/rules/Lef58EolKeepOut/M4: nothing fails under the pending row aare_amsdu:routing:rules/Lef58EolKeepOut/M4: remove the row
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

Setup passes in every mode and corner: +8.0 ps at SS in the functional
mode, +0.127 ns at TT and +0.176 ns at FF, and the shift mode has 3.99 ns
or more. The routing check finds no marker on this layout, so the two
routing rows of ``signoff/pending``, which named run 29's ECO route, are
removed. Its note says that it holds nets under the clock's non-default
rule to the LEF's spacing, which is not the spacing that the 15
violations of the check round break. The hold misses are those that the
ECO stage was to repair (-7.4 ps on 50 endpoints by the stage's own
reading before its Vt swaps), and they stay open in ``signoff/pending``.

ECO stage without a check round
===============================

The ECO stage ran again from the routed database with
``AARE_ECO_CHECK_ROUNDS`` at 0 (an uncommitted setting in its checkout),
so that its check only reports. It repeated the first start's repair (42
port-path BUFx2, 221 cells with a new master, 2,590 nets routed again) and
its route ended with no violation. Its check read::

    [INFO FLW-0826] Check 1: 1034 markers, 894 between held nets alone; 140 markers with 153 nets to route again
    [INFO FLW-0803] check 1 hold  WNS     2.8 ps  TNS       0.0 ps     0 endpoints

``signoff run --only slack,clocks,electrical,lvs,routing`` on its final
layout then passed lvs, electrical and clocks and found hold met at every
corner, and failed routing on 62 corner-spacing markers (1 on M2, 59 on M3
and 2 on M4), the kind that run 29's ECO route left.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off item
     - Without the ECO stage
     - ECO stage, no check round
   * - Setup at SS
     - +8.0 ps
     - +8.0 ps
   * - Hold at FF, TT, SS
     - -7.8, -3.4, -2.3 ps
     - +2.8, +3.3, +5.5 ps
   * - Routing markers
     - 0
     - 62
   * - lvs, electrical, clocks
     - pass
     - pass

Neither layout passes both, so run 32 repairs hold on the global routes
before the detailed route instead (record 32-route).

Not run
=======

The project's layout checks ran on the final layout without the ECO
stage. ``make scan-shift`` shifted a pattern through each of the 12 chains
of 1,565 flops, and ``make latency`` read 5 cycles on all 16 banks and both
read ports on the RTL and the final netlist. ``make check-layout`` passed
every item but utilization (48.0%, before that item was listed), and
``make targets`` failed utilization as well and could not read the clock
items, which take the full sign-off report. The full ``signoff run``,
``make budgets`` and gatesim did not run on either layout. A first run of
the ECO stage with no check round was killed by the system for memory in
its route, while sign-off ran beside it.
