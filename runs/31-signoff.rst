=====================================
Run 31: Full Sign-off Run
=====================================

.. sectnum::

Run
===

The full ``signoff run --record`` ran on run 31's final layout without the
ECO stage, from a checkout of commit 3bd9992 (the current RTL, and the
bench with its one-quad-left step), with
``-D flow`` naming run 31's build folder, on 12 cores in 39 minutes. Its
verdict::

    SIGNOFF OPEN aare_amsdu (not signed off): 26 passed; open: slack, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every group passed except the two whose misses stand in
``signoff/pending``: hold in slack, and four rates in goals.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Group
     - Result
     - Note
   * - lock, design, bench, coverage
     - pass
     - bench 15 of 15
   * - mutants
     - pass
     - 29 of 30 and 20 of 20; one survivor, the walker's ``close_valid`` reset value
   * - gatesim
     - pass, 24 of 24
     - the bench on the synthesized and the final netlist
   * - size, structure, crossings, equiv, rtl
     - pass
     - ``rtl`` proves run 31's final netlist equal to the RTL of this commit
   * - placement, macros, grid, parasitics, corners
     - pass
     - one set of RC rules serves both corners
   * - sdc, constrained, exceptions, clocks, electrical
     - pass
     - clock skew 77.2 ps, port skew 42.6 ps
   * - slack
     - open, 30 of 36
     - setup +8.0 ps at SS; hold -7.8 ps at FF (52 endpoints), -3.4 ps at TT (4), -2.3 ps at SS (2), in both modes
   * - lvs, drc, routing
     - pass
     - DRC on 168 of the die's 837 windows, the deck's default draw
   * - power, ir
     - pass
     - 174.4 mW on the workload at TT (127.0 mW of it in the macros); IR drop 2.50% (17.5 mV)
   * - goals
     - open, 8 of 12
     - 96-byte 81.26%, sec_tx alone on one-frame A-MSDUs 68.12%, host_tx alone on short frames 99.79%, one-frame A-MSDUs 71.10%

The run wrote its figures to ``runs/signoff.csv``, which held run 20's.

ECO stage by Vt swaps alone
===========================

Since the hold misses need cells that the ECO's route cannot place
cleanly, the ECO stage got a setting that keeps its Vt swaps and routes
nothing (``AARE_ECO_ROUTE`` 0, commit 67b0209). It ran on run 31's routed
database from a checkout of commit 10f6285 with the ``flow`` folder of
commit 67b0209, the same route as the layout above::

    [INFO FLW-0803] before hold  WNS    -7.4 ps  TNS     -97.0 ps    50 endpoints
    [INFO FLW-0803] swaps  hold  WNS    -3.0 ps  TNS      -9.1 ps     5 endpoints
    [WARNING FLW-0833] AARE_ECO_ROUTE is 0, so the stage keeps its Vt swaps alone: setup 8.0 ps, hold -3.0 ps, 5 hold endpoints

The full ``signoff run --record`` on that final layout (run 31c, from a
checkout of commit 67b0209, 37 minutes on 12 cores) passed the same 26
groups and found hold met at TT (+3.3 ps) and SS (+5.5 ps) and -3.2 ps at
FF on 5 endpoints, all on paths from the input ports (``sec_rx_data[110]``,
``host_tx_data[122]``, ``host_tx_data[67]`` twice and ``scan_in[6]``). Its
verdict was SIGNOFF FAIL, because the pending rows of hold at TT and SS had
nothing left under them. With those rows removed and the FF row renewed,
``signoff run --only slack`` on the same layout read slack OPEN.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Run 31, ECO stage off
     - Run 31c, Vt swaps alone
   * - Setup at SS, TT, FF
     - +8.0, +127.3, +175.8 ps
     - +8.0, +127.3, +176.1 ps
   * - Hold at SS, TT, FF
     - -2.3, -3.4, -7.8 ps
     - +5.5, +3.3, -3.2 ps
   * - Hold endpoints missed at FF
     - 52
     - 5
   * - Other groups
     - 26 pass, goals open
     - 26 pass, goals open
   * - Power, IR drop
     - 174.4 mW, 2.50%
     - 174.3 mW, 2.50%

``make ir`` on run 31c, with the activity of the sign-off run, the macros
at the specification's values and the SS extraction of ``make views``, read
1.22% (VDD) and 1.31% (VSS) at TT, with 105.2 mW in all, and 1.28% and
1.39% at SS.

``make views`` on run 31c wrote the hand-off views in 27 minutes: the
abstract check and the GDS check passed, and the bank latency simulation
of the handed-off netlist read 5 cycles on all 16 banks and both read
ports. ``make budgets`` then passed at both corners::

    PASS budgets ss: 3500 port edges on aare_amsdu_ss_late.lib and _early.lib at most 0.02 ps better than on the block
    PASS budgets ff: 3500 port edges on aare_amsdu_ff_late.lib and _early.lib at most 0.02 ps better than on the block

``runs/aare_amsdu_pins.csv`` and ``runs/bank_latency.csv`` are run 31c's,
as the views wrote them with ``RUN=31c``.

``runs/signoff.csv`` holds run 31c's figures, and ``runs/route-31c.png`` is
its layout picture, whose wires are run 31's.

Not run
=======

``make targets`` read utilization as OPEN and the other floorplan items as
passing, but failed both clock items, since the report of a run on a
build folder outside the checkout lists no database among its inputs, so
the script could not tie it to the layout. The hand-off views were not
written from run 31 without the ECO stage.
