==============================================
Run 23: Bounded Receive Writer Precedence
==============================================

.. sectnum::

Reason
======

Run 22 let the receive writer win every bank conflict with the splitter
(commit bf5294c, record 22-rtl-rates). Row V1 of the design review shows
that this precedence, together with round robin among the other ports, can
hold the splitter off a bank without bound. The splitter holds a read of
bank 4 while the receive writer and the transmit writer write one-beat cells
of quad 1 and present their next request two cycles after each grant. The
receive writer wins over the splitter, the transmit writer wins by round
robin and moves the pointer to the splitter, and the receive writer wins
again. In a harness of the arbiter alone the splitter got no grant in 200
cycles. The bench never showed such a wait, but the specification gave the
splitter no bound of its own.

Change
======

Each bank of ``aare_bank_arbiter`` gains one flag. While it is set, the
splitter and the receive writer rank by round robin like every other pair
of ports. The priority decode still reads flops only (the pointer and the
flag), so the grant path from the requests is unchanged, and every bank
keeps its 5-cycle pipeline.

The first version (commit 2ef09ea) set the flag after any lost cycle of the
splitter. Every bench run passed, but the stress run fell on 1,024-byte
MPDUs. With that flag, a splitter request that first lost to the transmit
writer or the packer also wins the bank from the streaming receive writer.
No probe confirmed that this is the loss seen, but the second version below
removes it and restores every figure::

    f5935f6  rate 128-byte MSDUs, 1,024-byte MPDUs, draw 1: host_tx 90.29 sec_tx 100.00 sec_rx 99.17 host_rx 94.33
    2ef09ea  rate 128-byte MSDUs, 1,024-byte MPDUs, draw 1: host_tx 90.29 sec_tx 100.00 sec_rx 88.90 host_rx 88.87

Commit 6301060 sets the flag only when the receive writer is granted the
bank while the splitter requests it, and clears it when the splitter is
granted. The writer therefore wins over a splitter request once at most.
The splitter's request is granted after at most five lost cycles and every
other request after at most three, as the specification derives (section
Bank access pipeline).

Results
=======

The figures below come from ``signoff run --only lock,design,bench`` on
commits 2ef09ea and 6301060, and ``--only design,bench`` on commit f5935f6
in a second checkout, with the project's fixed draws (``workload`` and ``alone`` draws 1 to 4,
``stress`` draws 1 to 32, as in record 22-rtl-rates). The arbiter before
the change is that of commit f5935f6, whose RTL is that of commit 5fe4ceb.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Bench run
     - f5935f6
     - 2ef09ea
     - 6301060
   * - ``rate_alone_sec_rx_5beat_pct``
     - ``alone``
     - 100.00
     - 100.00
     - 100.00
   * - ``rate_alone_5beat_pct``
     - ``alone``
     - 100.00
     - 100.00
     - 100.00
   * - ``rate_alone_min_pct``
     - ``alone``
     - 99.96
     - 99.96
     - 99.96
   * - ``rate_all_min_pct``
     - ``workload``
     - 99.11
     - 99.11
     - 99.11
   * - ``rate_60byte_min_pct``
     - ``stress``
     - 89.88
     - 89.88
     - 89.88
   * - ``rate_96byte_min_pct``
     - ``stress``
     - 80.95
     - 79.73
     - 80.95
   * - ``rate_128byte_min_pct``
     - ``stress``
     - 90.29
     - 88.87
     - 90.29
   * - ``rate_short_min_pct``
     - ``stress``
     - 48.91
     - 48.80
     - 48.91
   * - ``rate_deep_station_pct``
     - ``deep_queue``
     - 100.00
     - 100.00
     - 100.00
   * - ``rate_two_station_pct``
     - ``deep_queue``
     - 99.68
     - 99.68
     - 99.68

Every bench run passes on both commits. On commit 6301060 each of the
twelve runs prints the same lines as on commit f5935f6, the bank walk of
the ``alone`` run included::

    bank walk: host_tx and sec_rx lose a cycle at sec_rx offsets 0 12 16 of 0 to 23

``signoff run --only coverage`` on commit 6301060 passes with 100% of lines
(1,886) and 99.75% of branches (794 of 796). Both arms of the new flag's
selects are reached, and the two uncovered branches are those of record
22-rtl-rates, in the packer and the splitter. ``signoff run --only
mutants`` on the same commit passes with 29 of 30 caught and 20 of 20 in
control logic, as on commit ee37e7d. The draw took no mutant in the
arbiter's new flag, and the one survivor is again the walker's
``close_valid`` reset value, which ``make mutant-proof`` proves equivalent.
``make fourstate`` passes (no unknown control output in 370 cycles after
reset).

Bound
=====

The bound was checked on ``aare_bank_arbiter`` alone, with harnesses that
are not committed. A proof (SymbiYosys, abc pdr) drives every port with a
free request that is held until granted, as the buffer's request registers
hold it. On commit 6301060 it proves that the splitter loses at most five
cycles and every other port at most three, and that each bank grants exactly
one of its requesting ports whenever one requests. A bound of four for the
splitter, or of two for the other ports, fails, so both bounds are reached.
On commit f5935f6 the property fails when the splitter loses its sixth
cycle. In the pattern of row V1 (Icarus), the splitter was granted 66 times
in 200 cycles and waited at most 3 cycles, against no grant on commit
f5935f6.

Not checked
===========

No bench run tells the two arbiters apart, since the bench never meets a
receive writer that passes one splitter request twice, and no bench run
measures a bank wait. A mutant of the new flag would therefore survive.
Synthesis, placement and timing were not run. The flag adds one load on the
receive writer's and the splitter's grant in each bank, on the short,
high-fanout path from the grants into the SRAM enables. ``make latency``
was not run, since the bank pipeline and the grant cycle are unchanged, and
neither was gate-level simulation. The bound has not been through a design
review of its own.

``make mutant-proof`` fails on commit 6301060, and in the same way on commit
f5935f6, whose splitter is unchanged here. Its proof of the splitter's chase
count mutant fails in the base case, while the walker's ``close_valid`` proof
passes::

    summary:   failed assertion aare_rx_split_chase_miter.state_equal at aare_rx_split_chase_miter.sv:204.5-204.74 step 1
    FAIL: equivalence not proved: chase

The chase mutant is not among the survivors of this draw, so the failing
proof does not bear on the mutant figures above.

Chase mutant proof
==================

The proof of the splitter's chase count mutant failed because its harness
had fallen behind the splitter, not because the mutant had changed. The
harness holds every register of the splitter equal in the two copies, and
its list still had the eight entries of the read data queue from before
the queue grew to 12 beats (commit eb8c7f0, record 22-rtl-rates). Entries
8 to 11, their clock-gate latches and the new pointer ``data_high_pointer``
were free at power-up, and in the failing trace ``data_high_pointer`` starts
at 12 with entry 8 apart in the two copies. The skid register of
``host_rx`` loads the window during reset, so ``host_skid_data`` differs
after the first edge and ``state_equal`` fails at step 1.

With those registers in the list, the base case still failed at step 1. A
pointer value of 12 to 15 reads past the last entry, and the proof draws
such a read as a separate free value in each copy. The harness now starts
both read pointers inside the queue and asserts that they stay there. The
lines that read and write ``chase_cells_left`` are those of commit
07911ee, on which the proof last passed (record 21-rtl-timing), so the
mutant is still equivalent, and the proof again shows it. Its
results on this branch are listed below (SymbiYosys, smtbmc with Yices at
depth 2, one core).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Harness
     - Result
     - Time
   * - Before (commit 39ed4a8)
     - fail, base case step 1
     - 13 s
   * - Queue registers added
     - fail, base case step 1
     - 14 s
   * - Pointers kept inside the queue
     - pass, basecase and induction
     - 1,692 s (844 s of CPU)

The repaired harness still fails on a mutant that does change an output.
With the reset of ``split_request_beat`` bit 0 inverted instead
(``run_mutant_proofs.py chase --register split_request_beat --bit 0``) it
fails ``output_equal`` at step 1 of the base case. ``make mutant-proof``
on commit 5c96af4 passes both proofs in 30 minutes (chase 1,766 s, the
walker's ``close_valid`` 49 s).

The mutant run of commit 6301060 did not draw the chase mutant at all
(``mutants.csv`` holds no mutant of ``chase_cells_left``), and that, not a
new test, is why it has one survivor. A mutant that changes no output can
never be caught, so the chase proof stays in ``make mutant-proof``. The
Makefile no longer says that it covers a survivor of the present draw. The
splitter holds no sum wider than 15 bits, so the proof keeps Yices.

Bound proof
===========

The bound of section Bound is now proved by a committed harness, run by
``make arbiter-proof`` and included in ``make checks`` and ``make
signoff``. It takes ``aare_bank_arbiter`` alone with its 16 banks, asserts
reset in the first cycle only, and drives every port with a free request
that is held, bank included, until it is granted, which is the
specification's assumption. From the first cycle after reset it asserts
for every bank that at most one port is granted, that only a port
requesting the bank is granted, and that some port is granted whenever one
requests it. For each port it counts the cycles that the present request
has lost and asserts that the splitter loses at most five and every other
port at most three. A cover task reaches each port's bound. The runs below
were made on the arbiter of commit 39ed4a8, which is that of commit
6301060, on one core.

.. list-table::
   :header-rows: 1
   :widths: 38 22 22 18

   * - Run
     - Engine
     - Result
     - Time
   * - Bound (task ``bound``)
     - abc pdr
     - pass
     - 8 s
   * - Cover (task ``cover``)
     - smtbmc, Z3
     - every port's bound reached
     - 10 s
   * - Splitter bound 4 (task ``split_tighter``)
     - abc pdr
     - fail, splitter, step 6
     - 4 s
   * - Other bound 2 (task ``other_tighter``)
     - abc pdr
     - fail, transmit writer, step 4
     - 4 s
   * - Arbiter of commit f5935f6
     - abc pdr
     - fail, splitter, step 6
     - 4 s
   * - Arbiter of commit f5935f6, splitter bound 14
     - abc pdr
     - fail, splitter, step 15
     - 5 s

The cover reaches the splitter's fifth lost cycle at step 7. The splitter
holds a read of bank 10 and loses to the packer, the transmit writer, the
receive writer, the packer and the transmit writer, the two, one and two of
the specification. On the arbiter of commit f5935f6, taken from that commit
into a scratch folder and not committed, the splitter loses 15 cycles in a
row, the most the harness counts. The three grant properties were also seen
to fail on scratch copies of the arbiter, one granting every requester
(``one_grant``), one never granting the transmit writer (``grant_given``)
and one granting the packer unasked (``grant_requested``).

The proof covers the arbiter alone. It does not show that the buffer's
request registers hold an ungranted request, which the specification
states and the bench exercises, nor anything before the first reset edge,
while the pointer holds its power-up value.
