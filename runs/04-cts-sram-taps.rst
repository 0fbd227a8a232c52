==========================
Run 04: SRAM Clock Buffers
==========================

.. sectnum::

Runs
====

Two clock tree runs on the placement of run 02 decided how the 23 SRAM
clock pins hang on the register tree. The first (by hand, with snapshots)
gave each SRAM a BUFx4 beside its clock pin and chose the tap by the
arrival at the tap net plus an assumed 20 ps through that buffer. The second
(``make cts``) used a BUFx12, measured the buffer's real delay and chose
the tap three times, keeping the one that came nearest its goal.

In both, an SRAM aims at the mean arrival of the registers that launch into
it and capture from it. A bank SRAM, whose input hold at the fast corner is
short of 20 ps there, aims up to 50 ps earlier, so that its slice registers
launch after it.

Result
======

The table below compares the two runs after timing repair.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - BUFx4, assumed delay
     - BUFx12, measured delay
   * - Bank 4 SRAM clock (SS), goal about 410 ps
     - 673.1 ps
     - 404.7 ps
   * - Setup WNS and TNS (SS)
     - -56.7 ps
     - -58.8 ps, -135 ps
   * - Hold WNS after repair
     - -208.8 ps
     - -76.3 ps
   * - Hold buffers
     - 15,797
     - 11,037
   * - Register clock latency (SS), mean and range
     - 470 ps, 392 to 543 ps
     - 473 ps, 392 to 543 ps

Cause and fix
=============

The BUFx4 drove the 25 fF clock pin from the end of a tap wire of up to
111 um, and took 70 to 120 ps at the slow corner instead of 20. Every bank
SRAM was then clocked 150 to 250 ps after its slice registers, and hold
repair failed by 209 ps on their inputs. With a BUFx12 and the delay
measured, every SRAM lies within 25 ps of its goal::

    [INFO FLW-0754] u_buffer.g_bank\[4\].u_slice.u_sram.u_macro  from clknet_leaf_27_clk  goal 408.2 ps, clock 404.7 ps slow, 222.3 ps fast
    [INFO FLW-0754] u_manager.link_bank\[0\].link_memory.u_macro  from delaynet_36_clk     goal 490.4 ps, clock 478.8 ps slow, 249.9 ps fast

The hold that was left is not at the SRAMs. The second run's hold misses
lie between registers in different gated branches, whose arrivals the tree
builder left up to 150 ps apart (run 05).

Not checked
===========

Clock slew at the typical corner was not measured. Timing is with
placement parasitics and the clock wire estimate of M5.
