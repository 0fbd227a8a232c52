=================================================
Run 32: Attempts at host_tx Alone on Short Frames
=================================================

.. sectnum::

Cause
=====

``host_tx`` alone on 49 to 200-byte frames (bench run ``alone``) reads
99.79% at 16 banks and 99.49% at 12 against one beat per cycle. A local
probe copy of the bench (not committed) counted every lost cycle of the
step over four draws of 20,000 cycles, and matched the bench's idle cycles
in every draw. At 16 banks 129 of 135 lost cycles fall at a cell change
while the writer's link register still holds the previous entry because
the manager's two-entry transmit link queue is full. In 107 of them the
queue's head is granted its link bank in that very cycle, since the
queue's ready comes from its registered count. Before that the head loses
its link bank to refills, which outrank it, to packer reads in the round
robin, and to walker reads and merges. Five cycles wait for an allocated
cell, while walker reads and merges hold the link bank of the refill's
quad for 4 to 7 cycles.

.. list-table::
   :header-rows: 1
   :widths: 34 10 16 10 30

   * - Build
     - Lost
     - Link queue full
     - No cell
     - Other
   * - RTL, 16 banks
     - 135
     - 129
     - 5
     - 1 final queue full
   * - RTL, 12 banks
     - 329
     - 233
     - 44
     - 47 quota full, 10 completion busy
   * - Three-entry queue, 16 banks
     - 11
     - 3
     - 8
     - \-
   * - Attempt 1, 16 banks
     - 39
     - 34
     - 5
     - \-
   * - Attempt 1, 12 banks
     - 1,787
     - 42
     - 368
     - 1,612 quota full
   * - Attempt 2, 16 banks
     - 5
     - 3
     - 0
     - 2 final queue full
   * - Attempt 2, 12 banks
     - 70
     - 58
     - 8
     - 2 quota full, 1 completion busy

Attempts
========

The three-entry queue of record 31-rtl-rates was the first attempt (99.97%
at its lowest). Two more followed, each in its own build from commit
906170a, and neither is in the RTL. ``runs/32-txshort-rank.patch`` and
``runs/32-txshort-queue.patch`` hold them as ``git diff`` wrote them
against that commit.

Attempt 1 ranks a full transmit link queue after merges and allocations
and ahead of the round robin at its link bank. A probe build that ranked
it above the allocations traded 125 link stalls for 32 allocation stalls.
At 12 banks the packer's link reads fall behind, the transmit buffer
drains more slowly and the quota fills.

Attempt 2 gives the transmit link queue a third entry, which stands for
the same-cycle hand-over that the census asks for, and lets the transmit
allocation pass over a quad whose link bank a merge takes in that cycle,
a signal built from registers only. The same-cycle hand-over itself cut
the lost cycles to 26 in a probe, but it makes the queue's ready depend on
the walker's hit from the link memory output through the link-bank grant
into the writer's pop, and was not built.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - RTL
     - Attempt 1
     - Attempt 2
     - Target
   * - ``rate_alone_host_tx_short_pct``, 16 banks
     - 99.79%
     - 99.94%
     - 99.99%
     - 100%
   * - ``rate_all_min_pct``, 16 banks
     - 99.22%
     - 98.96%
     - 99.02%
     - 85%
   * - ``rate_96byte_min_pct``, 16 banks
     - 81.26%
     - 80.92%
     - 81.12%
     - 85%
   * - ``rate_128byte_min_pct``, 16 banks
     - 96.93%
     - 96.73%
     - 95.70%
     - 85%
   * - ``rate_60byte_min_pct``, 16 banks
     - 89.90%
     - 90.28%
     - 90.77%
     - 85%
   * - ``rate_1subframe_min_pct``, 16 banks
     - 71.10%
     - 69.33%
     - 71.03%
     - 85%
   * - Bench items, 16 banks
     - 15 of 15
     - 15 of 15
     - 14 of 15
     - \-
   * - ``host_tx`` alone on short frames, 12 banks
     - 99.49%
     - 97.32%
     - 99.86%
     - 100%
   * - All four streams, workload, 12 banks
     - 97.73%
     - 97.46%
     - 98.09%
     - 80%

The 16-bank figures come from ``signoff run --only design,bench`` and the
12-bank figures from ``make bench12``. With attempt 2 the ``reset`` run
fails at cycle 11,119: a ``STATUS`` read raised inside a reset waits
behind a ``STA_COMMAND`` held until the sweep ends, so it reads
``STATUS[0]`` at 1 after the sweep, as the interface gives it (Reset and
sweep at the ports), where the bench expects the reset value. The bench
was not changed. ``make units`` passed on both attempts, ``make
mutant-proof`` on attempt 1 and ``make arbiter-proof`` on attempt 2.

Result
======

Three attempts miss 100%, so the figure stays listed with its best value
and cause. The lost cycles left by attempt 2 wait 5 to 13 cycles at one
link bank behind walker reads, merges, allocations and packer reads; a
higher rank for the writer starves the packer at 12 banks.

Not run
=======

Neither attempt was synthesized or timed. Attempt 2 lengthens the path
from the merge request through the allocation search and from the link
bank's grant to the SRAM enable, and adds 42 flops and a clock gate. The
mutant and coverage checks and ``make rtl-equiv`` (which must fail on a
change to the 16-bank logic) did not run on either.
