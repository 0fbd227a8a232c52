===========================================
Run 18: First Full Pass to GDS and Sign-off
===========================================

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

The first detailed route on this global route (8 threads, the platform's
64 iterations) was stopped after 52 minutes, in the batch after 60% of
iteration 0, with 27,250 violations and 28 GB. At that rate the route
could not converge within a session. A second route stopped the router
after iteration 1 and ran on 12 threads with nothing else running.
Iteration 0 then took 66 minutes::

    Completing 60% with 27250 violations.
    elapsed time = 00:21:50, memory = 29037.21 (MB).
    Completing 70% with 27250 violations.
    elapsed time = 00:35:37, memory = 32205.33 (MB).
    Completing 80% with 39410 violations.
    elapsed time = 00:38:34, memory = 32437.11 (MB).
    Completing 90% with 39410 violations.
    elapsed time = 00:56:37, memory = 32903.28 (MB).
    Completing 100% with 49883 violations.
    elapsed time = 01:06:12, memory = 32925.65 (MB).
    [INFO DRT-0199]   Number of violations = 62217.

Two batches (60 to 70% and 80 to 90%) took half of the time. The
violations after iteration 0, by kind and layer, are below; nearly all lie
on M2 and M3.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Kind
     - M2
     - M3
     - M4
     - M5
     - M6
     - Vias
   * - End-of-line keep-out
     - 12,129
     - 1,635
     - 2,008
     - 486
     - 150
     - \-
   * - Metal spacing
     - 8,314
     - 8,169
     - 2,115
     - 999
     - 328
     - \-
   * - Short
     - 3,713
     - 2,223
     - 1,136
     - 803
     - 251
     - 310
   * - Recheck
     - 5,954
     - 4,231
     - 1,635
     - 433
     - 48
     - \-
   * - End of line
     - 1,717
     - 341
     - 438
     - 104
     - 36
     - \-
   * - Cut spacing
     - \-
     - \-
     - \-
     - \-
     - \-
     - 2,177

M1 adds 219 spacing and 31 recheck violations and M7 84 of all kinds. The
routed wire is 952,978 um with 1,118,086 vias, and memory peaked at
35.5 GB.

Iteration 1 was six times slower: 20% of it took 25 minutes, against 4
minutes in iteration 0, with 49,892 violations and 35.5 GB, and it was
stopped there. The first full pass therefore stops the router after
iteration 0 and routes on 14 threads (the Detailed route section of the
flow settings). Antenna repair after routing and the ECO are off until the
route converges, since each would start another pass over the whole die.

The placement explains where the router spends its time. On the global
route of run 17, 145 bins of 5 by 5 um hold cells over 70% of their free
area, and the densest 93%, with up to 21 pins per square micron, all in
the central logic and the bank channels. At a placement density of 0.60
the placer packs these clusters, and the repairs and delay chains after
placement fill them further.

Final and GDS
=============

``make signoff SIGNOFF_FLAGS=--record`` then ran the remaining stages on
the routed database: the ECO stage passed it on unchanged (off in this
pass), filler cells, the final report, the GDS, the hand-off views and the
full ``signoff run`` with ``-j 8``, which took 31 minutes. The final report
of the flow read setup -160.1 ps (TNS -31,127 ps), hold -69.8 ps, 331 slew
and 3 capacitance violations, and a static drop of 21.7 mV on VDD.

Sign-off
========

The run ended with these lines::

    FAIL  routing      4 of 43 items passed, 1786 s
    FAIL  drc          3 of 20 items passed, 1860 s
    FAIL  lvs          6 of 7 items passed, 369 s
    FAIL  slack        28 of 36 items passed, 352 s
    FAIL  clocks       5 of 10 items passed, 1062 s
    FAIL  electrical   1 of 13 items passed, 349 s
    OPEN  goals        1 of 5 items passed, 0 s
    SIGNOFF FAIL aare_amsdu (not signed off): 21 passed; failed: routing,
    drc, lvs, slack, clocks, electrical; open: goals; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

Every function and logic check passed on the final netlist: bench,
coverage, mutants, gatesim (twelve runs on the synthesized and the final
netlist, from three random starts and from all ones), size, equiv, rtl,
structure and crossings. The figures of the failing classes are below.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Class
     - Figure
     - Limit
   * - Setup
     - -160.1 ps at SS, 895 endpoints, -31.5 ns in all; scan_out[1]
       -25.9 ps; +59.9 ps at TT, +109.9 ps at FF
     - 0
   * - Hold
     - -58.6 ps at SS (109 endpoints), -68.3 ps at TT (239), -72.4 ps at FF
       (653), all in both modes
     - 0
   * - Slew and capacitance
     - 331 pins at SS (worst 877 ps), 3 capacitance pins (worst 50.2 fF)
     - 320 ps, 46.08 fF
   * - Clocks
     - skew of port registers 69.0 ps at SS (35 of 1,253); clock slew
       144 ps at TT on 46 of 17,246 pins; latency 442 ps, skew 157.7 ps
     - 47.05 ps, 60 ps
   * - Routing
     - 30,602 violations by sign-off's count, 4,960 shorts
     - 0
   * - DRC
     - 1,601 judged markers in 17 rules on 168 of 837 windows (520 M4
       spacing, 349 V4 spacing, 281 M4 bends)
     - 0
   * - LVS
     - 2,100 shorts, VDD to VSS among them
     - 0
   * - Antenna
     - not applicable, the kit has no antenna rules
     - \-
   * - IR drop
     - 2.49% on VSS, 2.13% on VDD (passes)
     - 3%
   * - Power
     - 170.4 mW on the workload run at TT, 127.0 mW of it in the SRAMs
     - \-

The four goals rows were already pending. Each failing check now has a
row in ``signoff/pending`` with its figure. The full run repeated on the
same build with those rows ended in ``SIGNOFF OPEN aare_amsdu (not signed
off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical,
goals``, with the record check passing. The run's main figures are in
``runs/signoff.csv`` (written with ``--record``). The picture of the
routed metal (M3 to M7) is ``runs/route-18.png``.

Project checks
==============

The project's own checks, run by the same ``make signoff`` on the final
database and netlist, all passed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Four-state simulation
     - no unknown control output in 370 cycles after reset
   * - Bank latency
     - 5 cycles on all 16 banks and both read ports, alone and in conflict
   * - Mutant proof
     - mutant 29 proved equivalent at every output (116 s)
   * - Scan shift
     - 12 chains of 1,437 to 1,438 flops, a pattern shifted through each
   * - Targets
     - utilization 46.5% at the floorplan, aspect 1.136, SLVT 5.1% of
       97,902 cells, clock skew 157.7 ps and insertion 442.4 ps (measured,
       no bound)
   * - Layout
     - pins on their edges, macros as planned, no wire on or beside the
       1,597 reserved M7 tracks, 12 chains stitched
   * - Abstract
     - every pin in the LEF, M7 obstructions leave each reserved track
       clear, pin order matches the layout

The worst setup and hold paths of the run are in
``runs/18-signoff-paths.txt``. Both end or start on the receive checker's
late clock branch: the leaf buffer after ``clkbuf_2_1_0_u_rx_check``
takes 142 ps at SS and 114 ps at FF on its input wire alone.

Diagnosis
=========

The routing, DRC and LVS misses all come from the unfinished detailed
route. The router's time goes to the dense clusters of the central logic and the
bank channels, which placement at a density of 0.60, the wire-split
buffers and the delay chains packed to over 90% in places. The next
placement needs cell padding or a lower density, judged by a cut-down
window routed in detail before the whole die.

Setup and hold have two known causes. The receive checker's clock branch
goes round banks 5 and 6 at global route and reaches its registers
150 ps late, which gives the worst setup path and, through the scan
inputs behind it, most of the hold misses. The request path from the
packer to the transmit writer's 141 request registers crosses the die in
one cycle. A change of the writer's load enable, which takes the grant
through one gate instead of six and leaves every bench run unchanged,
followed this run (commit 3d32f31) and has not been through the flow.
The slew misses are nets that no repair saw on routed parasitics. The ECO
stage is meant for them and for the last setup and hold misses once the
route converges; so far it has run only on a small test block.
