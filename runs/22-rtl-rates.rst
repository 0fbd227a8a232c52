===================================================
Run 22: Receive Bank Priority and Packer Link Chase
===================================================

.. sectnum::

Reason
======

Four RTL changes follow the RTL freeze, each for a rate that the bench
misses against ``signoff/pending``. The figures below come from ``signoff
run --only lock,design,bench`` on commit a3d586c.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Bench run and figure
     - Measured
     - Target
     - Stream
   * - ``alone``, ``rate_alone_sec_rx_5beat_pct``
     - 83.51%
     - 100%
     - ``sec_rx``
   * - ``alone``, ``rate_alone_min_pct``
     - 99.83%
     - 100%
     - ``host_rx``
   * - ``stress``, ``rate_96byte_min_pct``
     - 78.30%
     - 85%
     - ``sec_tx``

The investigation used the same bench built by Verilator with sign-off's
options, with probe modules bound into the design in a local build (not
committed), and ran one draw at a time with ``+draw=K``.

Receive writer and splitter on one bank
=======================================

On 65 to 80-byte single-subframe MPDUs, ``sec_rx`` lost one cycle in every
MPDU (237 idle cycles in 1,437). A probe on the bank arbiter counted 716
grants lost by the receive writer (port 2) to the splitter (port 1) in
draw 1 and none to any other port, alternately on banks 12 and 15 every
12 cycles. The splitter reads each MPDU ten cycles after its write, which
is the period of the cell rotation over two-cell MPDUs, so the ports meet
on one bank in every MPDU. The round-robin pointer of that bank had moved
past the writer at its own write ten cycles before, so the splitter won each
meeting.

Commit bf5294c lets the receive writer outrank the splitter and keeps round
robin for every other pair. The grant still decodes from constants and the
pointer flops, so no path grows. The specification (Bank access pipeline)
gives why the splitter is still served. In the bench the splitter then lost
4, 3, 3 and 4 meetings to the writer in draws 1 to 4 of the run alone, after
which the two ports no longer met, and ``sec_rx`` reads 100.00% at 65, 72
and 80 bytes in every draw.

Splitter read data queue
========================

With the arbiter change, ``host_rx`` alone still lost up to 6 single cycles
in 3,100. A probe on the splitter showed the buffer port reading in every
cycle around each idle cycle, with 8 slots reserved (6 beats in flight and
the 2 of the window). An output beat that consumes two read beats, at the
end of a subframe or an MPDU, left the window one beat short in the next
cycle::

    ps 24968 rv=1 g=1 issue=1 cred=1 occ=8 dc=2 pops=2 wr=1 ph=1 emit=1
    ps 24969 rv=1 g=1 issue=1 cred=1 occ=7 dc=1 pops=0 wr=0 ph=0 emit=0
    ps 24970 rv=1 g=1 issue=1 cred=1 occ=8 dc=2 pops=1 wr=1 ph=0 emit=1

Commit eb8c7f0 makes the queue 12 beats deep. The slots beyond 8 fill in
cycles where the window pops nothing (a short MSDU's first beat, a beat
that ends inside the same read beat) and cover the two-beat pops. The high
window beat has a pointer register of its own, so the window selects from
flops. With 9, 10 and 11 slots, the run alone still lost 1 to 2, 0 to 1 and
no cycles in draws 1 to 4. With 12 slots ``host_rx`` alone read 100.01% to
100.02% with no idle cycle in each of draws 1 to 24.

On this commit the bench's ``random +seed=3`` run failed::

    BENCH FAIL test random cycle 41395: random phase: traffic did not drain
    in 30000 cycles: 0 transmit frames queued, 13 host_rx frames expected

The changed timing moved the run's random draws. The phase had drawn
``host_rx`` busy in 95% of cycles, the drain keeps that sink, and 217
receive cells were still held. The design took each of the 1,534 beats that
``host_rx`` accepted in the 30,000 cycles, so no hang was seen. Commit
7607f42 lets the drain's limit grow with the busier output sink (the limit
times 100 / (100 - busy)), after which seeds 1 to 12 pass.

Packer link chase
=================

In the 96-byte phase of the stress run the descriptor FIFO to the packer
was full in 87% of the cycles (draw 10), so the walker waits on the
packer. A probe on the packer counted 1,010 link reads in the phase's 4,000
cycles, with a read in flight in 89% of them. Each read takes three cycles
and waited 0.54 cycles more on average for the link bank (to allocation
refills 226 cycles, the walker 111, merges 119, the splitter's frees 56).
Two reads per two-cell MSDU at 3.54 cycles give 7.1 cycles an MSDU, which
sets ``sec_tx``: 521 MSDUs of 6.25 beats in 4,000 cycles is 81.4%, against
81.23% measured. In addition, each A-MSDU waited two cycles between its
last link response and the start of the next A-MSDU, and A-MSDUs held 3.1
MSDUs on average.

Commit b48b1ef sends the next queued A-MSDU's head read in the cycle of the
last response of the one before. The beat requests then waited on a full
free queue in 9% to 15% of the cycles, because the buffer manager takes a
packer free only while no packer link read is queued, and the chase now
keeps one queued in most cycles. Commit 5fe4ceb makes the packer's free
queue 8 cells deep, which rides out the bursts. The new chase start adds
the registered descriptor head as one more input of the link request
select, whose select already depends on the response. That path has not
been timed.

Results
=======

The figures below come from ``signoff run --only lock,design,bench`` on
commits a3d586c, eb8c7f0 and 5fe4ceb. The columns for commits 7607f42 and
b48b1ef come from the same bench build run alone (``+test=stress``, all 32
draws), which prints the same stress figures as sign-off on the commits
that both measured.

.. list-table::
   :header-rows: 1
   :widths: 32 14 14 14 13 13

   * - Figure
     - a3d586c
     - eb8c7f0
     - 7607f42
     - b48b1ef
     - 5fe4ceb
   * - ``rate_alone_sec_rx_5beat_pct``
     - 83.51
     - 100.00
     - \-
     - \-
     - 100.00
   * - ``rate_alone_min_pct``
     - 99.83
     - 99.96
     - \-
     - \-
     - 99.96
   * - ``rate_96byte_min_pct``
     - 78.30
     - 77.83
     - 77.83
     - 80.24
     - 80.95
   * - ``rate_60byte_min_pct``
     - 85.13
     - 85.13
     - 85.13
     - 89.83
     - 89.88
   * - ``rate_128byte_min_pct``
     - 88.87
     - 90.29
     - 90.29
     - 90.29
     - 90.29
   * - ``rate_short_min_pct``
     - 48.36
     - 48.66
     - 48.66
     - 48.87
     - 48.91
   * - ``rate_all_min_pct``
     - 98.78
     - 98.75
     - \-
     - \-
     - 99.11
   * - ``rate_alone_5beat_pct``
     - 100.00
     - 100.00
     - \-
     - \-
     - 100.00

Every bench run passes on commit 5fe4ceb. On commit eb8c7f0 the run
``random +seed=3`` failed as described above. Over the 32 draws of the
stress run, ``sec_tx`` reads on 96-byte MSDUs:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Commit
     - Mean
     - Lowest
     - Below 85%
   * - 7607f42
     - 80.37
     - 77.83
     - 32 of 32
   * - b48b1ef
     - 83.40
     - 81.03
     - 31 of 32
   * - 5fe4ceb
     - 85.60
     - 83.23
     - 11 of 32

The free queue alone, on commit 7607f42, gave a mean of 81.93% and at
least 80.43%.

Remaining limits
================

``rate_alone_min_pct`` stays at 99.96%, now from ``host_tx`` mixed (1 idle
cycle in 3,261 in draw 1 and 2 in 3,229 in draw 2). A probe on the
transmit writer in draw 2 found the pop of a refill cell taking the link
bank ahead of a queued transmit link write, since refills rank above the
queued clients. The two-entry transmit link queue then filled, the frame's
completion waited for its LAST entry, and the next frame's last beat waited
one cycle for the completion register. On an uncommitted copy, refills
went first only while their writer's prefetch was empty and otherwise took
turns with the queued clients. Draws 2 to 4 of the run alone then read
100.00%, but draw 1 still lost a cycle elsewhere, and draws 5, 7, 12 and 18
lost 2 or 3 cycles, so the change was not kept.

``rate_96byte_min_pct`` stays at 80.95%, and ``host_rx`` is now the lowest
stream in all 32 draws (80.95% to 83.13%). An MPDU of 98 bytes takes 7
beats on ``sec_rx`` and gives 6.125 beats of weight on ``host_rx``, so
``host_rx`` can reach at most 87.5% of the ``sec_rx`` rate (95.77% to
98.33% in this phase). ``sec_tx`` still falls below 85% in 11 of 32 draws.

With both packer changes, a probe on draw 3 found the head of the manager's
packer free queue waiting in 2,807 of 4,000 cycles: 1,585 behind a queued
packer link read, 371 on a pending free-list head, 130 on the walker and
721 on other clients. The wait behind the packer's own reads is the order
"a free waits for earlier link reads of the same client" of the link
protocol, so it was left as it is. Experiments on uncommitted copies did
not reach 85% on every draw:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Change tried (draws 10, 16 and 20)
     - ``sec_tx``, 96-byte MSDUs
   * - Link responses straight from the macros (two-cycle chase)
     - 83.23, 82.77, 82.33
   * - The same, with the packer first at every buffer bank
     - 84.27, 83.30, 84.33
   * - The same, with an op queue of 8 cells
     - 83.87, 85.13, 84.30
   * - An op queue of 8 cells alone
     - 80.97, 80.97, 81.40
   * - Op and free queues of 8, packer link reads ahead of round robin
     - 86.33, 82.90, 84.20
   * - Both committed changes, link requests held while 5 frees wait
     - 82.63, 85.17, 84.17

The first three take the link response straight from the macros, which
puts the wire across the die and the chase logic into one cycle, and the
fifth lowered ``host_rx`` to 79.76% to 81.26%, so none was kept. The packer reads again
the FIRST and LAST entries that the walker read for the same frames. Handing
the walker's frame records to the packer would remove those reads, but it
changes the order between the walker, the packer and the manager and needs
the protocol model and a review first.

Sign-off and checks
===================

``signoff run --only lock,design,bench,mutants,coverage`` on commit 5fe4ceb
passes every group (SIGNOFF PARTIAL, since the other groups were left
out)::

    PASS  bench        15 of 15 items passed, 425 s
    PASS  coverage     3 of 3 items passed, 436 s
    PASS  mutants      2 of 2 items passed, 1526 s

Coverage reads 100% of lines (1,879) and 99.75% of branches (788 of 790).
The two uncovered branches are the else branches of the packer's plan
registers and of the splitter's chase state, neither of them changed.
Mutants caught 28 of 30 and 20 of 20 in control logic, with one more proved
equivalent. The survivors were the walker's ``close_valid`` reset value, as
in run 21, and a new one, bit 1 of the receive writer's next quad in the
manager's allocation rotation stuck at 0. That mutant gives the receive
writer cells from quads 1 and 0 in turn while they have free cells, which
no bench check saw, since the design only loses rate by it. ``make
fourstate`` passes (no unknown control output in 370 cycles after reset).

The specification did not say where each writer's rotation starts or which
quads it passes over, so its section Cell allocation now states both, and
the section Bank walk of the writers adds a check to the ``alone`` run
(commits ee37e7d and cfc7efb, the RTL unchanged). One 36-cell frame enters
on ``host_tx`` and on ``sec_rx`` from a reset, the MPDU starting 0 to 23
cycles after the MSDU. The offsets at which the two writers meet on a bank
must repeat after 16 cycles and not after 8. With the mutant applied by
hand in a scratch copy, the run fails::

    bank walk: host_tx and sec_rx lose a cycle at sec_rx offsets 4 12 20 of 0 to 23
    BENCH FAIL test alone cycle 169067: bank walk: the meeting offsets repeat after 8 cycles, so a writer keeps to two quads

On the design it passes::

    bank walk: host_tx and sec_rx lose a cycle at sec_rx offsets 0 12 16 of 0 to 23

``signoff run --only lock,design,bench,mutants`` on commit ee37e7d passes
every group (SIGNOFF PARTIAL, since the other groups were left out), and
the ``alone`` run now catches the rotation mutant::

    PASS  bench        15 of 15 items passed, 324 s
    PASS  mutants      2 of 2 items passed, 1338 s

The mutant figures before and after the new check are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Mutants
     - Commit 5fe4ceb
     - Commit ee37e7d
   * - Caught of 30, all logic
     - 28
     - 29
   * - Caught of 20, control logic
     - 20
     - 20
   * - Proved equivalent
     - 1
     - 1
   * - Survivors
     - 2
     - 1

The one survivor left is the walker's ``close_valid`` reset value, which
``make mutant-proof`` proves equivalent. The bench figures did not move.
Coverage and ``make fourstate`` were not run again, since only the
testbench changed.

Synthesis, placement and timing were not run on these changes, and ``make
latency`` was not run again, since the bank pipeline is unchanged. The
timing of the packer's link request select and of the splitter's 12-entry
window select is therefore unchecked.
