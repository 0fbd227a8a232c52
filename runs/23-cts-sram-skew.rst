======================================
Run 23: Link Bank Taps and SRAM Skew
======================================

.. sectnum::

Cause
=====

At global route of run 22 (commit a3d586c) setup failed at 278 endpoints,
-56.7 ps with a TNS of -6,003 ps. The global-route database of that run
was read again in a report session of its own, with both corners,
global-route parasitics and propagated clocks. It gave the stage's own
figures exactly::

    worst slack max -56.65
    worst slack min -41.62
    tns max -6002.92

Each failing endpoint was classed by the start and end of its worst path.
The table below gives the classes.

.. list-table::
   :header-rows: 1
   :widths: 52 14 16 18

   * - Launch and capture
     - Endpoints
     - Worst (ps)
     - TNS (ps)
   * - Link bank to buffer manager and walker registers
     - 180
     - -49.1
     - -3,260
   * - Link bank to link bank
     - 28
     - -56.7
     - -462
   * - Registers to link bank
     - 2
     - -46.1
     - -63
   * - Transmit writer ``request_beat`` to bank slice write data
     - 47
     - -51.6
     - -1,996
   * - Other register paths
     - 21
     - -34.8
     - -222

The link banks are not clocked late. Against the registers that capture
their failing paths, they arrive 5 to 11 ps early at SS::

    link bank 0: 54 failing register endpoints, capture clock SS late mean 468.4 min 452.5 max 473.3; SRAM clock 457.2
    link bank 1: 38 failing register endpoints, capture clock SS late mean 460.9 min 452.5 max 465.8; SRAM clock 453.8
    link bank 2: 88 failing register endpoints, capture clock SS late mean 469.3 min 450.4 max 476.7; SRAM clock 463.0

Their paths miss because of what lies between the clocks. The macro's
clock-to-output is 240 ps (218 ps in its typical-only view, with the 10%
derate), 600 to 650 ps of logic and wire follow, and a link bank and the
registers that it feeds part at the first or second level of the tree, so
the reconvergence credit is only 15 to 31 ps. The worst path of the block,
from link bank 0 into link bank 3, parts at the tree's first buffer
(``report_checks -format full_clock_expanded``, launch then capture)::

     4   17.4   31.6   77.2  129.0 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
     2    9.4   25.4   43.3  172.3 ^ clkbuf_1_0_0_clk/Y (BUFx8_ASAP7_75t_L)
                29.0    3.8  457.2 ^ u_manager.link_bank[0].link_memory.u_macro/clk (fakeram7_256x32)
     3    5.9    9.4  239.8  697.0 ^ u_manager.link_bank[0].link_memory.u_macro/rd_out[18] (fakeram7_256x32)
               119.8   32.1 1320.5 ^ u_manager.link_bank[3].link_memory.u_macro/addr_in[6] (fakeram7_256x32)

     4   16.7   30.8   68.8 1054.7 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
     5   10.3   26.5   38.6 1093.3 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
                28.9    3.6 1328.6 ^ u_manager.link_bank[3].link_memory.u_macro/clk (fakeram7_256x32)
                      -30.0 1298.6   clock uncertainty
                       15.3 1313.9   clock reconvergence pessimism
                      -50.0 1263.9   library setup time
                             -56.7   slack (VIOLATED)

The table below gives every SRAM's clock and its worst slack on both
sides: setup at SS and hold at FF, for the paths that it launches (its
outputs) and those that it captures (its inputs). The 16 data banks are
summarized in one row.

.. list-table::
   :header-rows: 1
   :widths: 24 16 15 15 15 15

   * - SRAM
     - Clock SS, FF (ps)
     - Launch setup (ps)
     - Capture setup (ps)
     - Launch hold (ps)
     - Capture hold (ps)
   * - Link bank 0
     - 457, 243
     - -56.7
     - -26.2
     - 171.8
     - 13.6
   * - Link bank 1
     - 454, 242
     - -52.7
     - -23.0
     - 169.7
     - 15.7
   * - Link bank 2
     - 463, 246
     - -42.8
     - -46.1
     - 162.6
     - 18.0
   * - Link bank 3
     - 443, 237
     - -6.0
     - -56.7
     - 161.8
     - 16.5
   * - Queue table
     - 475, 253
     - 175.0
     - 55.6
     - 170.8
     - 8.8
   * - Transmit station table
     - 417, 234
     - 2.1
     - 2.1
     - 161.3
     - 9.6
   * - Receive station table
     - 384, 210
     - 669.5
     - 572.0
     - 132.7
     - 29.0
   * - Data banks 0 to 15
     - 374 to 438, 207 to 242
     - 616 to 696
     - 436 to 613
     - 103 to 153
     - -0.4 to 16.8

Only the link banks have setup on both sides close to failing. The worst
paths of link banks 0 and 1 on both sides, and the worst into link bank
3, run among the link banks themselves. The transmit station table's two
figures are one path, from its own output back to its own input, which no
tap moves. Link
bank 2 is balanced already: its outputs read -42.8 ps and its input from
``room_for_spare`` -46.1 ps, so skew alone cannot take the link banks past
about -45 ps. A search over shifts of the four link banks' clocks, on the
slacks above, found -44.8 ps as the best. The 47 misses of the transmit
writer into the bank slices are a long wire behind a BUFx2 (172.7 ps on
``place17668``) and are not a clock matter.

Rule
====

Two steps follow the SRAM taps in ``cts_post.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Step
     - What it does
   * - SRAM groups
     - SRAMs that launch into each other (the four link banks) hang on one
       tap buffer, a BUFx8, so that the paths among them share the clock
       down to it. The group aims at the mean of its members' goals
       (FLW-0764).
   * - SRAM useful skew
     - An SRAM or group whose outputs have less setup slack than its
       inputs moves its goal earlier by half the difference, and the tap
       is chosen again. The move keeps 20 ps of hold on its outputs at
       either corner, and a move under 5 ps is left alone. Two rounds
       (FLW-0758).

Data banks, tables and their hold rule are unchanged. Applied by hand to
the repaired tree database of run 22 (placement parasitics, no new
repair), the rule moved the link banks from 426 to 444 ps to 414 to
431 ps at SS, and setup read -16.9 ps against -17.8 ps, TNS -484 ps against
-133 ps. A first version without the groups moved each link bank on its
own. It took link bank 0 off the branch that it shared with link bank 2,
and setup on that database fell to -22.6 ps (TNS -560 ps), the worst paths
now into link bank 0's address, so the groups were added before the trial.

Trial
=====

The trial ran ``make grt`` in a clone of commit d42f06f on cpu 14 with 8
flow threads. Its build folder started as a copy of the base build, which is
``make grt`` of commit f5935f6 (the RTL of record 22-rtl-rates) with the
same settings, so synthesis, floorplan and placement were reported as
"inputs unchanged" and both builds share the same placement. Only the
tree and global-route stages ran again, and the gated branches, long
leaves and leaf balance gave the same FLW-0759, FLW-0763 and FLW-0760
lines in both builds. The four link banks formed the only group::

    [INFO FLW-0764] u_manager.link_bank__0__.link_memory.u_macro_driver_clock clocks 4 SRAMs that launch into each other: ...
    [INFO FLW-0754] u_manager.link_bank\[0\].link_memory.u_macro     from clknet_3_3_0_clk           goal  427.5 and  224.7 ps, clock  404.6 ps slow,  212.4 ps fast
    [INFO FLW-0754] u_manager.link_bank\[3\].link_memory.u_macro     from clknet_3_3_0_clk           goal  427.5 and  224.7 ps, clock  411.1 ps slow,  218.0 ps fast

The group's tap came 16 to 24 ps before its goal, and no FLW-0758 line
was written: after the group was tapped, no SRAM's launch setup fell more
than 10 ps below its capture setup. The table below compares both stages
with the base build's own logs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base build, f5935f6
     - This run, d42f06f
   * - Link bank clocks at SS (FLW-0754)
     - 424.4 to 431.2 ps, from four tree nets
     - 403.0 to 411.1 ps, from ``clknet_3_3_0_clk``
   * - Setup endpoints before the tree stage's repair (RSZ-0094)
     - 581
     - 506
   * - Tree stage: setup, TNS
     - -8.05 ps, -28.9 ps
     - -7.47 ps, -26.6 ps
   * - Tree stage: hold
     - -46.5 ps
     - -46.5 ps
   * - Hold buffers of the tree stage (RSZ-0032)
     - 10,405
     - 10,390
   * - Hold chains before global routing (FLW-0762)
     - 3,217
     - 3,220
   * - Area at global route
     - 40,621 um2, 51%
     - 40,619 um2, 51%
   * - Before setup repair on global routes (FLW-0770)
     - -89.2 ps, 867 endpoints
     - -97.9 ps, 892 endpoints
   * - After it (FLW-0771): setup, TNS, endpoints
     - -36.0 ps, -1,316 ps, 120
     - -31.9 ps, -743 ps, 125
   * - After it: hold, endpoints
     - -21.4 ps, 135
     - -19.6 ps, 112
   * - Global route overflow
     - 0
     - 0
   * - Tree and global-route stages
     - 44 and 42 min
     - 35 and 50 min

At global route setup improved by 4.1 ps and TNS by 574 ps (44%), and
hold by 1.8 ps, at the same area and with 15 fewer hold buffers in the
tree stage. Before
the setup repair on global routes the trial read 8.7 ps worse, with 25
more failing endpoints. The stage times are not comparable, because
the base build shared cpu 14 with the report sessions of this record.

The rule is kept. Its gain here comes from the shared tap and from the
earlier tap that the group found, not from the useful-skew step, which
did not move anything in this build.

Not checked
===========

The classes of the 125 endpoints that still fail at global route were not
taken, so it is not known how many of them still start at a link bank.
The per-SRAM table and the classes come from run 22's database (commit
a3d586c), before the RTL of the base build, and were not measured again on
either build of this record. The useful-skew step logs only the SRAMs that
it moves, so its launch and capture figures in the trial are not known.
Its slacks are read on placement parasitics before the tree stage's
repair, while the link banks' output paths read about 30 ps worse on
global routes than on placement parasitics in run 22 (launch setup -12 to
-18 ps on its repaired tree database, -43 to -57 ps at global route), so
the step judges their balance too early. The shared
buffer's wire spreads the four link banks over 8 ps at SS. Detailed
routing, the ECO and sign-off did not run on this tree.
