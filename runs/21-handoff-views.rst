====================================
Run 21: Hand-off Views of Run 20
====================================

.. sectnum::

Views
=====

``make views-only RUN=20`` wrote the hand-off views from run 20's final
database (``final.odb``, ``final.gds`` and ``final.v`` of its clean build),
with the scripts of commit ``5209504``, one OpenROAD session at a time on 2
threads. It took about 12 minutes: two corner sessions with extraction, two
SDC sessions, the abstract session, the GDS copy, the bank latency
simulation and the view checks. ``make budgets`` then timed the ports on
both models. Each check and its result are given below, with the bad input
on which each was seen to fail.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - View
     - Result on run 20
     - Bad input
   * - GDS
     - ``check_gds.py`` PASS: top cell and outline as the die, all 346,756
       placed instances of 225 masters present, 252,405 of them fill, decap
       and tap cells. The three SRAM cells are empty.
     - 30,018 ``FILLERxp5`` instances removed: FAIL, 3 masters differ
   * - LEF abstract
     - ``check_abstract.py`` PASS: 929 of 929 ports are pins with the
       layout's shapes, 3,194 M7 strips of 0.032 um over the full height,
       none within 0.048 um of the 1,597 reserved tracks, no M7 shape of the
       layout outside them, M1 to M6, M8 and M9 obstructed over the die
     - One M7 strip moved from x = 0.064 to 0.128 um: FAIL, M7 reserved
   * - Pin order
     - PASS: 927 rows, as in the layout, numbered and sorted along each
       edge, every pin on its planned edge
     - Two rows swapped: FAIL, 2 misnumbered, not sorted
   * - Bank latency
     - ``bank_latency.py`` PASS: 5 cycles on all 16 banks from both read
       ports on the handed-off netlist, 66 reads without conflict, and on
       the buffer's RTL. The netlist bench takes about 40 s in Icarus.
     - Limit of 4 cycles: FAIL. One probed register renamed in the
       netlist: FAIL, could not measure
   * - Timing models
     - ``make budgets`` FAIL at both corners (section Models)
     - The check fails on the views themselves
   * - SDC
     - ``func`` and ``shift`` written flat, each from a session of its own
     - \-

The latency table of the same netlist is ``runs/bank_latency.csv``, and
the pin order of run 20 is kept as ``runs/aare_amsdu_pins.csv``.

Models
======

The budget check times every port on each model with the block's budgets,
moved from the reference register to the ``clk`` pin, the clock propagated
and the SoC's 5% derate on the model's arcs. It compares the slack with the
block's own timing of that port in the corner session, and fails where the
model reads more than 2 ps better. The lines of ``make budgets`` are given
below::

   FAIL budgets ss: 1293 of 1748 port checks read more than 2.0 ps better on the model
        than on the block, worst reg_addr[7] max (block 75.96, model 110.56)
   FAIL budgets ff: 1293 of 1748 port checks read more than 2.0 ps better on the model
        than on the block, worst host_rx_ready max (block 157.42, model 178.85)

The model reads better than the block by the ranges below, in ps. A
negative figure is a model that reads worse.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - Inputs (419)
     - 21.1 to 34.6
     - 22.7 to 32.0
     - 12.8 to 21.4
     - 14.1 to 19.8
   * - Outputs (455)
     - -12.2 to -1.9
     - 16.6 to 31.5
     - -5.5 to -1.0
     - 8.8 to 16.9

``write_timing_model`` leaves out the SDC's derates. A model written in a
session with every derate set to 1.0 was identical to one written with the
SDC's 5% OCV and the SRAMs' 10%. The SoC's derate on the model's delay arcs
covers the output setup, but not the input constraints, which the timer
does not derate as delays, nor the output hold. The miss is listed
(``views_budgets``). A fix would add the block's OCV to the model's arcs
after writing it, port by port, from the same comparison.

Three more findings came out of the model sessions. With an ideal clock,
OpenSTA subtracts the model's ``max_clock_tree_path`` from every arc, so
the SoC must time the models with the clock propagated. Without a driving
cell the inputs' hold reads -33.9 ps at SS on ``sec_rx`` (-18.8 ps at FF),
so the block's input hold rests on the budget's ``BUFx2``. A model written
in a second session from the same database and SPEF differed from the
view by up to 10.8 ps on output arcs (3.1 ps on average); the cause was
not traced.

Not run
=======

``make views`` itself was not run, because its prerequisite ``final`` would
have rebuilt the flow; ``views-only`` read run 20's files in place. No
sign-off run read the new views, and no SoC-level netlist was timed with
them beyond the budget check. The pin placer sets the order of the bits
along each edge from the placement, so another run may order them
differently.
