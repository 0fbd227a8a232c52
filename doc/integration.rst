==================================
Aare-AMSDU Integration Notes
==================================

.. sectnum::
   :depth: 2

Block
=====

Aare-AMSDU is one flat ASAP7 block, ``aare_amsdu``, of 306.612 x 270.000 um,
on one clock ``clk`` at 941 ps. It sits between host DMA on its west side
and the encryption engine on its east side, and firmware reaches it through
a 32-bit register port on its north side. It holds 23 SRAM macros and
102,342 placed cells.

The block is not signed off. Run 36 lays out the current RTL, and its
detailed route was stopped before it ended (section Open items). The figures
of these notes come from run 33, the last finished layout, of the RTL of
commit ``10f6285`` laid out by the flow of commit ``31b0c03``, and from
run 35, its full sign-off run. That RTL lacks the transmit changes of
record 36-rtl-rates, which add about 220 um2 of cells and change no port.
Figures that still come from run 20 (commit ``a7ed6ee``) say so.

Hand-off views
==============

``make views`` writes the hand-off views from the final database into
``build/views``. Each file and the check that holds it are listed below.
The views of run 33 were written and checked on its final database
(record 33-eco), with the block's derates in the timing models (record
22-views-derates).

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - File
     - Contents
     - Check
   * - ``aare_amsdu.gds``
     - Layout as streamed by the flow, with its fill, decap and tap cells.
       The SRAM cells are empty (section SRAM models).
     - ``scripts/check_gds.py``
   * - ``aare_amsdu.lef``
     - Abstract with size, pins and obstructions
     - ``scripts/check_abstract.py``
   * - ``aare_amsdu_ss_late.lib``, ``aare_amsdu_ss_early.lib``
     - Timing models at SS, 0.63 V, 100 C, functional mode
     - ``make budgets``
   * - ``aare_amsdu_ff_late.lib``, ``aare_amsdu_ff_early.lib``
     - Timing models at FF, 0.77 V, 0 C, functional mode
     - ``make budgets``
   * - ``aare_amsdu.v``
     - Final netlist, without fill, decap and tap cells
     - ``scripts/bank_latency.py`` simulates it
   * - ``aare_amsdu_ss.spef``, ``aare_amsdu_ff.spef``
     - Parasitics extracted from the routed layout
     - \-
   * - ``aare_amsdu_func.sdc``, ``aare_amsdu_shift.sdc``
     - Constraints of each mode as signed off, written out flat
     - \-
   * - ``aare_amsdu_pins.csv``
     - Pin order (section Pins)
     - ``scripts/check_abstract.py``
   * - ``bank_latency.csv``
     - Simulated access latency of each bank and read port
     - ``scripts/bank_latency.py``
   * - ``aare_amsdu_budgets_ss.csv``, ``aare_amsdu_budgets_ff.csv``
     - Port slack on each model against the block's own timing
     - ``make budgets``

Each corner has a late and an early timing model. The SoC reads the late
one with ``read_liberty -max`` and the early one with ``-min``, and sets
the block instance's own derate to 1.0 (``set_timing_derate -early 1.0
-cell_delay`` and ``-late 1.0`` on the instance). The two models differ only
in their output arcs. One Liberty arc gives an output one delay for setup
and hold alike, so the late model gives each output its latest arrival and
the early model its earliest. Read alone for both, the late model would
read the output hold up to 104.6 ps better than the block at SS (record
22-views-derates).

The arcs carry the block's own on-chip variation, the SDC's 5% early and
late on cells and nets (no port arc passes an SRAM macro, section SRAM
arcs). ``write_timing_model`` sets every derate aside while it times the
arcs, so ``flow/scripts/views/model.tcl`` times each arc again in the same
session with the derates in place and writes it over the value left by
``write_timing_model``. Input constraints are the worst over the endpoints
that each port reaches, output arcs are moved to the block's arrival at
the SDC's 4 fF load, and the clock tree arcs are scaled by the derates. An
SoC that also applies its own 5% to the instance counts the variation
twice, which makes the outputs read 22.6 to 43.6 ps worse than the block
at SS and 13.6 to 25.3 ps worse at FF in run 20 (record 22-views-derates).

Each corner's models are written in an OpenROAD session that holds only
its own corner, because with several corners loaded every model takes the
slow corner's clock-to-output. The models are written from the functional
SDC with ``scan_en`` free and timed for setup and hold, so that they
carry its arcs, and with every
``set_driving_cell`` left out, the clock port's included,
since the model would otherwise count the ``BUFx2`` into every arc and the
SoC adds its own driver. ASAP7 has one set of extraction rules, so both
SPEF files hold the same extraction.

Clocks
======

The block has one clock, ``clk``, on the north edge at x = 153.804 um (M5).
Its two modes are given below.

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 44

   * - Mode
     - Period
     - ``scan_en``, ``test_mode``
     - Uncertainty
   * - ``func``
     - 941 ps
     - 0, 0
     - 30 ps setup, 8 ps hold
   * - ``shift``
     - 10 ns
     - 1, 1
     - 30 ps setup, 8 ps hold

The block's clock tree starts at the ``clk`` pin, and its latency is part
of every arc of the models. The models give the latency from the pin to the
registers as below (run 33, ``min_clock_tree_path`` and
``max_clock_tree_path``, rising edge), with the early derate on the
shortest and the late derate on the longest.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - Shortest (ps)
     - Longest (ps)
     - ``clk`` pin capacitance (fF)
   * - SS
     - 257.0
     - 423.1
     - 4.27
   * - FF
     - 163.2
     - 273.4
     - 4.73

The SoC times the models with the clock propagated. With an ideal clock,
OpenSTA takes the block's latency off the arcs again, and every port reads
better by about that latency.

Reset
=====

``rst_n`` is asynchronous and active low, and is synchronized inside the
block in two stages. It must be held low for at least four ``clk`` cycles,
and ``clk`` must run during that time, because every register has a
synchronous reset. Its rising edge needs no alignment to ``clk``. In
``shift`` mode ``test_mode`` bypasses the synchronizer and ``rst_n`` drives
the internal reset directly.

The internal reset ends two to three cycles after ``rst_n`` rises. The block
then sweeps its memories for 256 cycles and keeps ``host_tx_ready`` and
``sec_rx_ready`` at 0 until the sweep has ended. Direct registers can be
accessed from the first cycle after the internal reset ends. A station-table
access through ``STA_COMMAND`` is acknowledged only after the sweep, and
``STATUS[0]`` shows when it has ended. A reset in mid-traffic discards every
frame in the block, so host DMA and the encryption engine must send a frame
that was cut again from its first beat, and must discard an output frame
that ended without ``last``.

Port budgets
============

Budgets
-------

Every port is registered inside the block, and no input reaches an output
without a flop. The budgets below are the input and output delays that the
SoC may use outside the block. Each counts from the mean clock arrival at
the block's registers, and assumes a ``BUFx2_ASAP7_75t_L`` driving each
input and 4 fF on each output.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Ports
     - ``func``
     - ``shift``
     - Outside the block
   * - ``host_*``
     - 518 ps
     - 2.0 ns
     - Host DMA engine across the die
   * - ``sec_*``
     - 376 ps
     - 2.0 ns
     - Encryption engine beside the east edge
   * - ``reg_*``
     - 470 ps
     - 2.0 ns
     - Firmware bus
   * - ``scan_*``, ``test_mode``, ``rst_n``
     - 470 ps
     - 2.0 ns
     - Test controller and reset source

The SDC of each mode names the register clock pin that the budgets count
from. In run 33 the models place that arrival as below, after the ``clk``
pin. An SoC that times the models adds these figures to the budgets, as the
late arrival for ``-max`` delays and the early one for ``-min`` delays.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - Late (ps)
     - Early (ps)
     - Register
   * - SS
     - 385.1
     - 332.7
     - buffer slice write data
   * - FF
     - 240.5
     - 209.7
     - buffer slice write data

Slack at the ports
------------------

``make budgets`` times every port on each corner's pair of models with
those delays, the clock propagated and the SoC's 5% derate on everything
but the block, and compares the slack with the block's own timing of the
same port at that corner. It compares a rising and a falling edge at each
port, and fails where a model reads more than 0.02 ps better than the
block, which is the rounding of the two slack tables. Both are taken
without a driving cell, as the models are written. The worst slack of the
stream ports, the register inputs and the scan outputs in run 33 is given
below, in ps. Its models read the same as the block on every port edge to
within 0.01 ps at both corners.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``host_tx`` in
     - 84.6
     - 2.7
     - 220.5
     - -7.6
   * - ``host_rx`` out
     - 37.5
     - 33.4
     - 183.3
     - 12.6
   * - ``sec_rx`` in
     - 69.3
     - -16.4
     - 285.9
     - -11.8
   * - ``sec_tx`` out
     - 102.8
     - 59.8
     - 305.7
     - 22.5
   * - ``reg`` in
     - 49.8
     - 17.3
     - 244.0
     - -0.1
   * - ``scan_out``
     - 95.1
     - 115.0
     - 233.0
     - 58.9

The inputs' hold slack without a driver is negative on ``sec_rx`` (-16.4 ps
at SS, -11.8 ps at FF), on ``host_tx`` at FF (-7.6 ps) and on the register
inputs at FF (-0.1 ps). The block's hold at these ports therefore rests on
the delay of the driver that the budget assumes, and the SoC must keep at
least that much delay between its launching register and the pin. With the
``BUFx2`` of the budget, sign-off finds hold met at these ports at every
corner in run 33 (record 33-eco).

SRAM arcs
---------

No port reaches an SRAM macro without a register between (``make views``
searches every path from the inputs to the SRAM pins and from the SRAM
clock pins to the outputs). No arc of the models therefore rests directly
on the SRAMs' typical-only view, and each model's header says so. The
block's internal timing does rest on it (section SRAM models).

Pins
====

Pin edges
---------

Pins follow the data flow, so that each stream enters beside the logic that
takes it. The pins of run 33 lie along the edges as below, with positions
of the pin centre from the die's lower left corner along the edge. The pin
placer interleaves the two streams of an edge where their regions overlap,
so the order on the edge of one group has gaps.

.. list-table::
   :header-rows: 1
   :widths: 12 26 10 16 24 12

   * - Edge
     - Ports
     - Pins
     - Order on edge
     - Position (um)
     - Layer
   * - West
     - ``host_tx_*``
     - 205
     - 1 to 410
     - y = 95.052 to 269.196
     - M4
   * - West
     - ``host_rx_*``
     - 205
     - 98 to 362
     - y = 122.124 to 180.684
     - M4
   * - North
     - ``rst_n``, ``scan_*``, ``test_mode``
     - 27
     - 1 to 27
     - x = 34.572 to 37.068
     - M5
   * - North
     - ``clk``
     - 1
     - 28
     - x = 153.804
     - M5
   * - North
     - ``reg_*``
     - 79
     - 29 to 107
     - x = 260.940 to 305.580
     - M5
   * - East
     - ``sec_tx_*``
     - 205
     - 1 to 306
     - y = 70.956 to 164.940
     - M4
   * - East
     - ``sec_rx_*``
     - 205
     - 101 to 410
     - y = 122.700 to 212.076
     - M4
   * - South
     - None
     - 0
     - \-
     - \-
     - \-

Pin order file
--------------

``aare_amsdu_pins.csv`` holds one row for each of the 927 signal pins,
sorted by edge in the order west, north, east and south, and along each edge
from its lower or left end. Lines that start with ``#`` are comments, which
name the generator and the run. Run 33's file is kept as
``runs/aare_amsdu_pins.csv``. The columns are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Contents
   * - ``pin``
     - Port name, with the bit index of a bus (``host_tx_data[5]``)
   * - ``edge``
     - ``west``, ``north``, ``east`` or ``south``
   * - ``index``
     - Position in the order along the edge, from 1
   * - ``offset_um``
     - Distance of the pin centre from the die's lower left corner along
       the edge (y on the west and east edges, x on the north edge)
   * - ``x_um``, ``y_um``
     - Pin centre in the block's coordinates
   * - ``layer``
     - Metal layer of the pin shape

The pin placer sets the order within each edge region from the placement,
so a new run may order the bits differently. The SoC's floorplan must
therefore read the file of the run that it integrates.

Routing over the block
======================

The block routes its signals on M1 to M7 and leaves every third M7 track
free for the SoC's radio DMA buses. M7 runs vertically at a 0.064 um pitch.
The block uses the tracks at x = 0.016 and 0.080 + 0.192k um from its
origin, and the reserved tracks lie at x = 0.144 + 0.192k, 1,597 of them
across the block. The SoC may route on the reserved tracks over the whole
block, at the ordinary M7 width (0.032 um) and spacing, and nowhere else
over it.

The LEF abstract obstructs M1 to M6, M8 and M9 over the whole block. On M7
it draws one obstruction of the track width over the full height on each of
the block's own 3,194 tracks, and the reserved tracks lie open between
them. Every obstruction has the minimum width, so a wire on a reserved track
keeps the ordinary spacing. The abstract check holds this against the
routed layout. It fails when an M7 obstruction lies within 0.048 um of a
reserved track centre, or when an M7 shape of the layout lies outside the
obstructions.

The reserved tracks stay on the SoC's track grid only if the block is
placed so that its origin lies 0.144 um left of one of the SoC's reserved
tracks, give or take a multiple of 0.192 um. Only the orientations R0 and
MX keep the tracks. Mirrored in x (MY or R180), they fall off the grid.

Power
=====

Supply pins
-----------

``VDD`` and ``VSS`` are the block's supply pins, each as 14 straps on M9,
1.6 um wide and 265.7 um long (y = 2.151 to 267.849 um). The ``VDD`` straps
start at x = 8.960 um and the ``VSS`` straps at x = 5.360 um, both at a
pitch of 21.504 um. M8 and M9 carry the block's grid and no signal.

IR drop
-------

The block's static drop is read from its own M9 pins, taken as ideal
sources along their whole length. On the specification's assumptions
(TT, 0.70 V, the macros at 3.0, 2.0 and 1.2 mW, the logic from the workload
run), run 33's database drops as below (``make ir`` with the workload
activity of sign-off's run 35).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Corner
     - ``VDD``
     - ``VSS``
     - Limit
   * - TT, 0.70 V
     - 1.21% (8.5 mV)
     - 1.31% (9.2 mV)
     - 3% (21 mV)
   * - SS, 0.63 V
     - 1.28% (8.0 mV)
     - 1.39% (8.7 mV)
     - 3% (18.9 mV)

The block's share of the SoC's drop is therefore about 1.4% on each rail
at the worst spot. The SoC's own drop up to the M9 pins adds to it, so a
3% limit on the whole path leaves the SoC's grid about 1.6% (3% less 1.39%
on ``VSS`` at SS). With the macros at their Liberty and the specification's
values together, sign-off reads 2.50% (17.5 mV).

The SoC must feed every strap along its length, because an M9 strap fed at
one end alone has about 59 ohm from end to end. The flow's own IR report
takes the tool's default activity in place of the workload and reads above
the limit (3.21% and 3.66% at SS on run 20's database).

Power on the workload
---------------------

Sign-off reads 174.4 mW on run 33's final netlist for the workload run of
the current bench at TT (run 35, record 35-rtl-rates). Of a total of
174.3 mW on run 31c, the macros took 127.0 mW, at their Liberty and the
specification's analysis values together, and the clock tree 14.1 mW
(record 31-signoff). With the macros at the specification's values
alone, ``make ir`` reads 105.3 mW, 58.0 mW of it in the macros. The split
by group below is that of run 20's final netlist on the same workload, with
the macros at the specification's values alone (record 21-ir-drop). Their
Liberty gives 68.9 mW instead.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Group
     - Power (mW)
   * - Registers
     - 12.4
   * - Clock tree
     - 11.9
   * - Other logic
     - 18.5
   * - SRAM macros
     - 58.0
   * - Total
     - 100.8

Scan
====

All 18,780 flops are scan flops on 12 chains, chain i from ``scan_in[i]`` to
``scan_out[i]``. Shift runs at 100 MHz or slower with ``scan_en`` and
``test_mode`` at 1. ``scan_en`` opens every clock gate and selects the scan
input of every flop, and ``test_mode`` hands the internal reset to ``rst_n``.
In functional mode both must be held at 0, ``scan_in`` must be driven to a
defined level, and ``scan_out`` may be left open. ``scan_en`` is timed for
setup at the shift period only, so it must change only while the clock
runs at that period or is stopped. The scan ports stand on
the north edge over the west column, beside ``rst_n`` (section Pin edges),
and their budgets are those of section Budgets.

The SDFH scan flops have an inverting output only, so a chain of an odd
number of flops inverts. The chains of run 31 are given below, from the
scan shift simulation of its final netlist (``make scan-shift``); runs 31c
and 33 only swap the Vt of some cells, and run 33's chains shift the same.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Chains
     - Flops
     - ``scan_out`` shows ``scan_in``
   * - 0 to 11
     - 1,565
     - inverted

SRAM models
===========

The 23 macros are the ASAP7 platform's fakeram views (16 ``fakeram_256x128``,
2 ``fakeram_256x64``, 5 ``fakeram7_256x32``). Their Liberty is typical only
(0.7 V, 25 C) and is read at both corners, and their GDS is empty. What
rests on these views is listed below, and every such figure is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - How it rests on the typical-only view
   * - Internal setup and hold through an SRAM
     - Timed at both corners with the typical arcs and a 10% derate on the
       arcs and on the setup and hold checks
   * - Port arcs of the timing models
     - None passes an SRAM (section SRAM arcs)
   * - Power and IR drop
     - Liberty gives each macro about 3 mW at TT whatever its size, and the
       specification's analysis values replace it (section IR drop)
   * - GDS and LVS
     - The SRAM cells are empty in the GDS, and the SoC merges the layouts
       of its memory views
   * - Simulation
     - ``sim/fakeram_*.v`` model each macro, with writes that replace the
       word

Bank access latency
===================

Every buffer access takes five cycles from the registered request to the
port output register, for every bank and both read ports, without bank
conflict. ``scripts/bank_latency.py`` measures this on the final netlist.
It drives one 256-byte MSDU on ``host_tx`` and one MPDU on ``sec_rx`` at the
ports, which the packer and the splitter read from all 16 banks, and times
each read from its request register to the read tree's port register. Run
31's final netlist gave the result below (``make latency``).

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Banks
     - Splitter (port 1)
     - Packer (port 3)
     - Conflicts
   * - 0 to 15
     - 5 cycles
     - 5 cycles
     - none

The RTL of the buffer alone gives the same 5 cycles, also with a write or
the other read port on the same bank in the same cycle.

Open items
==========

The block is not signed off. Run 36 lays out the current RTL, and its
detailed route was stopped before it ended (record 36-route), so the layout
figures of these notes come from run 33, whose RTL lacks the transmit
changes of record 36-rtl-rates, and from run 35, its full sign-off run
(record 35-rtl-rates). In run 35 every sign-off group but goals passed:
gatesim, the final netlist against its RTL, DRC on 168 of the die's 837
windows, LVS, routing, clocks, electrical, power and IR drop among them.
Setup and hold on paths through an SRAM macro rest on its typical-only
view and are estimates (section SRAM models). The misses of the current
RTL stand in the project's pending list, each with its figure and cause,
as below.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Item
     - Figure
     - Source
   * - ``sec_tx`` alone on one-frame A-MSDUs
     - 99.67% against 100% (98.32% at 12 banks)
     - Bench run ``alone``, ``make bench12``
   * - ``host_tx`` alone on 49 to 200-byte frames
     - 99.99% against 100% at 16 and 12 banks
     - Bench run ``alone``, ``make bench12``
   * - 12 banks
     - Every rate of all four streams meets 80%, 89.97% on one-frame
       A-MSDUs the lowest. The block is laid out at 16 banks only, so the
       12-bank paths are not timed.
     - ``make bench12``
   * - Utilization
     - 48.27% of the core at the floorplan of run 36 against the
       project's 46 +- 2, under the outline fixed at RTL freeze
     - Floorplan check
