=======================================
Run 22: Derated Timing Models of Run 20
=======================================

.. sectnum::

Cause
=====

The timing models of run 20 read better than the block at its ports
(record 21-handoff-views). The budget check failed at both corners::

   FAIL budgets ss: 1293 of 1748 port checks read more than 2.0 ps better on the model
        than on the block, worst reg_addr[7] max (block 75.96, model 110.56)
   FAIL budgets ff: 1293 of 1748 port checks read more than 2.0 ps better on the model
        than on the block, worst host_rx_ready max (block 157.42, model 178.85)

There were two causes. First, ``write_timing_model`` sets every derate of
the SDC aside while it times the arcs. A model written with all derates at
1.0 was identical to the view, and on a netlist of 15 cells the global,
library-cell and instance forms of ``set_timing_derate`` all gave the same
model as none. An input's setup and hold constraint holds the data delay
and the capture clock's latency in one figure, which the SoC's
``-cell_delay`` derate does not touch, since the timer derates constraints
only by ``-cell_check``. Second, the model has one arc for each output, with
the latest arrival, and the timer takes that arc for hold as well. The
SoC's 5% on that arc covered the output setup, but the output hold took the
latest arrival less 5% in place of the earliest.

Fix
===

``flow/scripts/views/model.tcl`` (commit ``facb0e8``) runs in each corner
session after ``write_timing_model`` and times every arc again with the
SDC's derates in place, in the way that ``write_timing_model`` times it.

- Setup and hold constraints of each input and edge are the worst over the
  endpoints that the port reaches, from ``find_timing_paths``: data delay
  less capture clock latency plus setup time, and latency less data delay
  plus hold time.
- Each output table is moved so that it gives the block's arrival at the
  load that the block was timed with (the pin's capacitance and the SDC's
  4 fF).
- The clock tree arcs are scaled by the derate, which is the same on cells
  and nets and holds no SRAM arc.

Each corner gets two models, ``aare_amsdu_CORNER_late.lib`` for
``read_liberty -max`` and ``aare_amsdu_CORNER_early.lib`` for ``-min``. They
differ only in their output arcs, which give the latest arrival and the
earliest. The session stops on any arc of the raw model that it does not
replace, and on an input constraint that reads better with derates than
without.

On the netlist of 15 cells, with every derate at 1.0, the late model
equalled ``write_timing_model``'s to the last digit. With 5% derates, the
slack of each port and edge on the pair equalled the netlist's own.

The budget check now reads the pair as the SoC should: the late model with
``-max``, the early one with ``-min``, the SoC's 5% on everything and 1.0 on
the block instance. It compares the rising and the falling edge of each
port, not only the worse one, and its tolerance fell from 2 ps to 0.02 ps,
the rounding of its two slack tables to 0.01 ps.

Result
======

``make views-ss`` and ``make views-ff`` (commit ``facb0e8``) wrote the
models from run 20's ``final.odb`` on one thread, and ``make budgets``
passed at both corners::

   budgets ss output setup  910 edges, models better by -0.01 to 0.00 ps
   budgets ss output hold   910 edges, models better by 0.00 to 0.01 ps
   budgets ss input setup   838 edges, models better by 0.00 to 0.01 ps
   budgets ss input hold    838 edges, models better by -0.01 to 0.00 ps
   PASS budgets ss: 3496 port edges on aare_amsdu_ss_late.lib and _early.lib at most 0.02 ps better than on the block
   budgets ff output setup  910 edges, models better by 0.00 to 0.01 ps
   budgets ff output hold   910 edges, models better by 0.00 to 0.01 ps
   budgets ff input setup   838 edges, models better by -0.01 to 0.00 ps
   budgets ff input hold    838 edges, models better by -0.01 to 0.00 ps
   PASS budgets ff: 3496 port edges on aare_amsdu_ff_late.lib and _early.lib at most 0.02 ps better than on the block

The table below gives how much better the models read than the block, in
ps, over the timed ports (before, record 21-handoff-views, one model and
the SoC's derate on it) and over the timed port edges (after). A negative
figure is a model that reads worse.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Check
     - SS before
     - SS after
     - FF before
     - FF after
   * - Input setup (419)
     - 21.1 to 34.6
     - 0.00 to 0.01
     - 12.8 to 21.4
     - -0.01 to 0.00
   * - Input hold (419)
     - 22.7 to 32.0
     - -0.01 to 0.00
     - 14.1 to 19.8
     - -0.01 to 0.00
   * - Output setup (455)
     - -12.2 to -1.9
     - -0.01 to 0.00
     - -5.5 to -1.0
     - 0.00 to 0.01
   * - Output hold (455)
     - 16.6 to 31.5
     - 0.00 to 0.01
     - 8.8 to 16.9
     - 0.00 to 0.01

The block's own slacks in the corner sessions were those of record
21-handoff-views to the last digit at both corners, and
``write_timing_model`` gave the same SS and FF models as the views of that
record. The clock tree arcs of the late
model read 313.3 and 496.9 ps at SS (329.8 and 473.2 before) and 200.3 and
305.8 ps at FF (210.9 and 291.2), rising edge.

Bad inputs
==========

The check was run on the inputs below, each in a folder of its own with
the port tables of the corner session.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Input
     - ``make views-budgets-CORNER``
   * - ``write_timing_model``'s SS model as late and early model
     - FAIL, 3496 of 3496 edges, worst ``host_tx_ready`` hold rise (block
       249.02, model 316.19). Input setup 20.7 to 34.6 ps better, input
       hold 22.6 to 32.0, output setup 13.9 to 37.9, output hold 46.0 to
       67.2
   * - The same at FF
     - FAIL, 3496 of 3496 edges, worst ``scan_out[4]`` hold fall (block
       196.67, model 234.93). Input setup 12.4 to 21.4 ps better, input
       hold 14.0 to 19.8, output setup 9.8 to 23.0, output hold 26.7 to
       38.3
   * - The late SS model as both
     - FAIL, 910 of 3496 edges, output hold 68.2 to 104.6 ps better
   * - The early SS model with ``host_tx_ready``'s rising arc 0.1 ps later,
       which is not that port's worse edge
     - FAIL, 1 of 3496 edges, ``host_tx_ready`` hold rise (block 249.02,
       model 249.13). A check of the worse edge alone passed it.

With the SoC's 5% on the block instance as well, the check passed, and the
outputs read 22.6 to 43.6 ps worse than the block at SS and 13.6 to 25.3
ps worse at FF, since the variation then counts twice.

Not run
=======

Only the two corner sessions and the budget check ran. The other views
(GDS, LEF, netlist, SDC, pin order, bank latency) were not written again,
and record 21-handoff-views holds their checks. No SoC netlist was timed
with the models beyond the budget check's wrapper. Each corner session
took about 11 minutes on one thread, of which the arcs timed again took
about 9.

The constraints of the inputs are scalars at zero input slew, as
``write_timing_model`` writes them, so the slew of the SoC's driver is not
in them. The output tables keep ``write_timing_model``'s slope, taken from
the port driver's own table, so only the 4 fF load is timed exactly, and
their transition tables are the same in both models. A timer that reads
one Liberty view of the block takes the late model for hold too, which
reads the output hold up to 104.6 ps better than the block at SS.
