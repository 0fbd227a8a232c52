================================================
Run 21: Static IR Drop of Run 20, Three Readings
================================================

.. sectnum::

Readings
========

Run 20's final database gave two figures for the static IR drop. The flow's
final report read 3.21% on ``VDD`` and 3.66% on ``VSS``, over the
specification's 3% on each rail, and sign-off's ``ir`` check read 1.93% and
2.20%. The lines from the two logs are given below::

   flow, 6_report.log       Corner: slow  Total power: 1.84e-01 W  Supply voltage: 6.30e-01 V
                            VDD  Worstcase IR drop: 2.02e-02 V  Percentage drop: 3.21 %
                            VSS  Worstcase IR drop: 2.30e-02 V  Percentage drop: 3.66 %
   sign-off, ir/VDD.log     Corner: default  Total power: 1.70e-01 W  Supply voltage: 7.00e-01 V
                            Percentage drop: 1.93 %
   sign-off, report.json    drop/VSS  2.201 % (at most 3), 15.4 mV at clkbuf_leaf_36_clk (168.156, 103.68)

Both take the same database and the same grid resistance, except on M8
and M9, where sign-off takes 0.401 ohm per square and the flow's final
report 0.336 and 0.356 (the extraction rules' values, set in its hook). Both
feed each rail over its 14 M9 pin straps as ideal sources. They differ in
the corner, the activity and the macro power, as the table below shows.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 24 16

   * - Reading
     - Corner
     - Activity
     - Macro power
     - Total power
   * - Flow's final report
     - SS, 0.63 V
     - tool's default
     - Liberty, 69.2 mW
     - 184.4 mW
   * - Sign-off ``ir``
     - TT, 0.70 V
     - workload run
     - Liberty and the specification's values, 126.9 mW
     - 170.0 mW
   * - Specification
     - TT, 0.70 V
     - workload run
     - the specification's values, 58.0 mW
     - 100.8 mW

The specification's reading is the one of its section Power grid and
layers: 3% on each rail at the typical 0.70 V, the macros at 3.0, 2.0 and
1.2 mW (256x128, 256x64, 256x32) and the logic from the workload run on the
final netlist. The platform's fakeram Liberty gives every macro about
2.99 mW at any corner, whatever its size, so it is no estimate of the
macros, and sign-off counts it on top of the specification's values.

Steps
=====

``make ir`` (commit ``5209504``) reads the drop on run 20's final database
with each assumption stated. Its power step times the block with the
corner's Liberty, the SPEF of run 20's views and the chosen activity, and
writes every instance's power. Its grid step solves both rails from those
powers in a session without Liberty. The workload activity is sign-off's
annotation of run 20's workload run on the final netlist
(``build/signoff/full/activity/activity.tcl``). The readings below change one
assumption at a time.

.. list-table::
   :header-rows: 1
   :widths: 26 20 12 14 14 14

   * - ``IR_NAME``
     - Change
     - Power (mW)
     - ``VDD``
     - ``VSS``
     - Worst
   * - ``ss-default-liberty``
     - flow's reading
     - 184.4
     - 3.21% (20.2 mV)
     - 3.66% (23.0 mV)
     - central channel
   * - ``tt-default-liberty``
     - corner to TT
     - 209.9
     - 3.11% (21.8 mV)
     - 3.57% (25.0 mV)
     - central channel
   * - ``tt-workload-liberty``
     - activity to workload
     - 111.7
     - 1.59% (11.1 mV)
     - 1.80% (12.6 mV)
     - link row
   * - ``tt-workload-both``
     - sign-off's macro power
     - 169.7
     - 1.89% (13.3 mV)
     - 2.17% (15.2 mV)
     - station table, link row
   * - ``tt-workload-specification``
     - specification's macro power
     - 100.8
     - 1.55% (10.8 mV)
     - 1.58% (11.0 mV)
     - central channel
   * - ``ss-workload-specification``
     - corner to SS
     - 93.7
     - 1.58% (10.0 mV)
     - 1.62% (10.2 mV)
     - central channel

The first row gives the flow's figures exactly, and the fourth comes within
0.04 points of sign-off's, the rest being its higher M8 and M9 resistance.

The activity makes the difference. With the tool's default input activity,
propagated through the netlist, the logic draws 115.2 mW at SS (registers
35.4, clock tree 18.9, other logic 60.9 mW). The workload run gives 42.8 mW
at TT. The corner moves the figure by 0.1 point, because TT draws more
power at a higher supply. The macro power moves it by up to 0.6 point, and
the worst spot with it: sign-off's 6 mW in each bank and 4.2 mW in each link
bank put the worst ``VSS`` drop in the link row, and the transmit station
table's 5 mW puts the worst ``VDD`` drop there. The source points are the
same in all readings, and the tool's ``FULL`` source model gave the same
figure as its default in a trial.

Specification's reading
=======================

On the specification's reading the block is within 3% on both rails:
1.55% on ``VDD`` and 1.58% on ``VSS`` at TT, and 1.58% and 1.62% at SS with
the same powers. The readings over 3% (the flow's final report, and TT with
the default activity) rest on the tool's default activity, which the
specification does not hold, and no grid change is needed for the limit.

The worst drop lies in the central channel just south of the north bank
row, between x = 180 and 210 um and y = 160 and 180 um (``VDD`` 10.8 mV at
the clock buffer of the receive checker's skid registers at (205.6,
173.1) um, ``VSS`` 11.0 mV at (194.9, 170.6) um). Grid runs on the same
powers, each with some layers made nearly ideal, show where the drop lies.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layers made ideal
     - ``VDD``
     - ``VSS``
   * - none
     - 1.55%
     - 1.58%
   * - M7
     - 0.62%
     - 0.78%
   * - M7, V6, V7
     - 0.56%
     - 0.72%
   * - V6, V7
     - 1.44%
     - 1.46%
   * - M5, M6, V5
     - 0.74%
     - 0.99%
   * - M1 to M4, V1 to V4
     - 0.77%
     - 0.83%
   * - M8, V8
     - 1.48%
     - 1.50%

The M7 straps carry the largest share. They have the minimum width
(0.032 um, 12.5 ohm per um) to fit between the reserved tracks, one pair per
5.376 um, and the current runs along them for up to 10.8 um between the M8
straps at a 21.6 um pitch and the M6 straps. Their single cuts (V6, V7) and
the M8 straps add little. If more margin is wanted, the lever is that M7
run: M8 straps of 1.6 um at a 10.8 um pitch in place of 21.6 um halve it,
and M8 carries no signal. That change has not been tried.

Power on the workload
=====================

The power at TT on the workload run is given below by group, from the power
step of ``tt-workload-specification`` (OpenSTA's groups: sequential cells,
clock network cells, other logic, macros).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Group
     - Power (mW)
     - Note
   * - Registers
     - 12.4
     - 17,246 scan flops
   * - Clock tree
     - 11.9
     - buffers and clock gates
   * - Logic
     - 18.5
     -
   * - Macros
     - 58.0
     - the specification's values (Liberty: 68.9)
   * - Total
     - 100.8
     - sign-off reads 170.0, with 127.1 mW of macros

The activity comes from the bench's ``workload`` run, which drives all four
streams on mixed frame sizes for 28,029 cycles at 941 ps, reset and sweep
included. The same run prints the bench's throughput figure:
``FIGURE rate_all_min_pct 98.80`` (``sec_tx``; ``host_tx`` 99.72,
``sec_rx`` 99.95, ``host_rx`` 99.11), on the RTL in sign-off's ``bench``
check and on the final netlist in its activity run. Each stream's rate
counts, for each frame, the largest of its beats on input, in the buffer
and on output, over a window in which the sources always have data and the
sinks are always ready (specification, section Throughput). The power
therefore belongs to all four streams near one beat a cycle.
``rate_alone_min_pct`` (99.73) comes from the ``alone`` run.

Tool note
=========

In a session that holds Liberty, ``psm::set_inst_power`` adds to the power
that the solver finds for the instance instead of replacing it, though the
report prints the replaced total. On the flow's reading, the macros set to
0 W read exactly as without the command (3.21%), and set to their own
Liberty power read 3.70%. ``make ir`` therefore solves the grid in a
session without Liberty.

Not checked
===========

The activity is sign-off's annotation, with no glitches. The sources are
the block's own M9 pins, ideal along their whole length, so the SoC's drop
up to them comes on top. Dynamic drop and current density were not read.
Every figure rests on macro powers that are estimates (the specification's
values or the fakeram Liberty).
