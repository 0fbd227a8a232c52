==================================================
Run 07: Placement with Ungated Host Port Registers
==================================================

.. sectnum::

Run
===

This run placed commit 85dad3b, the RTL that carries the bench's fixes and
takes the host port registers off their clock gates. ``make place`` ran
every stage from synthesis in a separate build folder at 4 threads, with the
committed flow scripts. Timing below is OpenSTA on the placed database with
placement parasitics and ideal clocks, both corners loaded.

Cause
=====

After the clock tree of run 02's database, three clock-gate enables missed
setup by 23 to 35 ps. All three were fed straight from a port:
``host_tx_valid`` into the transmit writer's skid slot gates and
``host_rx_ready`` into the splitter's output register gate. A gate sits
about 100 ps above its registers in the tree, so its enable must settle
that much earlier than a register's data, and the 518 ps host budget leaves
no room for it. The skid slots and the host_rx register now take a load
enable on the ungated clock. No other gate is fed from a port within one
cycle.

Result
======

Placed setup is met at the slow corner. The table below compares the
placements of runs 02 and 03.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 02 (9db68c1)
     - Run 03 (85dad3b)
   * - Cells after synthesis
     - 69,963
     - 71,023
   * - Setup WNS and TNS (SS)
     - -0.89 ps, -1.29 ps
     - +0.73 ps, 0 ps
   * - Hold WNS (FF, ideal clocks)
     - -12.8 ps
     - -12.76 ps
   * - Design area and utilization
     - 37,152 um2, 46%
     - 37,242 um2, 46%
   * - SLVT share of cells
     - 6.7%
     - 8.0%
   * - Scan chains
     - 12, 1,407 to 1,408 flops
     - 12, 1,407 to 1,408 flops

The worst setup endpoints are now the transmit writer's skid slots and the
splitter's host_rx register, each with about 1 ps to spare, followed by a
link bank's address pin.

::

   u_tx_writer.skid_entry[429]$_DFFE_PP_/D   887.70  886.97   0.73 (MET)
   u_splitter.host_rx_pn[46]$_DFFE_PP_/D     887.44  886.42   1.02 (MET)
   u_splitter.host_rx_tid[3]$_DFFE_PP_/D     887.38  886.33   1.04 (MET)
   u_manager.link_bank[0].link_memory.u_macro/addr_in[1]
                                             861.00  859.71   1.29 (MET)

Checks
======

``scripts/check_floorplan.py`` passed all 17 of its checks on this database.
``scripts/check_targets.py`` passed utilization (46.1%), aspect (1.136),
SLVT share (8.0%), scan chains and balance, and pin edges. Its clock skew
and insertion delay items failed because no sign-off report of this
database exists. The clock tree and routing were not run on this RTL.
