=================================
Run 17: Global Route through make
=================================

.. sectnum::

Run
===

``make grt`` on the tree of run 12 with the scripts of commit eeecd9a:
wire split and slew repair, delay chains, the clock wire rule and the
layer adjustments of run 16, all before global routing, and no repair
after it. Detailed routing of this run was started at landing and has no
result in this record.

Result
======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 16 (trial)
     - Run 17
   * - Overflow, usage, wire
     - not read
     - 0, 22.0%, 1,161,576 um
   * - Global route time
     - \-
     - 3.7 min
   * - Setup WNS and TNS (SS)
     - -165.7 ps, -39,629 ps
     - -226.3 ps, -46,892 ps
   * - Hold WNS
     - -39.3 ps
     - -107.5 ps
   * - Slew and capacitance violations
     - 158 and 4
     - 549 and 16

Cause
=====

The worst path now has 159 ps of clock skew against it, and a register
that drives 35.6 fF at 469 ps of slew::

    588.5 ^ u_rx_check.parse_data[78]$_DFF_P_/CLK
    792.1 ^ u_rx_check.parse_data[78]$_DFF_P_/QN   (35.6 fF, 469 ps)
   1551.5 ^ u_rx_check.field_position[13]$_SDFFE_PP0P_/D
    429.3     capture clock
   -226.3   slack (VIOLATED)

The register tree's mean arrival was about 490 ps after the tree. The
launch clock's path, timed on the tree's M5 estimate and on global-route
parasitics, shows where the 121 ps came from. The net driven by
``clkbuf_2_1_0_u_rx_check.parse_clk`` more than doubled in load, and the
leaf buffer after it tripled in delay:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Estimate
     - Global route
   * - Load of the net after ``clkbuf_2_1_0_u_rx_check.parse_clk``
     - 28.8 fF
     - 64.3 fF
   * - Delay of ``clkbuf_leaf_0_u_rx_check.parse_clk``
     - 50.7 ps
     - 154.6 ps
   * - Clock at ``u_rx_check.parse_data[78]``
     - 467.1 ps
     - 588.5 ps

The clock rule kept the tree to its estimate in run 11, before the layer
adjustments, so the adjustments most likely send this clock net on a
detour. Its route was not inspected. Hold, at -107.5 ps, probably has the
same cause. Run 16, done in a session of its own, did not show it, and the
difference between the two was not traced.

The placement after global routing is in ``runs/grt-17.png`` (cells by
unit, macros hatched, pins red), and the timing report excerpt in
``runs/17-grt-paths.txt``.

Next
====

Keep the clock nets off the layer adjustments (route the tree first, or
give the clock rule its own layers), and measure again at global route
before any detailed routing is judged.
