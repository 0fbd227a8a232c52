================================================
Run 31: Rekey Order, Reset Edge and Quota Bits
================================================

.. sectnum::

Reason
======

Three bench cases failed on commit 5ba3ff8, and each is the written reason
for an RTL change after the RTL freeze. The tests were added to the bench
first, from the specification, and seen to fail on that commit.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Bench run
     - Case
     - Result on commit 5ba3ff8
   * - ``rx_rules``
     - Rekey of a station 5 to 80 cycles after the first beat of its last
       MPDU under the old key, with ``host_rx_ready`` high in half the
       cycles, then an MPDU at PN 1
     - ``the new key's MPDU at PN 1 was dropped after 32 of 76 rekeys``,
       and ``RX_REPLAYS`` rose by 32
   * - ``reset``
     - Beats on offer at ``host_tx`` and ``sec_rx`` and a register read
       through eight resets
     - Every reset: ``edge 3 after rst_n fell, internal reset asserted:
       host_tx_ready 1 sec_rx_ready 1``; in one, ``reg_ack 1 reg_rdata
       414d5344``
   * - ``quota``
     - ``TX_QUOTA`` and ``RX_QUOTA`` written with a legal value in [10:0]
       and one bit of [31:11] set
     - Refused at every bit, ``FLAGS[0]`` set

Causes and changes
==================

The receive checker raised the station-table lookup of an MPDU only when
its first beat entered the parse stage, and that stage waits for the
receive cell writer, which waits for the descriptor FIFO. A first beat
taken at the port could therefore sit in the skid buffer for hundreds of
cycles, and a rekey granted meanwhile was overwritten by that MPDU's
update. The first beat now pushes the lookup into a queue of four at the
port, the table serves lookups and firmware in order of arrival, and the
check stage waits for the verdict in a queue of four. The
entry is written at most 19 cycles after the first beat.

The two ready flops and the acknowledge and read data flops clear at the
first edge that samples the internal reset, one edge after it is asserted.
They are now masked at the top. A mask by the internal reset itself failed
the ``reset`` run's test-mode reset, in which ``rst_n`` drives the reset
directly, because the outputs then changed between clock edges. The mask
is the synchronizer's second stage, so ``rst_n`` reaches
no output without a flop.

A quota write compared and summed all 32 bits of the write data. It now
takes bits [10:0].

Results
=======

``signoff run --only lock,design,bench`` passes 15 of 15 items on commit
10f6285. The figures that changed are listed below. Every other figure
of the bench is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - 5ba3ff8
     - 10f6285
     - Target
   * - ``rate_96byte_min_pct``
     - 81.33%
     - 81.26%
     - 85%
   * - ``rate_short_min_pct``
     - 48.88%
     - 48.86%
     - none

With the old and new checkers in a copy of the bench without the short
step, every rate line of the 96-byte step was the same, so the 96-byte
figure moves with the state that the short step leaves, not with the
96-byte traffic.

The lookup queue was reviewed with no row (design review, section Plan
review). A bench of the checker alone ran 51 runs with 3.2 million MPDUs
and 1.6 million firmware accesses, comparing every verdict with a model of
the table, and reached the 19-cycle bound exactly. Timing of the checker
placed alone (slow corner, LVT cells, ideal clocks, an estimate) reads +43
ps on its worst internal path, against +158 ps before, from the lookup
queue's read pointer through the grant to the select of the pending data.

Not run
=======

Mutants, coverage and gatesim have not run on commit 10f6285. Whole-block
timing of the change comes from run 31's flow.
