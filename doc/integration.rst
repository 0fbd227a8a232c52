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

Routing over the block
======================

The block routes its signals on M1 to M7 and leaves every third M7 track
free for the SoC's radio DMA buses. M7 runs vertically at a 0.064 um pitch,
and the reserved tracks lie at x = 0.144 + 0.192k um from the die origin.
The LEF abstract obstructs M1 to M7 over the whole block except on the
reserved M7 tracks, which it leaves open as gaps between separate
track-wide obstructions. The SoC may route on those tracks at the ordinary
M7 width and spacing. M8 and M9 carry the block's power grid and no signal.

Power
=====

The supply pins ``VDD`` and ``VSS`` are on M9. The block holds its static IR
drop within 3% of the supply on each rail, measured from its M9 pins, so
the SoC's own drop up to those pins adds to it and must be budgeted at the
SoC level. The analysis assumes 3.0 mW for each of the 16 bank macros,
2.0 mW for each of the two station tables and 1.2 mW for each of the five
32-bit macros, 58 mW in all, with the logic power from the workload run.

Timing views
============

SS (0.63 V, 100 C) and FF timing models are delivered, each written with
one corner loaded. The SRAM macros have typical views only. Their arcs
carry a 10% derate at both corners, and every figure in the models that
rests on an SRAM arc is an estimate.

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
