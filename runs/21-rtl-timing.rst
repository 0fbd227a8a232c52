=========================================================
Record 21: Packer Window and Splitter Output, RTL Changes
=========================================================

.. sectnum::

Cause
=====

The RTL is frozen, and the changes below follow run 20 (commit ``a7ed6ee``).
Its worst setup path after routing runs from the packer's fill count to its
window register at the SS corner:

.. code-block:: text

   Startpoint: u_aggregator.packer.fill_above[7]$_SDFF_PP0_
   Endpoint: u_aggregator.packer.emit_beat[72]$_DFF_P_
    14   13.1920    0.1681    0.1333    0.6156 ^ u_aggregator.packer.fill_above[7]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     3    4.6766    0.0524    0.0482    1.0032 v _076813_/Y (NAND2x2_ASAP7_75t_R)
    74   82.8330    0.0236    0.0465    1.0497 v place14729/Y (BUFx24_ASAP7_75t_L)
     1    0.6667    0.0275    0.2241    1.2738 v _077622_/Y (OA222x2_ASAP7_75t_R)
                                       -0.0438   slack (VIOLATED)

The window shifted by eight units on each emit, and the incoming beat was
written behind what stayed. Its write position therefore depended on the
emit decision of the same cycle. The decision took seven gates from the
fill register, and its select then drove 74 loads of the window
multiplexer through one buffer.

At global route, all 33 failing endpoints of run 20 were the splitter's
host-side registers (``runs/20-grt-paths.txt``). The worst loads the port
register from the input ``host_rx_ready`` through eight gates after its
518 ps input delay:

.. code-block:: text

   Startpoint: host_rx_ready (input port clocked by clk)
   Endpoint: u_splitter.host_rx_pn[26]$_DFFE_PP_
        3    4.25   16.44   23.19 1153.42 ^ _112771_/Y (OR2x6_ASAP7_75t_SL)
        2    8.72   74.66   23.01 1176.44 v _112784_/Y (NOR2x2_ASAP7_75t_SL)
        8    9.59   16.25   37.71 1304.95 v place15125/Y (BUFx12f_ASAP7_75t_SL)
        1    0.96   12.65   20.46 1360.29 v _112860_/Y (OA21x2_ASAP7_75t_SL)
                                -18.75   slack (VIOLATED)

The port register held its value through a load enable, so the ready input
drove a hold multiplexer on each of its 203 flops.

The bench run ``alone`` of run 20 read 99.73% for ``sec_tx`` alone, with
12 single idle cycles inside A-MSDUs against the specification's one beat per
cycle. Each follows a frame whose last beat holds only a few bytes. The
window then held less than one output beat, and it took one beat a cycle.
It could not build up beats in hand, because it emptied at the end of every
A-MSDU before it took the next one.

Packer window
=============

The window is now a ring of four output beats (32 units of two bytes). A
beat is written at the tail and a beat is read at the head, so the emit
decision no longer moves any data. The emit and accept decisions steer only
the window's clock gate, its counters and the output registers. The write is
a rotation to the tail offset followed by a choice between the tail slot and
the next one. Each rotated unit keeps its own copy of the offset, each window
unit its own slot distance from the tail, and each unit of the output beat
its own one-hot head slot. These copies count for themselves, so that
synthesis does not merge them, and every select drives one unit of 16
flops. The sideband of the A-MSDU being sent and the output head register
take their selects from copies of the same kind, one for each 16 bits.

The decisions are those of the shifting window, with the fill level counted
up to the end of an A-MSDU's last slot. Every packer port gives the same
value in every cycle as before in all twelve bench runs, compared cycle by
cycle on a bench build that logs the ports.

Splitter output
===============

Each group of 16 bits of the ``host_rx`` port register (13 groups) now keeps
its own copy of ``host_rx_valid`` and loads when that copy is 0 or
``host_rx_ready`` is 1. The ready input therefore reaches each group's 16
hold multiplexers through one OR, and the valid, skid-valid and event flops
through one or two gates. The data selects of the port register (skid
entry, new beat or zeros) no longer depend on it. The copies count for
themselves, so that synthesis keeps them apart.

Commit ``7f15504`` first loaded the port register through a clock gate for
each 16 bits. Run 07 had taken the same register off its single gate,
because a gate's clock arrives about 100 ps ahead of its registers and the
enable from ``host_rx_ready`` then missed setup by 23 to 35 ps. Smaller
gates shorten that lead but do not remove it, so commit ``898f392`` uses
the load enables above instead, with reset ahead of the enable.

The ports behave as before. Every splitter and packer port gives the same
value in every cycle as with the previous commit, in all twelve bench runs,
so the interface documents are unchanged.

Packer rates
============

With the ring in place, the window no longer waits for an A-MSDU to leave.
The last beat of an A-MSDU moves the tail to the next slot and marks the slot
that ends it, and the next A-MSDU is written behind it at once. A beat is
taken while the rest of the tail slot and the next slot are free (fill up to
16 units, or 24 while the head slot leaves), and a slot leaves when it is
full or marked. The fill therefore keeps what it gains from first beats and
padded slots, and covers the short last beats. The stage entry no longer
carries the first-beat flag, which only the old room test read.

The rates printed by the bench, before (run 20's RTL) and after, are given
below. Both runs pass.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Bench figure
     - Before
     - After
   * - ``sec_tx`` alone, mixed sizes
     - 99.73%, 12 idle cycles in 3,285
     - 100.00%, 3 idle cycles in 3,276
   * - ``rate_alone_min_pct``
     - 99.73 (``sec_tx``)
     - 99.95 (``host_rx``, 2 idle cycles)
   * - ``rate_all_min_pct``
     - 98.80
     - 98.80
   * - ``sec_tx``, 128-byte MSDUs in the stress run
     - 91.60
     - 93.27
   * - ``rate_96byte_min_pct``
     - 71.90
     - 76.60
   * - ``rate_short_min_pct``
     - 30.51
     - 31.20
   * - ``rate_60byte_min_pct``
     - 46.47
     - 46.47

The three idle cycles left on ``sec_tx`` are set by the buffer port. The run
reads 3,195 beats from the buffer for 3,192 beats on ``sec_tx``, one read a
cycle, and the rate counts the larger number for each A-MSDU. The
``host_rx`` figure comes from the splitter, whose test phase now starts
nine cycles earlier. It lost one cycle in run 20.

Results
=======

Each commit was run through the bench (sign-off groups lock, design and
bench), mutants, coverage, ``make fourstate``, ``make synth`` (3 threads)
and sign-off's ``gatesim`` on the synthesized netlist. The results are given
below. The baseline is run 20's RTL (commit ``83c06bd``), benched and
synthesized the same way, with the mutant and coverage figures of run 20.
The commits are the ring window (``f69c093``), the splitter's clock gates
(``7f15504``), the rates (``07911ee``) and the splitter's load enables
(``898f392``).

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Check
     - Baseline
     - ``f69c093``
     - ``7f15504``
     - ``07911ee``
     - ``898f392``
   * - Bench, 12 runs
     - pass
     - pass
     - pass
     - pass
     - pass
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Lines and branches
     - 99.8%, 99.5%
     - 99.83%, 99.47%
     - 99.83%, 99.47%
     - 99.83%, 99.46%
     - 99.83%, 99.47%
   * - Four-state simulation
     - \-
     - pass
     - pass
     - pass
     - pass
   * - Cells after synthesis
     - 73,204
     - 76,818
     - 76,395
     - 76,538
     - 75,782
   * - Cell area after synthesis
     - 35,202 um2
     - 35,638 um2
     - 35,604 um2
     - 35,628 um2
     - 35,565 um2
   * - Gatesim on the synthesized netlist
     - \-
     - pass
     - pass
     - pass
     - pass

Gatesim passed all twelve runs from three random starts and from all ones
on each synthesized netlist. The survivor on the first two commits was a
stuck bit on the running OR of a one-hot multiplexer written as
``if (select) value = value | entry``. The one-hot select hides such a bit
from every test, so the third commit writes these multiplexers as AND-OR
terms. The one survivor left is the splitter's chase count reset, which
``make mutant-proof`` still proves equivalent (run on ``07911ee``). The
size check passes at 76,515 cells on ``07911ee``. The ring, its select
copies and the output group counts add about 3,600 cells after synthesis
(``f69c093``), and the later commits move the count by 143 to 756 cells
either way. In all, the block gains 2,578 cells and 363 um2 of cell area
(1.0%) after synthesis.

A quick OpenSTA session on the synthesized netlists at the SS corner, with
ideal clocks, no wire load and cells as mapped, gives the worst setup slack
into the changed registers below. These are estimates before placement,
sizing and repair, for comparison only.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Endpoints
     - Baseline
     - ``898f392``
   * - Packer window registers
     - +327.6 ps, from ``out_space`` through 14 cells with five buffer
       levels of select fanout
     - +498.6 ps, from ``rotate_offset`` through 10 cells
   * - Packer fill and decision registers
     - +283.8 ps
     - +319.2 ps
   * - Packer output registers
     - +321.2 ps, from ``sec_tx_ready``
     - +286.3 ps, from ``sec_tx_ready``; the emit multiplexer from
       ``head_slot`` reads +626.0 ps on ``07911ee``
   * - From ``host_rx_ready``
     - +161.1 ps, into ``host_rx_data[14]`` through two ORs, three buffers
       and an OA21
     - +132.4 ps, into ``group_valid[3]`` through a NOR2, one buffer and an
       OA21

The splitter's figure is lower at this stage although its logic is
shallower. The ready input now drives 16 loads, and each group's NOR2 is
mapped at its smallest size with a buffer behind it, which placement
sizing replaces. With the clock gates of ``7f15504`` the same input read
+268.9 ps at a gate's enable, but that estimate takes no account of the
gate's lead in the clock tree, which cost run 07 its margin.

Not run: placement, clock tree, routing and sign-off timing, so the slack
after routing is not known. The lock check fails in every run above,
because the committed limits file lacks the outline goal that the locked
copy holds. Gatesim on the final netlist did not run, for want of a routed
database.
