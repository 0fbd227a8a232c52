==================================
Aare-AMSDU Integration Notes
==================================

.. sectnum::
   :depth: 2

Block
=====

Aare-AMSDU is one flat ASAP7 block, ``aare_amsdu``, on one clock ``clk`` at
941 ps. It sits between host DMA on its west side and the encryption engine
on its east side, and firmware reaches it through a 32-bit register port on
its north side. The outline is about 290 x 256 um (an estimate until the
first synthesis sets it, frozen at RTL freeze). The hand-off holds the GDS,
a LEF abstract, SS and FF timing models, the netlist with its parasitics,
the SDC, the pin order and the simulated access latency per bank.

Pins
====

Pins follow the data flow, so that each stream enters beside the logic that
takes it. The pin edges are given below. The exact position and layer of
every pin are those of the LEF abstract and of the pin order written from
the final layout.

.. list-table::
   :header-rows: 1
   :widths: 14 56 12 18

   * - Edge
     - Ports
     - Pins
     - Neighbour
   * - West
     - ``host_tx_*``, ``host_rx_*``
     - 410
     - Host DMA
   * - East
     - ``sec_tx_*``, ``sec_rx_*``
     - 410
     - Encryption engine
   * - North, west part
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``rst_n``
     - 27
     - Test controller and reset
   * - North, centre
     - ``clk``
     - 1
     - Clock
   * - North, east part
     - ``reg_*``
     - 79
     - Firmware bus
   * - South
     - None
     - 0
     - \-

The pin order file holds one row for each signal pin, with the columns
given below. Rows are sorted by edge, in the order west, north, east and
south, and along each edge by offset. Pins on the west and east edges are
on M4, and those on the north edge on M5.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Contents
   * - ``pin``
     - Port name, with the bit index of a bus (``host_tx_data[5]``)
   * - ``edge``
     - ``west``, ``north``, ``east`` or ``south``
   * - ``offset_um``
     - Distance of the pin centre from the lower left corner of the die,
       along the edge (y on the west and east edges, x on the north and
       south edges), in um
   * - ``layer``
     - Metal layer of the pin shape

Routing over the block
======================

The block routes its signals on M1 to M7 and leaves every third M7 track
free for the SoC's radio DMA buses. M7 runs vertically at a 0.064 um pitch,
and the reserved tracks lie at x = 0.144 + 0.192k um from the die origin.
The LEF abstract obstructs every other layer that the block uses over the
whole block. On M7 it draws one obstruction of the track width (0.032 um)
over the full height on each of the block's own tracks, and the reserved
tracks lie open in the gaps between them. Because every obstruction has the
minimum width, the SoC may route on the reserved tracks at the ordinary M7
width and spacing. M8 and M9 carry the block's power grid and no signal.

Power
=====

The supply pins ``VDD`` and ``VSS`` are on M9. The block holds its static IR
drop within 3% of the supply on each rail, measured from its M9 pins, so
the SoC's own drop up to those pins adds to it and must be budgeted at the
SoC level. The analysis assumes 3.0 mW for each of the 16 bank macros,
2.0 mW for each of the two station tables and 1.2 mW for each of the five
32-bit macros, 58 mW in all, with the logic power from the workload run.

Views
=====

The hand-off views are written from the final database by ``make views``
into ``build/views``. The files are listed below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``aare_amsdu.gds``
     - Layout, as streamed by the flow
   * - ``aare_amsdu.lef``
     - Abstract with size, pins and obstructions
   * - ``aare_amsdu_ss.lib``
     - Timing model at SS, 0.63 V, 100 C (estimate)
   * - ``aare_amsdu_ff.lib``
     - Timing model at FF, 0.77 V, 0 C (estimate)
   * - ``aare_amsdu.v``
     - Final netlist, without taps and fillers
   * - ``aare_amsdu_ss.spef``, ``aare_amsdu_ff.spef``
     - Parasitics extracted from the routed layout
   * - ``aare_amsdu.sdc``
     - Functional-mode constraints as signed off, written out flat
   * - ``aare_amsdu_pins.csv``
     - Pin order
   * - ``bank_latency.csv``
     - Simulated access latency of each bank and read port

Each timing model is written in an OpenROAD session that holds only its
own corner, because with several corners loaded every model takes the slow
corner's clock-to-output. The models are written from the functional-mode
SDC with the input driving cell left out, since the model would otherwise
count the ``BUFx2`` into every arc and the SoC adds its own driver. The
output loads are kept. Both models and the SDC cover functional mode only.

The SRAM macros have typical views only. Their arcs carry a 10% derate at
both corners, so every figure in the models that rests on an SRAM arc is an
estimate, and the header of each Liberty file says so. The ASAP7 kit has
one set of extraction rules, so both SPEF files hold the same extraction.

The abstract is checked against the layout when it is written. The check
requires every port to be a pin with the layout's shapes, no M7
obstruction within 0.048 um of the centre of a reserved track (half the
wire width and the spacing), and every M7 shape of the layout under an
obstruction.

The port budgets that the SoC must meet are given below, as input and
output delays counted from the mean clock arrival at the block's port
registers. Each input is taken to be driven by a ``BUFx2`` and each output
to see 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - ``func`` (941 ps)
     - ``shift`` (10 ns)
   * - ``host_*``
     - 518 ps
     - 2.0 ns
   * - ``sec_*``
     - 376 ps
     - 2.0 ns
   * - ``reg_*``
     - 470 ps
     - 2.0 ns
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``rst_n``
     - 470 ps
     - 2.0 ns

Every port is registered inside the block, and no input reaches an output
without a flop.

Test pins in functional mode
============================

In functional mode ``scan_en`` and ``test_mode`` must both be held at 0.
With ``scan_en`` at 1 every clock gate is open and every flop shifts. With
``test_mode`` at 1 the reset synchronizer is bypassed and ``rst_n`` drives
the internal reset directly. ``scan_in`` must be driven to a defined level,
and ``scan_out`` may be left unconnected. For scan shift, both pins are 1
and ``clk`` runs at 100 MHz or slower. Each ``scan_in[i]`` feeds chain i,
which ends at ``scan_out[i]``, and the 12 chains differ in length by one
flop at most.

Reset
=====

``rst_n`` is asynchronous and active low, and is synchronized inside the
block. It must be held low for at least four ``clk`` cycles, and ``clk``
must run during that time, because every register has a synchronous reset.
Its rising edge needs no alignment to ``clk``.

The internal reset ends two to three cycles after ``rst_n`` rises. The block
then sweeps its memories for 256 cycles, and keeps ``host_tx_ready`` and
``sec_rx_ready`` at 0 until the sweep has ended. Direct registers can be
accessed from the first cycle after the internal reset ends. A station-table
access through ``STA_COMMAND`` is acknowledged only after the sweep, and
``STATUS[0]`` shows when the sweep is done.

A reset in mid-traffic discards every frame held in the block. Host DMA and
the encryption engine must send any frame that was cut from its first beat
again, and must discard an output frame that ended without ``last``.

Access latency per bank
=======================

Every buffer access takes five cycles from the registered request to the
port output register, for every bank and both read ports. The simulated
latency of each bank is reported in the table below. It is filled from a
simulation of the final netlist that reads every bank through both read
ports (splitter and packer), together with the worst slack of each bank's
access paths from the sign-off timing of the final layout at SS and FF.
The cells stay empty until that run has been made.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 27 27

   * - Bank
     - Latency, port 1 (cycles)
     - Latency, port 3 (cycles)
     - Worst setup slack at SS (ps)
     - Worst hold slack at FF (ps)
   * - 0
     -
     -
     -
     -
   * - 1
     -
     -
     -
     -
   * - 2
     -
     -
     -
     -
   * - 3
     -
     -
     -
     -
   * - 4
     -
     -
     -
     -
   * - 5
     -
     -
     -
     -
   * - 6
     -
     -
     -
     -
   * - 7
     -
     -
     -
     -
   * - 8
     -
     -
     -
     -
   * - 9
     -
     -
     -
     -
   * - 10
     -
     -
     -
     -
   * - 11
     -
     -
     -
     -
   * - 12
     -
     -
     -
     -
   * - 13
     -
     -
     -
     -
   * - 14
     -
     -
     -
     -
   * - 15
     -
     -
     -
     -
