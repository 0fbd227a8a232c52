==========================================
Run 33: Capture-Side Vt Swaps for Hold
==========================================

.. sectnum::

Cause
=====

Run 31c kept the ECO stage's Vt swaps and routed nothing, and sign-off read
hold -3.2 ps at FF on 5 endpoints, all on paths from the input ports
(record 31-signoff). Each data path holds only the port's input buffer
(``BUFx2_ASAP7_75t_R``) and at most one gate, already at RVT, so the
stage's swaps had no slower cell left on it. The capture side had room. On
the worst path the input delay counts from the mean clock arrival (217.0
ps at FF), while the skid register ``u_rx_check.g_skid[1].entry[110]`` is
clocked at 249.8 ps through its clock gate and four tree buffers, all LVT::

    0.2170   v input external delay
    0.2584   v input268/Y (BUFx2_ASAP7_75t_R)
    0.2590   v u_rx_check.g_skid[1].entry[110]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    0.2498   ^ u_rx_check.g_skid[1].entry[110]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.0044     library hold time
   -0.0032     slack (VIOLATED)

A what-if session on run 31c's final layout, with sign-off's FF extraction
and the SDC (OpenROAD, not committed), swapped one cell at a time. It read
the same -3.19 ps as sign-off. The capture register at RVT gave +0.13 ps
on that endpoint, with its smaller hold check at FF. Its leaf buffer at
SLVT gave -1.14 ps, and the clock gate's input buffer at SLVT gave -0.12
ps. A Vt swap keeps the footprint and pins, so none of these needs a route.

Change
======

The ECO stage (commit 31b0c03) now follows its data-path swaps with
swaps at the capture side, for endpoints still under the stage's margins
(4 ps, and 7 ps on paths from the input ports). The register first goes one
Vt slower, and then up to six cells of its clock path go one Vt faster,
leaf first. A clock cell also clocks the other registers of its branch, so
a swap is kept only if the summed shortfall under the margins falls, the
worst hold slack does not fall, and the worst setup slack stays above the
5 ps setup margin or where it was. Otherwise it is undone.

The stage ran on run 31's routed database in a checkout of the sources of
commit 10f6285 with the ``flow`` folder of commit 31b0c03. Every stage up
to the route found its key unchanged, so the route is run 31's. The stage
and the final stage took 17 minutes::

    [INFO FLW-0803] before hold  WNS    -7.4 ps  TNS     -97.0 ps    50 endpoints
    [INFO FLW-0830] Hold Vt round 1: 66 endpoints under 7 ps, 0 cells one Vt slower
    [INFO FLW-0834] Capture-side Vt swaps: 66 endpoints under the margins, 41 tries, 40 kept, shortfall 5.6 ps
    [INFO FLW-0802] swaps  setup WNS     6.2 ps  TNS       0.0 ps     0 endpoints
    [INFO FLW-0803] swaps  hold  WNS     1.9 ps  TNS       0.0 ps     0 endpoints

The kept swaps are 20 registers (19 from LVT to RVT and one from SLVT to
LVT) and 20 clock cells from LVT to SLVT (12 ``BUFx12``, 7 ``BUFx8`` and
one clock gate), in the branches of the receive checker's skid buffer,
the transmit writer's skid entries and the register port's capture
registers.

Sign-off
========

``signoff run --only slack,clocks,routing,lvs,electrical`` on commit
31b0c03 (6 cores) passed every item but the pending hold row, which had
nothing left under it. The row was removed (commit 82368b3), and the full
``signoff run --record`` from a checkout of that commit, with its build
folder linked to run 33's, ended in 48 minutes on 10 cores::

    SIGNOFF OPEN aare_amsdu (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The only open group is goals, with the four listed rates. Log excerpt:
``runs/33-signoff.txt``. The table compares it with run 31c.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Run 31c
     - Run 33
   * - Setup at SS, TT, FF
     - +8.0, +127.3, +176.1 ps
     - +6.2, +124.1, +174.8 ps
   * - Hold at SS, TT, FF
     - +5.5, +3.3, -3.2 ps
     - +4.3, +3.3, +1.9 ps
   * - Hold endpoints missed at FF
     - 5
     - 0
   * - Port skew at SS (at most 47.05 ps)
     - 37.3 ps
     - 36.3 ps
   * - Clock slew at TT (at most 60 ps)
     - 48.7 ps
     - 48.7 ps
   * - Power, IR drop
     - 174.3 mW, 2.50%
     - 174.4 mW, 2.50%
   * - Groups
     - 26 pass, slack failed, goals open
     - 27 pass, goals open

The worst setup path at SS is now the link memory's read data to
``u_manager.queue_count[11]``, and the worst hold path at FF runs from
``u_tx_writer.skid_entry[113]`` along a scan chain, so the clock swaps
moved the worst hold from the input ports to the registers behind them.

Project checks
==============

On run 33's final layout, ``make targets`` (with the full run's report)
read every item as passing but utilization, which is listed (48.00%), with
6.3% SLVT of 102,342 cells, 77.2 ps of clock skew and 377.0 ps of
insertion delay. The floorplan check on the final database passed every
other item, the M7 reservation among them. ``make scan-shift`` shifted a
pattern through each of the 12 chains, and ``make latency`` read 5 cycles
on all 16 banks and both read ports on the RTL and the final netlist.

Two more draws of the DRC windows, ``signoff run --only drc --seed 2``
and ``--seed 3`` on 7 cores each, passed 3 of 3 items in about 18 minutes
each, on 168 of the die's 837 windows each. How far the three draws
overlap was not counted.

Hand-off views
==============

``make views-only RUN=33`` in the run's checkout wrote the views in 28
minutes, and their abstract, GDS and latency checks passed. ``make
budgets`` then passed at both corners::

    PASS budgets ss: 3500 port edges on aare_amsdu_ss_late.lib and _early.lib at most 0.02 ps better than on the block
    PASS budgets ff: 3500 port edges on aare_amsdu_ff_late.lib and _early.lib at most 0.02 ps better than on the block

The clock swaps moved the mean clock arrival, so the budgets now count from
a buffer slice's write data register: 385.1 ps late and 332.7 ps early at
SS (387.0 and 332.9 ps in run 31c), 240.5 and 209.7 ps at FF. The shortest
and longest clock tree paths of the models are those of run 31c within
0.1 ps. ``make ir`` with the full run's activity read 1.22% (VDD) and
1.31% (VSS) at TT and 1.28% and 1.39% at SS, as on run 31c.
``runs/aare_amsdu_pins.csv`` and ``runs/bank_latency.csv`` are run 33's.

Rebuild
=======

The ECO procedures were then restructured (one procedure for the next Vt
in either direction), which changes the stage's key. The ECO and final
stages ran again from run 31's routed database with the restructured
``flow`` folder, in a copy of the build folder. Their log lines of the
stage (``FLW-08xx``) and the final netlist were identical to run 33's,
and the GDS differed only in the timestamps of its library and structure
headers.

Not run
=======

The what-if session and its scripts are not committed. The stage's
acceptance rule reads the slow and fast corners of the flow only; TT was
read by sign-off alone. The ECO stage's route and check rounds did not run,
since ``AARE_ECO_ROUTE`` stays 0.
