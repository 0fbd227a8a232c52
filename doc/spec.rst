==========================
Aare-AMSDU Specification
==========================

.. sectnum::
   :depth: 2

Design
======

Aare-AMSDU is the A-MSDU aggregation and de-aggregation engine of a
tri-band Wi-Fi 7 access-point SoC. One instance serves all three radios. It
packs transmit MSDUs into A-MSDUs for the encryption engine and splits
decrypted A-MSDUs back into MSDUs for host DMA. The block is one flat ASAP7
macro, top module ``aare_amsdu``, on one clock ``clk`` at 941 ps
(1.0625 GHz).

All frame data passes through a shared 64 KB buffer of 16 SRAM banks. The
buffer holds 1,024 cells of 64 bytes, and a frame is a linked list of
cells. The transmit path runs from west to east. MSDUs from host DMA enter
on the west edge, are written into cells and queued per station, and leave
on the east edge as A-MSDUs to the encryption engine. The receive path runs
from east to west. Decrypted MPDUs enter on the east edge, are checked and
written into cells, and leave on the west edge as MSDUs to host DMA.

The main targets of the block are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Target
   * - Clock
     - 941 ps, closed at SS 0.63 V 100 C with 5% OCV, hold also at FF
   * - Size
     - 71,000 standard cells at synthesis (planned as about 50,000), and
       23 SRAM macros
   * - Buffer
     - ``NUM_BANKS`` = 16 banks of 256 x 128 bits (12 to 16 accepted)
   * - Throughput
     - 1.0 beat per cycle for each stream alone, 0.85 with all four active
       (0.80 at 12 banks)
   * - Utilization and aspect
     - 46% at start, aspect ratio between 1 and 1.25
   * - Vt mix
     - SLVT at most 32% of cells, LVT unrestricted
   * - Layers
     - Signals on M1 to M7 with every third M7 track free, power only on M8
       and M9
   * - Static IR drop
     - 3% on each rail
   * - Modes
     - Functional, and scan shift at 100 MHz on 12 balanced chains

Units
=====

Each unit is a module of its own, with submodules where noted. The buffer
has four ports, one for each stream, and the units are placed along the
data flow as the table below shows.

.. list-table::
   :header-rows: 1
   :widths: 20 28 10 42

   * - Unit
     - Module
     - Place
     - Function
   * - Transmit cell writer
     - ``aare_cell_writer`` (``DIRECTION`` 0)
     - west
     - Takes ``host_tx``, checks it, reserves and allocates cells, writes
       beats through buffer port 0 and enqueues the frame
   * - Receive checker
     - ``aare_rx_check``
     - east
     - Takes ``sec_rx``, checks length, beat count, replay and subframes,
       and owns the receive station table
   * - Receive cell writer
     - ``aare_cell_writer`` (``DIRECTION`` 1)
     - east
     - Writes checked MPDUs through buffer port 2 and pushes a receive
       descriptor
   * - Buffer manager
     - ``aare_buffer_manager``
     - centre
     - Free lists, link memory, queue table, non-empty map, two open slots,
       descriptor FIFO, quotas and the reset sweep
   * - Aggregator
     - ``aare_aggregator`` with ``aare_tx_scheduler``,
       ``aare_agg_walker`` and ``aare_agg_packer``
     - east
     - Station pick, A-MSDU sizing walk, PN assignment, subframe packing
       through buffer port 3, and the transmit station table
   * - Splitter
     - ``aare_rx_split``
     - west
     - Reads MPDUs through buffer port 1, strips subframe headers and
       padding, and sends each MSDU on ``host_rx``
   * - Banked buffer
     - ``aare_buffer`` with ``aare_bank_arbiter``, ``aare_bank_slice``
       (one per bank) and ``aare_read_tree``
     - centre
     - Crossbar of four ports to the banks with a fixed 5-cycle access
   * - Registers
     - ``aare_regs``
     - north-east
     - Register port, control, status, counters and indirect station
       access
   * - Wrappers
     - ``aare_sram_256x128``, ``aare_sram_256x64``, ``aare_sram_256x32``,
       ``aare_clock_gate``, ``aare_reset_sync``
     - \-
     - SRAM macros, clock gates and the reset synchronizer

Buffer port 0 serves the transmit writer and port 2 the receive writer,
both for writes only. Port 1 serves the splitter and port 3 the packer, both
for reads only.

Memories and formats
====================

Macros
------

The block holds 23 single-port SRAM macros of the ASAP7 platform, listed
below. All have their pins on the west edge on M4. No macro has a write
mask. A write replaces the whole word, and a field update is a
read-modify-write in the arbiter of that macro.

.. list-table::
   :header-rows: 1
   :widths: 10 22 18 50

   * - Count
     - Macro
     - Size (um)
     - Contents
   * - 16
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - Buffer banks, one 128-bit beat per row
   * - 4
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - Link memory, one bank per cell quad
   * - 1
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - Queue table, one entry per station
   * - 1
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - Transmit station table
   * - 1
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - Receive station table

The macros take 25,632 um2. Their Liberty views are typical only. The SRAM
arcs and their setup and hold checks carry a 10% derate, and figures that
rest on these views are
estimates. A read gives its data after the clock edge that takes the
access (clock-to-output 218 ps before the derate), and the data holds
until the next access of that macro. Read data after a write, or while the
macro is not selected, is undefined and is never used. Setup and hold of
the inputs are 50 ps each.

Cell mapping
------------

A cell index has 10 bits, ``{row[7:0], quad[1:0]}``. Beat k (0 to 3) of
cell ``{row, quad}`` is held in row ``row`` of bank ``4*quad + k``. A port
that streams a frame therefore steps through consecutive banks, and two
ports that collide once follow each other without a second conflict inside
the cell. ``NUM_BANKS`` is a multiple of four, ``NUM_QUADS`` is
``NUM_BANKS/4``, and the buffer holds ``256*NUM_QUADS`` cells (1,024 at 16
banks, 768 at 12). ``NUM_BANKS`` stays at 16 while 23 macros are planned.

Cell allocation
---------------

Each writer allocates cells with a rotation pointer of its own, which reset
sets to quad 0 for the transmit writer and to quad 1 for the receive
writer. A cell is taken from the first quad at or after the pointer whose
free list can give one, and the pointer then moves to the quad after it. A
free list cannot give a cell while it is empty, or in the cycle after an
allocation from it, while its new head is read from the link bank. When
both writers want one quad in the same cycle, one of them is served and the
other passes over that quad, except for the receive writer at three quads
(below). The transmit writer also passes over a quad whose link bank a link
merge requests in that cycle, because the merge ranks ahead of allocations
at the link bank (section Link merges and the pending-update compare), and
the writer's two held cells can run out behind it on short frames. Each
writer holds up to two allocated cells ahead of use.

At three quads (12 banks) the receive writer starts its search at the quad
of the cell's phase instead of its pointer. The phase is the number of beats
that the writer has written before the cell's first beat, modulo 3. The
writer registers the phase of the cell after its next one whenever it takes
a cell, and it counts a cell that opens the next frame as four beats. Reset
sets this predicted quad to 1, so the first two cells after a reset both
come from quad 1. While the writer still holds a cell, the free list of the
phase quad is not empty and that quad holds no splitter free (below), the
allocation waits out the cycle in which that free list reads its new head,
so that two cells in a row can share a quad (a three-beat cell is followed
by one in its own quad). Otherwise the search passes on from that quad as
from the pointer. The logic at four quads is the rotation alone.

At three quads each quad also keeps the rows of up to two cells that follow
the head of its free list. A quad gains a kept row when a free links a cell
in front of a list that is not empty, since the freed cell's link entry
then names the old head. An allocation from a quad with a kept row takes
the head, and the first kept row becomes the new head without a link bank
access, so the free list can give its next cell in the next cycle. A free
in the cycle of such an allocation links the freed cell in front of the new
head, and the kept rows stay as they are. Only a quad with no kept row
reads its new head from the link bank. Reset leaves no row kept, so the
first allocation from each quad after a reset reads its new head. When both
writers want a quad with a kept row in the same cycle, the transmit writer
is served, as with a read, and the receive writer asks that quad again in
the next cycle. At four quads no row is kept.

At three quads each quad also holds up to two cells that the splitter
freed, outside its free list. A splitter free to a quad that holds fewer
than two is taken without a link bank access, and the freed cell's link
entry is left as it was. An allocation from a quad that holds such a cell
takes the one held last, ahead of the free list and again without a link
bank access. A free and an allocation of the same quad in one cycle act as
the allocation followed by the free, so a held cell can be allocated from
the next cycle. When both writers want such a quad in the same cycle, the
transmit writer is served. Packer and chain frees always go to the free
list. Reset leaves no cell held, and at four quads no cell is held.

The splitter reads the beats that the receive writer wrote, in the same
order and a fixed number of cycles d later while both run at one beat per
cycle. Two of their cells that start in one cycle therefore start at beats
that lie d apart, and under the phase rule they share a quad only when d is
a multiple of 3. A meeting delays the splitter by one cycle and moves d off
that multiple, so the two ports do not meet again while d holds and every
cell lies in the quad of its phase. A cell misses that quad after a reset,
after an MPDU shorter than four beats or dropped at its last beat, when the
writer holds no cell, or when its pop waits past the next take. Each such
cell can cost one more meeting.

While every free list has cells, either writer takes successive whole cells
from successive quads, since four beats move the phase by one at three
quads. A frame of whole cells written at one beat per cycle comes back to
each bank every ``4*NUM_QUADS`` cycles (16 at 16 banks), and the two
writers' cells spread over all link banks.

Link entries
------------

Each cell has one 32-bit link entry, in the link bank of the cell's quad
and in the cell's row. The entry types are defined below.

.. list-table::
   :header-rows: 1
   :widths: 12 8 40 40

   * - Type
     - [31:30]
     - Fields
     - Use
   * - MID
     - 0
     - ``next[9:0]``, other bits 0
     - Middle cell of a transmit frame, every receive cell, free-list entry
   * - FIRST
     - 1
     - ``tid`` [23:20], ``last`` [19:10], ``next`` [9:0]
     - First cell of a transmit frame of two or more cells, ``next`` is its
       second cell
   * - LAST
     - 2
     - ``length`` [21:10], ``next`` [9:0]
     - Last cell of a transmit frame, ``next`` is the first cell of the
       next frame on the queue
   * - SINGLE
     - 3
     - ``tid`` [25:22], ``length`` [21:10], ``next`` [9:0]
     - Transmit frame of one cell, ``next`` as for LAST

A transmit frame of one cell has a SINGLE entry. A longer frame has FIRST,
MID for each middle cell, and LAST. The walker therefore reads two entries
for each frame (one for a single-cell frame), whatever its length. The
``next`` field of a receive frame's last cell is never read. A free-list
entry is a MID entry whose ``next`` is the next free cell of the same quad.
The ``next`` field of a LAST or SINGLE entry is filled by a
read-modify-write when the next frame of the queue is enqueued, and keeps
the other bits.

Queue, station and descriptor formats
-------------------------------------

The remaining formats are given below. Bits not listed are 0.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Entry
     - Width
     - Fields
   * - Queue table (row = station)
     - 32
     - ``count`` [31:20] (frames queued), ``tail`` [19:10], ``head`` [9:0]
   * - Transmit station (row = station)
     - 64
     - ``next_pn`` [47:0], maximum length code [49:48], exhausted flag [50]
   * - Receive station (row = station)
     - 64
     - ``last_pn`` [47:0], seen flag [48]
   * - Receive descriptor (FIFO of 16)
     - 84
     - ``pn`` [83:36], ``tid`` [35:32], station [31:24], ``length``
       [23:10], ``head`` [9:0]

The maximum length code selects the station's largest A-MSDU, as listed
below. Code 3 is reserved and is never stored.

.. list-table::
   :header-rows: 1
   :widths: 20 30

   * - Code
     - Maximum A-MSDU length (bytes)
   * - 0
     - 3,839
   * - 1
     - 7,935
   * - 2
     - 11,454

Bank access pipeline
====================

A buffer access takes five cycles from the registered request to the port
output register, the same for all banks and both read ports. The
registers of the pipeline are placed as below.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Edge
     - Register
     - Place
   * - 0
     - Port request (cell, beat, write data)
     - Port logic in the edge columns
   * - 1
     - Bank slice input (address, select, write, data, owner), after
       arbitration
     - Pin channel beside the SRAM
   * - 2
     - SRAM takes the access
     - Macro
   * - 3
     - Bank output register
     - Pin channel
   * - 4
     - Quad register, one for each read port and quad (AND-OR of four banks)
     - Central channel below the quad
   * - 5
     - Port output register (AND-OR of the quads)
     - Port logic in the edge columns

The arbiter sits in the middle of the central channel. It grants each bank
to one of its requesting ports by round robin, from registered requests, so
that a port learns its grant in the same cycle. A port reloads its request
register when it holds no request or its request was granted, and an
ungranted request is held unchanged. The grant travels to the bank slice
and drives the write-data select and the SRAM enables before edge 1, and is
registered in several copies at the slice to bound fanout. A cell writer's
request register loads whenever the port is free and a beat waits, also for
a beat that is not popped, so that the grant reaches its enables through
one gate.

Round robin has two exceptions, one for each direction. The receive writer
wins a bank over a splitter request until it has won over that request
once, and the transmit writer wins over a packer request in the same way. A
streaming writer was granted the bank last, so round robin would give
every first meeting with the reader of its own direction to the reader,
and the writer's input stream would lose the cycle. The splitter reads each
MPDU a fixed number of cycles after the writer wrote it, and on short MPDUs
that distance equals the period of the cell rotation, so the two ports
can meet on one bank in every MPDU, and round robin would cost ``sec_rx`` a
cycle in each. The packer reads the first A-MSDU of a step while the
transmit writer streams, and round robin would cost ``host_tx`` a cycle at
such a meeting. After one lost cycle the reader follows the writer one bank
behind, and the two do not meet again inside the cell.

Each bank keeps one flag for each reader. It is set when the reader's
writer is granted the bank while the reader requests it, and is cleared
when the reader is granted. While it is set, the reader and its writer
rank by round robin like every other pair of ports. A loss to another port
does not set the flag, because the flag would then also hand the writer's
bank to a splitter that first lost to the transmit writer or the packer,
which costs ``sec_rx`` about a tenth of its rate on 1,024-byte MPDUs
(record 23-rtl-arbiter).

The splitter's and the packer's requests are granted after at most five
lost cycles, and each writer's after at most three. The pointer marks the
port that ranks first, and a grant moves it to the port after the winner.
A request that ranks by round robin and loses a cycle therefore has fewer
ports ahead of it in the next, and at most three to begin with. This covers
both writers, since neither exception puts a port ahead of a writer. The
rules map onto each other when the transmit and receive ports are
exchanged, so the packer's bound is the splitter's. Before the receive
writer wins over it, the splitter loses at most twice to the transmit
writer and the packer, since each of these losses moves the pointer past
the winner. The writer's win then leaves the pointer at the packer, and
from there the splitter ranks by round robin with only the packer and the
transmit writer ahead of it. That gives at most two, one and two lost
cycles in turn. ``make arbiter-proof`` proves these bounds on the arbiter
alone.

A read granted in cycle t returns its data in cycle t+5. A write granted in
cycle t is in the SRAM at edge 2, and a read granted in a later cycle sees
it. A read and a write of one bank never share a cycle, and each bank's
pipeline is in order. A cell freed after its last read grant can therefore
be written again at once.

Transmit path
=============

Cell writer
-----------

The transmit cell writer checks each ``host_tx`` frame. A frame whose
``len`` lies outside 13 to 2,316 bytes, or whose ``last`` comes on a beat
other than beat ceil(``len``/16) - 1, is dropped whole and counted. The
range is checked at the first beat, and an out-of-range frame is consumed
without a reservation or a buffer write. A frame that ends early ends at
its ``last`` beat. A frame whose expected beat count passes without
``last`` is consumed and discarded up to its ``last`` beat. Cells already
written for a dropped frame are freed as a chain once the frames ahead of
it have left the writer, at no fixed cycle, and its unused reservation is
released with them.

At the first beat the writer reserves ceil(``len``/64) cells against the
transmit quota. ``host_tx_ready`` falls once the two-entry input skid buffer
is full, so up to two beats of the frame wait there until the reservation
is granted. The writer then allocates each cell from the next quad in
rotation that has a free cell, from four LIFO free lists, one in each link
bank. It writes the beats through buffer port 0, a MID entry for each cell
whose successor is known, and at the end the FIRST and LAST entries, or the
SINGLE entry. A frame of two cells writes its FIRST entry at the cell
change instead of the MID entry of its first cell, and its LAST entry at
the end. The FIRST and LAST entries, or the SINGLE entry, of up to two
frames wait in the writer's final queue, and leave it in frame order when
the link register has no MID entry to send. Two frames fit because a frame
whose last cell holds one or two beats still holds its entries there when
a following one-cell frame ends.

A completed frame passes through the completion stage and the finished
stage. Once all its link writes have been accepted into the manager's
transmit link queue, and its last beat has left the port request
register, the writer asks the buffer manager to enqueue the frame on its
station queue. The transmit writer moves a completed frame to the finished
stage at once and takes this wait there, ahead of the enqueue, so the next
frame's last beat never waits for a link write of the frame before. The
receive writer takes the same wait in its completion stage. A two-bit tag
on every stage tells the frames apart. The writer pushes every link write
of a frame ahead of the last link write of any later frame, and a frame's
LAST or SINGLE entry is its own last link write. The writer sustains one
beat per cycle, frame boundaries included.

Queue protocol
--------------

Enqueue and dequeue meet at the queue-table arbiter, which serializes the
enqueue, open and close operations. Their order is free, and any order gives
the same queue contents. The walker opens a station's entry with its read
and closes it with the dequeue write at the end of its walk. The manager has
two open slots, so that two stations can be open at a time. The station
being walked holds the older slot, and the station that the walker opens
ahead of it holds the other. For each open station the slot keeps the open
copy O of its entry, the walk tail T (the tail that the open returned) and
the cell ``after_tail``, which is invalid until set. A station is never open
in both slots. The operations are defined below.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Operation
     - Condition
     - Action
   * - Enqueue (first, last)
     - Station not open, count 0
     - Write {1, last, first}, set the station's non-empty bit
   * - Enqueue (first, last)
     - Station not open, count above 0
     - Write {count + 1, last, head}, and queue the merge of first into the
       ``next`` field of the tail's link entry
   * - Enqueue (first, last)
     - Station open, O.count 0
     - O.head = first, O.tail = last, O.count = 1
   * - Enqueue (first, last)
     - Station open, O.count above 0
     - Queue the merge of first into the ``next`` field of link entry
       O.tail. If O.tail equals T, set ``after_tail`` = first. Then set
       O.tail = last and increment O.count
   * - Open
     - Station not open, a slot free
     - Read the entry, or take the value that the last close of this station
       forwards if that close has not reached the table. Set the free slot's
       O to it, T to its tail, ``after_tail`` invalid, and return head, tail
       and count once no update of the station is pending (section Link
       merges and the pending-update compare). The older slot is taken when
       both are free
   * - Close (taken, head, through_tail)
     - No merge of the older slot's station pending
     - Applies to the older slot. Subtract taken from O.count. If taken and
       O.count are above 0, the new head is ``after_tail`` when the walk
       went through T, and the given head otherwise. Write O, update the
       non-empty bit, forward O for an immediate re-open, release the slot.
       The other slot becomes the older

An enqueue while the station is open writes no table entry, because the
close writes the open copy. A close with nothing taken leaves the head as
O holds it, which covers an enqueue onto an empty open queue. The walker
stops at T and never follows the ``next`` field of T's entry, which may be
stale. The close is done before the packer frees any cell of the walk,
since the walker hands the A-MSDU to the packer only after the close is
accepted.

Link merges and the pending-update compare
------------------------------------------

An enqueue does not wait for its link merge. The manager queues the merge
as {station, first, tail cell} in a merge queue of two entries, and serves
it as a read-modify-write of the tail's link entry, which takes a read, a
cycle for the data and a write. The merge queue goes first at the link banks,
after the walker's reads. The transmit writer's link writes wait in a queue
of three entries at the manager, and those of the receive writer in one of
two. The transmit queue takes a third entry because the writer's link
writes come in bursts at the ends of short frames, and the writer stalls
at its next cell change while its link register and the queue are full. A
merge read waits for the previous merge's write and for the tail's own
entry to leave the transmit link queue. An enqueue waits while the merge
queue is full.

The walker proceeds without draining the merge queue. Instead, the
pending-update compare checks the station being opened, and the station of
the older slot, against the queued updates and holds only that station's
open result or close, and nothing is forwarded around the link memory.
The waits are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Step
     - Waits while
     - Because
   * - Open result
     - The merge queue, the merge read or the merge write holds a merge of
       the open station
     - The walker follows the ``next`` field of every frame before T
   * - Open result
     - The transmit link queue holds the entry of the open tail T
     - The walker reads the type, length and TID of every frame up to T
   * - Close
     - A merge of the open station is pending
     - A merge into T may land after the packer has freed T

The transmit writer pushes every entry of a frame ahead of the last entry of
any later frame, and T's entry after every other entry of its own frame, so
every entry up to T has landed once T's has. Frames enqueued during the walk
lie behind T and are never read by it. The close waits for every merge of
its station, although only a merge into T, and only after a walk through T,
can reach a freed cell. An enqueue to a station being opened is held from
the open until its open result, so that no merge of the station enters the
queue while the open result is decided. Enqueues to the other open station
go on meanwhile.

The packer and the splitter each queue their link reads and their frees in
two-entry queues at the manager. A free waits while the same client's read
queue holds a read of that cell, for one of two reasons. A free into the
free list overwrites the cell's link entry with a free-list entry. A
splitter free that a quad holds at three quads (section Cell allocation)
writes no entry, but the cell can be allocated in the next cycle, and its
new owner's link write can then land ahead of a read that still waits at a
busy link bank. Reads of other cells do not hold a free, and the link banks
serve the two queues in any order otherwise. A read and a free into the
list of one cell go to the same link bank, which serves them in grant
order. Both clients free a cell only after its link read has returned, since the
packer holds such a free back and the splitter reads the last beat of a
cell only once the next cell is known. The compare is therefore the
order's safeguard, and held no free in the bench runs probed for it
(record 27-rtl-rates). Each of the two waits is tested alone by a unit
bench (section Unit benches).

Scheduler and walker
--------------------

The scheduler picks stations whose queue is not empty and which are not
blocked, by round robin over 256 stations, from station 0 after reset. Its
pick is two cycles behind the non-empty map, so an open can find an empty
queue.

The walker opens the next station while it walks the current one. It takes
a pick only while no open is pending. It passes over the station that it
walks or is closing until the cycle in which that station's close is
accepted, and the scheduler keeps offering that station meanwhile. The held
open result starts the next walk in the cycle of the close, or at once when
the walker is idle. A walk that follows one of the same station takes the
pick in the cycle of the close, opens in the next cycle with the queue entry
that the close forwards, and has its open result a cycle later, so its
cycle 0 is the third cycle after the close. On A-MSDUs of one single-cell
frame, walks of one station therefore start six cycles apart, and walks of
different stations four.

The walker's link reads take the link bank ahead of every other client, and
each entry returns in the cycle after its read. The order of operations per
A-MSDU is given below, with the first cycle of the walk as cycle 0,
one-cell frames and no wait at the station table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Step
   * - Before 0
     - Pick, open and open result of the station, during the previous walk
   * - 0
     - PN read in the station table, link read of the head
   * - 1
     - Head entry returns, and the second frame's link read is issued. The
       station table writes the incremented entry back
   * - 2
     - Second frame's entry returns, and the third frame's link read is
       issued. First frame checked and taken. PN result returns
   * - 3
     - Third frame's entry returns, and the fourth frame's link read is
       issued. Second frame checked with the length code
   * - Last check + 1
     - Close raised. The held open starts the next walk in the cycle in
       which the close is accepted, so that walk's cycle 0 is the next cycle

The walker issues the link read of the next frame in the cycle in which the
previous frame's SINGLE or LAST entry returns, and the read of a frame's
LAST entry in the cycle in which its FIRST entry returns. The read of the
third or a later frame waits in the pending read register while the PN
result has not returned, because the second frame waits for the length code
and no entry may replace it before its check.

A walk of an empty queue closes at once with nothing taken. Otherwise the
walker assigns the packet number (section Packet number assignment) and
takes frames from the head while the frame's TID equals the first frame's
TID and the running A-MSDU length stays within the station's maximum. A
frame after the first is checked only with the length code, a cycle after
its entry returns. A later frame whose SINGLE or FIRST entry carries another
TID stops the walk in the cycle in which that entry returns, once the frame
before it is taken. The close of a one-frame A-MSDU followed by a frame of
another TID is therefore raised in cycle 3, or in cycle 4 when the first
frame has two cells. The walker stops after T. It then
closes with the count of frames taken, the ``next`` field of the last frame
taken, and whether the walk went through T. The close pushes the A-MSDU's
descriptor to the packer, so it is raised only while the descriptor FIFO has
room. A single frame always fits, because its subframe is at most 2,318
bytes. At the 11,454-byte maximum, an A-MSDU holds four 2,316-byte MSDUs
(9,278 bytes), because a fifth would take it to 11,598 bytes.

A-MSDU format
-------------

Each MSDU becomes one subframe, made up as below. Multi-byte fields are
big-endian, as in 802.11.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Field
     - Bytes
     - Source
   * - DA, SA
     - 12
     - MSDU bytes 0 to 11
   * - Length
     - 2
     - ``len`` - 12, high byte first
   * - Body
     - ``len`` - 12
     - MSDU bytes 12 to ``len`` - 1
   * - Padding
     - 0 to 3
     - Zero bytes to the next multiple of 4, none after the last subframe

A subframe of an MSDU of ``len`` bytes is therefore ``len`` + 2 bytes
before padding. For an A-MSDU of n MSDUs the length is

   L = sum over i < n of pad4(len_i + 2) + (len_n + 2)

where pad4 rounds up to a multiple of 4. L is known before the first beat
leaves, and is sent as ``sec_tx_len``. The A-MSDU carries the station, the
first frame's TID and its assigned PN on its sideband. Bytes past L in the
last beat are 0.

Packet number assignment
------------------------

Every station-table access is an atomic read-modify-write. The table's
arbiter serves no other access of that table between the read and its
write, whether the access comes from the pipeline or from firmware. The
walker reads the station's entry at the start of the walk (for the maximum
length code and the PN), gives the A-MSDU the next PN, and writes the
incremented value back in the same access. A-MSDUs of a station therefore
take consecutive PNs in walk order, which is also their order on
``sec_tx``. The open ahead requests no PN. The request is made when the
walk starts, and a walk of a station starts only after the previous walk of
that station has closed, so its read follows that walk's write-back.

The table is read in one cycle and written back in the next, with the
incremented PN taken straight from the macro's read data. The arbiter
starts no access in the write-back cycle, so every read returns the last
value written and no forward register is needed. A back-to-back A-MSDU of
the same station reads its PN only after the close of the previous walk,
which waits for the PN result, and after a new pick, open and open result
of the station.

A station whose next PN is all ones is not sent. The walker sets its
exhausted flag, marks it blocked, raises the exhausted event and closes the
queue with nothing taken. The station stays blocked until firmware writes
its entry naming the PN field or the flag field. Its queued frames keep
their cells meanwhile, so they can fill the transmit quota and stop
``host_tx`` for every station.

Packer and table budget
-----------------------

The packer follows the cells of each walked frame, inserts headers and
padding through a realignment window, and frees each cell after its last
read grant. The window is a ring of four output beats (64 bytes). Its
decisions are taken from flops and steer only clock enables and counters,
and its selects are replicated so that none drives more than 16 flops. Each
A-MSDU starts at a beat boundary of the ring, and the next A-MSDU enters the
ring while the last beats of the one before leave. The beats held in the
ring therefore carry over from one A-MSDU to the next, and cover frames whose
last beat holds only a few bytes. The packer sends one beat per cycle with no
gap between A-MSDUs while the walker runs ahead.

The packer finds the cells by a chain of link reads. A frame of one cell
needs one read (SINGLE), a frame of two cells needs two (FIRST, then LAST),
and a read takes at least three cycles. The head read of the next queued
A-MSDU leaves in the cycle of the last response of the one before, so one
read is outstanding at a time, with one exception. The FIRST entry of a
two-cell frame already names both of its cells, so when such a frame ends
the A-MSDU, the next A-MSDU's head read is queued behind its LAST read
while that read is outstanding. The manager's two-entry read queue answers
the two in order.

The descriptor FIFO between the walker and the packer holds six A-MSDUs.
An entry is written at the walker's close and freed when the A-MSDU's last
beat leaves the realignment window. Six entries cover the A-MSDUs in that
span, so that A-MSDUs of four beats can follow each other on ``sec_tx``.

Up to eight freed cells wait in the packer. It holds back the free
of a cell whose link read is still outstanding, and the buffer manager holds
a free only behind a queued read of the same cell (section Link merges and
the pending-update compare).

A single-port table serves one access a cycle. Each frame costs the queue
table one read and one write, and each A-MSDU one read and one write. With
all four streams at 0.85 on 4-beat frames, the queue table is therefore at
most 85% busy. The link banks serve each cell with one allocation, one
write, one read and one free, and each frame with the enqueue
read-modify-write and the walker's reads. That is under 65% of the four link
banks on 4-beat frames at 0.85. At 12 banks an allocation from a kept row,
a splitter free that a quad holds and the allocation that takes it back
need no link bank access (Cell allocation).

Receive path
============

Checks and drop rules
---------------------

The receive checker treats each ``sec_rx`` MPDU as an A-MSDU. Each MPDU
whose ``len`` is in range makes one atomic read-modify-write of its
station's receive entry. An MPDU is a replay when the seen flag is set and
its PN is not greater than the last PN. A replay leaves the entry as it
was. Any other MPDU writes last PN = its PN and sets the seen flag in the
same access. The next MPDU of the station is judged against that value. An
MPDU that is later dropped as malformed has still updated the entry.

The station, PN and length check of each MPDU enter a four-entry lookup
queue beside the input skid buffer at the edge at which its first beat moves
on ``sec_rx``, and the table is read and written from that queue. A stall of
the receive writer, for the descriptor FIFO or for a reservation, holds the
skid buffer and the parse and check stages but not the table. An MPDU whose
``len`` is out of range leaves the queue without a table access. Each access
holds the table for four cycles. The table samples its read two edges after
the grant and its write five edges after it. The verdict waits in a
four-entry queue until the MPDU's last checked beat leaves the check stage.
Every MPDU between its first beat and its verdict holds one of the four beat
places of the skid buffer and the two stages, so neither queue can fill.

The table arbiter serves the lookup queue and the firmware requests in their
order of arrival. A ``STA_COMMAND`` request reaches the arbiter at the edge
after the one at which the register block takes the command. It goes after
every MPDU whose first beat has moved by that edge and ahead of every later
one. When a first beat moves, ``sec_rx_ready`` was high in the cycle before,
so at most three older MPDUs and one firmware access can be ahead of it. All
four can be ahead only when the first of them was granted two or more cycles
before the beat. The MPDU is therefore granted at most 14 cycles after its
first beat moves, and its entry is written at most 19 cycles after it (5
cycles with the table free). These bounds hold whatever ``host_rx`` and the
receive buffer do.

The checker walks the subframes as the beats pass. A subframe starts at a
4-aligned offset h, which is 0 for the first. Its Length field is bytes
h+12 (high) and h+13, and the next subframe starts at pad4(h + 14 +
Length). The walk ends when that start is at or past ``len``, which
accepts 1 to 3 trailing pad bytes. The drop rules are listed below. A
dropped MPDU is dropped whole, and each one is counted once, as a replay if
it is one and as malformed otherwise.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Rule
     - Counted as
     - Table access
   * - ``len`` outside 14 to 11,454
     - malformed
     - None, and no cell is reserved
   * - ``last`` on a beat other than ceil(``len``/16) - 1
     - malformed
     - Done
   * - A Length field above 2,304
     - malformed
     - Done
   * - A subframe that runs past ``len`` (h + 14 + Length > ``len``)
     - malformed
     - Done
   * - A subframe start h below ``len`` with fewer than 14 bytes left
     - malformed
     - Done
   * - Seen flag set and PN not greater than last PN
     - replay
     - Done, entry unchanged

An MPDU that ends early is cut at its ``last`` beat. One whose expected
beat count passes without ``last`` is consumed and discarded up to its
``last`` beat. The receive writer therefore sees at most ceil(``len``/16)
beats.

Receive writer and splitter
---------------------------

The receive writer reserves ceil(``len``/64) cells against the receive
quota at the first beat and writes the MPDU through buffer port 2 with a
MID entry for each cell. ``sec_rx`` takes up to seven beats of an MPDU whose
reservation waits. At the end it either pushes a descriptor on the
16-entry receive FIFO or frees the written cells and releases the rest of
the reservation. A full FIFO stalls ``sec_rx``.

The splitter pops descriptors in order and reads the cells through buffer
port 1. Its read data queue holds 12 beats. Six cover the read latency, two
form the realignment window, and the other four cover output beats that take
two read beats, at the end of a subframe or an MPDU. For each subframe it
sends one ``host_rx`` frame of DA, SA and body, without the Length field and
the padding, realigned to byte 0. The frame's ``host_rx_len`` is 12 +
Length, and it carries the MPDU's station, TID and PN. MPDUs leave in
descriptor order and MSDUs in their order in the MPDU. The splitter frees
each cell after its last read grant and sends one beat per cycle with no gap
between frames while descriptors wait. Each 16 bits of its ``host_rx`` port
register load from their own copy of the valid flag, so that
``host_rx_ready`` reaches them through one gate.

Quotas
======

Transmit and receive each have a cell quota, so that a stalled direction
cannot take the other's cells. A reservation is granted when the direction's
used cells plus the request stay within its quota, and the used count then
counts the reserved cells until they are freed or released. A reservation
waits otherwise. A quota written below the cells in use therefore only
delays later frames. Both quotas reset to half the cells (32 x
``NUM_BANKS``). A quota write is refused and flagged when it would leave the
transmit quota below 37 cells (the largest MSDU, 2,316 bytes), the receive
quota below 179 cells (the largest MPDU, 11,454 bytes), or the sum of the
two above the cell count. The values that follow are given below, where the
largest quota of one direction assumes the other at its minimum.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - ``NUM_BANKS``
     - Cells
     - Reset value of each quota
     - Largest transmit and receive quota
   * - 16
     - 1,024
     - 512
     - 845 and 987
   * - 12
     - 768
     - 384
     - 589 and 731

Interfaces
==========

The four streams share one format. Each has ``valid``, ``ready``,
``data[127:0]``, ``last``, ``sta[7:0]``, ``tid[3:0]``, ``len[13:0]`` and
``pn[47:0]``, and byte 0 of a frame is in ``data[7:0]``. The streams are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 56

   * - Stream
     - Direction
     - Edge
     - Frame
   * - Host transmit, ``host_tx_``
     - in
     - west
     - MSDU (DA, SA, body), 13 to 2,316 bytes. ``host_tx_pn`` is not read.
   * - Host receive, ``host_rx_``
     - out
     - west
     - MSDU, 12 to 2,316 bytes
   * - Security transmit, ``sec_tx_``
     - out
     - east
     - A-MSDU payload, up to the station's maximum
   * - Security receive, ``sec_rx_``
     - in
     - east
     - Decrypted MPDU payload holding an A-MSDU, 14 to 11,454 bytes

The register port (``reg_req``, ``reg_we``, ``reg_addr[11:0]``,
``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``) runs on ``clk`` and
gives indirect access to the station tables. The test ports are
``scan_en``, ``test_mode``, ``scan_in[11:0]`` and ``scan_out[11:0]``. The
port timing, stream rules, register map and the outcome of concurrent
requests are specified in the Aare-AMSDU Interface.

Clocking, reset and modes
=========================

Clock and modes
---------------

There is one clock domain, ``clk``. The two modes are given below.

.. list-table::
   :header-rows: 1
   :widths: 15 25 20 40

   * - Mode
     - ``clk`` period
     - ``scan_en``, ``test_mode``
     - Use
   * - ``func``
     - 0.941 ns
     - 0, 0
     - Normal operation
   * - ``shift``
     - 10 ns
     - 1, 1
     - Scan shift on 12 chains

The functional constraints hold ``scan_en`` and ``test_mode`` at 0. The
shift constraints hold ``test_mode`` at 1 and time ``scan_en`` against its
2.0 ns budget. The flow times the functional and scan paths at 941 ps with
``scan_en`` free, and its hold but not its setup, which only the shift
period constrains.

Register groups with a load enable (datapath stages, bank slices, quad
registers, table copies, register banks) are clocked through
``aare_clock_gate`` instances (ICGx1). A gate's enable is the group's load
enable OR the internal reset, and its test enable is ``scan_en``.

Reset
-----

``rst_n`` is asynchronous and active low. It passes through the two-stage
synchronizer in ``aare_reset_sync``, which gives the active-high internal
``reset``. ``test_mode`` bypasses the synchronizer. Each flop has a
synchronous reset or none, because no ASAP7 scan flop has an asynchronous
reset. The enable of each clock gate includes the reset, to make the reset
reach the registers behind the gates.

``rst_n`` must stay low for at least four ``clk`` cycles. The cycles are
counted below.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step
   * - 1
     - First synchronizer stage takes ``rst_n`` low
   * - 2
     - Second stage, internal ``reset`` asserted
   * - 3
     - Clock-gate latches take the enable that includes ``reset``
   * - 4
     - Capture edge, every register takes its reset value

Every valid, state and counter bit has a synchronous reset, so the one
capture edge clears all pipelines and handshakes. The block has no crossing
between clocks that a reset would have to clear.

While ``reset`` is asserted, all state is cleared. Frames in flight, queued
frames, receive descriptors and reservations are discarded, and a source
must restart any frame from its first beat. The ``ready`` outputs of the
input streams, ``reg_ack`` and ``reg_rdata`` are masked by the second
synchronizer stage, so they are 0 at every edge at which ``reset`` is
asserted. In test mode the mask still follows the synchronizer, two edges
behind ``rst_n``, so that ``rst_n`` reaches no output without a flop. The ``valid`` outputs of
the output streams are flops, which are 0 from the edge after the first
one that samples ``reset``. The block has one clock and one reset, and a
reset covers the whole block.

When ``reset`` ends, the buffer manager sweeps the memories in 256 cycles.
In sweep cycle r it writes row r of each link bank as a MID entry whose
``next`` is cell {r+1, q}, clears row r of the queue table, and the
station-table owners clear row r of both station tables. The free lists then
hold 256 cells each, from row 0 upward, with their free counts marking the
ends, all queues and the descriptor FIFO are empty, and the used counts
are 0. The buffer banks are not cleared, because a cell is always written
before it is read.

The first access after reset is served as follows. Direct registers are
served from the first cycle after ``reset`` ends and read their reset
values. An indirect station access (``STA_COMMAND``) is acknowledged only
after the sweep has ended, so that the sweep cannot erase an acknowledged
write. ``host_tx_ready`` and ``sec_rx_ready`` stay 0 until the sweep has
ended, and ``STATUS`` bit 0 shows when it has. After reset each transmit
station has next PN 0, length code 0 (3,839 bytes) and no flags. Each
receive entry has last PN 0 and seen 0, the quotas are 32 x ``NUM_BANKS``,
and the counters are 0.

Scan
----

All flops are scan flops. Synthesis maps flops to types that have a scan
twin (DFFHQx4 is excluded), and a script swaps them for SDFH flops after the
floorplan. The RTL has no scan multiplexers. The flops are stitched by
location into 12 chains whose lengths differ by at most one flop, from
``scan_in[i]`` to ``scan_out[i]``. A chain does not end on the first stage
of the reset synchronizer. Shift runs at 100 MHz with ``scan_en`` and
``test_mode`` at 1. ``scan_en`` opens all clock gates, and ``test_mode``
gives ``rst_n`` direct control of the internal reset.

Clock tree
----------

The clock enters on the north edge at the centre, where a BUFx12f drives
the trunk south to the root of an H-tree at the centre of the die. One tree
clocks the registers, the 164 clock gates and the 23 SRAMs, and its upper
levels are common to all three. The tree builder takes the clock gates as
plain sinks, so no balancing buffers stand at the root. Each gate then hangs
on the tree through a BUFx4 of its own, on the net whose arrival, plus the
gate and its gated subtree, comes nearest the mean arrival of the ungated
registers at the slow and the fast corner. The SRAM clock pins are taken off
the tree builder. Each SRAM has a BUFx12 beside its clock pin, fed in the
same way from the net that brings it nearest the mean arrival of the
registers next to it, or up to 50 ps earlier where its input hold is short,
so that the SRAMs' 50 ps input hold needs few buffers. A leaf whose clock
pins see more than 45 ps of slew is split between two copies of its buffer.
Chains of BUFx2 remain only where a gate or a leaf is still early from
every tap near it. Port registers on the west, east and north edges are
balanced to the mean clock arrival, against which the port budgets count.
The flops and clock buffers are LVT.

The tree is built and balanced on the M5 wire estimate. Clock nets are
routed with double spacing on M4 to M7, which keeps every tree cell within
about 12 ps of that estimate at global route. Under the default rule the
router lengthens about a third of the tree's nets, and gated branches
arrive up to 160 ps late. The SDC sets no slew limit on clock paths, so the
clock slew limits are the Liberty limits and sign-off's limit at register
clock pins.

The targets for the built tree are given below. They hold at the register
clock pins after the clock tree stage, on placement parasitics with the M5
clock wire estimate and without derates. The port registers and the slew
after routing are sign-off's limits, checked on the routed block. The
insertion delay is the trunk to the root buffer (about 115 ps at SS), six
levels of the H-tree at about 40 ps each, and a leaf or a gate with its
subtree. The spread comes
from the balance of the gated groups, which land within 35 ps of the mean at
SS, and from the leaves within each group.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - Insertion delay, mean
     - 394 ps, at most 420
     - 295 ps
     - 238 ps, at most 260
   * - Register clock arrivals, maximum minus minimum
     - at most 80 ps
     - at most 60 ps
     - at most 55 ps
   * - Gated group and leaf means against the mean of all registers
     - within 35 ps
     - \-
     - \-
   * - Port registers against the mean
     - within 47 ps
     - within 47 ps
     - within 47 ps
   * - Register clock pin slew
     - at most 55 ps on estimates
     - at most 60 ps after routing
     - \-

Two registers in different gated groups share their clock path down to the
net where the taps of their gates meet, one to five levels below the root
(about 160 to 340 ps at SS). The 5% OCV applies only below that net. The
gates hang on the common tree, and not on a tree of their own as the tree
builder gives them by default, because the clocks of a gated and an ungated
register would then part at the root buffer.

Floorplan
=========

Outline
-------

The outline follows from the macro area and the cell area at the starting
utilization. The cell area is that of the first synthesis of the full
design at 16 banks, about 70,000 cells and 9,300 um2, and the floorplan
adds about 2,000 um2 of tap and end cells. The cell count lies well above
the estimate of 50,000 cells because the design holds about 17,000 flops,
most of them in the buffer's pipeline registers and the receive descriptor
FIFO, while the cell area lies within 10% of the estimate of 8,500 um2. The
derivation is given below, with figures from run 07 of the run table.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Buffer banks, 16 x 16.72 x 84.0 um
     - 22,472 um2
   * - Station tables, 2 x 16.72 x 42.0 um
     - 1,404 um2
   * - Link memory and queue table, 5 x 8.36 x 42.0 um
     - 1,756 um2
   * - Macros
     - 25,632 um2
   * - Standard cells at synthesis, 71,023 cells
     - 9,317 um2
   * - Cells, taps and macros at the floorplan
     - 37,000 um2
   * - Core at 46% utilization
     - 302.29 x 265.68 um, 80,313 um2
   * - Die (core plus 2.16 um margin on each side)
     - 306.612 x 270.000 um
   * - Aspect ratio
     - 1.136

RTL freeze
----------

The RTL is frozen at commit 3ca516d, and the outline with it. The frozen
outline follows from 46% utilization of the core at the floorplan, within
the aspect ratio of 1 to 1.25, as given below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Die
     - 0 0 306.612 270.000 um
   * - Core
     - 2.160 2.160 304.452 267.840 um (302.292 x 265.680 um)
   * - Cells, taps and macros at the floorplan (run 12)
     - 37,367 um2, 46.5% of the core
   * - Aspect ratio, die width to height
     - 1.136

A later RTL change needs a reason from a report, a review or a failing
test, given in its commit and in the run records.

Rows, channels and columns
--------------------------

The width and height of the outline come from the bank rows. The 16 banks
stand in two rows, banks 0 to 7 along the north edge and banks 8 to 15
along the south edge, flush with the core. In each row the banks stand in
four facing pairs (MY, R0), so that each pin channel lies between the pins
of two banks and holds their bank slices. The channel widths are set from
the congestion maps at global route. The two middle channels also carry
the link banks' pins and the buses to the outer pairs, and are the fullest
on M3 and M5 (95% and 91% of the tracks in 10 um bins in run 21), so they
are wider than the outer two. The sizes are given below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Size (um)
   * - West column (transmit cell writer, splitter)
     - 36
   * - Four bank pairs, 8 x 16.72 + 18 + 26 + 26 + 18
     - 221.76
   * - East column (aggregator, receive checker and writer, station
       tables, registers)
     - 44.53
   * - Core width
     - 302.29
   * - Two bank rows, 2 x 84.0
     - 168
   * - Central channel, 265.68 - 168
     - 97.68
   * - Core height
     - 265.68

A narrower pin channel leaves its width to the edge columns. Each quad of
four banks takes two adjacent pin channels. Quads 0 and 1 lie in the north
row, and quads 2 and 3 in the south row.

Each bank has 269 pins on M4 at a 0.288 um pitch along its pin edge. Every
macro has a halo of 1 um on its pin edge and its north and south edges and
2 um on its back edge, and the rows are cut at the halo. The pin edge keeps
1 um, and pin access is judged on the detailed route, because a 2 um halo
there takes 1 um of width from each side of every pin channel and costs
about 60 ps of setup at global route (record 21-floorplan-density).

The central channel runs west to east between the rows. It carries the write
buses, the read-request rows, the quad registers, the arbiter and the buffer
manager. The four link banks and the queue table stand in one row in the
middle of the central channel, 10.8 um above the south bank row. The link
banks form two facing pairs side by side, each round a pin channel of 12 um,
and the queue table stands back to back with the last link bank. The group
is 65.8 um wide and centred where the two middle bank pairs stand back to
back, so that the link read select, which chases a link entry into the next
link address in one cycle, lies within about 20 um of every link bank's
pins. With the link banks in the two middle pin channels, 85 um apart, the
path reads -168.1 ps at global route (record 25-grt-link-mux). Gaps of
9.8 um on
either side continue the middle pin channels past the row, and 35.2 um of
the channel are left above it. The macros block only M1 to M4, and the
crossbar buses pass over them on M6 and beside them on M4. The strip of
cell rows between the row and the south bank row gives horizontal wires M2
and M4 as well as M6, because with M6 alone over the row's height global
routing does not converge there once the placement spreads (record
19-grt-placement-density).

Cells take about 13,700 um2 after global routing, against about 54,700 um2
of core that the macros and their keep-outs leave free, so the average
density is 25%. The placement's target density is 0.45, with one site of
padding on each side of every cell in global placement as in legalization,
so that the densest 10 um bin holds about 55% after global routing and the
edge columns take the host and security port logic. At a target of 0.60
the cells gather in the central channel and the middle pin channels, where
10 um bins reach 77% after global routing and the router leaves most of
its violations (record 21-floorplan-density).

The two station tables are stacked at the north end of the east column
beside ``aare_regs``, 2.16 um apart, and take 86.16 um of its height. The
gap avoids an M4 spacing violation at the shared corner of their pin edges,
which abutting tables give in the detailed route.

Pins
----

Pins follow the data flow. The host streams are on the west edge and the
security streams on the east edge. On the north edge the scan ports,
``test_mode`` and ``rst_n`` stand over the west column, ``clk`` at the
centre, and the register port over the east column beside ``aare_regs``. The
pin counts per edge are given below.

.. list-table::
   :header-rows: 1
   :widths: 15 55 15 15

   * - Edge
     - Ports
     - Pins
     - Edge length (um)
   * - West
     - ``host_tx_*``, ``host_rx_*``
     - 410
     - 270
   * - East
     - ``sec_tx_*``, ``sec_rx_*``
     - 410
     - 270
   * - North
     - ``reg_*`` (79), ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out`` (26), ``clk``, ``rst_n``
     - 107
     - 306.6

The west and east edges need an average pitch of 0.66 um, well above the
routing pitch. The pins of each stream can therefore sit opposite the logic
that takes them.

Power grid and layers
=====================

Signals and clocks route on M1 to M7, and M8 and M9 carry power only.
Every third M7 track is left free for the SoC's radio DMA buses, which the
SoC routes over the block. M7 runs vertically at a 0.064 um pitch. The flow
defines the usable M7 tracks as two patterns at a 0.192 um pitch (x = 0.016
and 0.080 + 0.192k from the die origin), and the reserved tracks are the
third pattern (x = 0.144 + 0.192k). The LEF abstract obstructs M7 except
on the reserved tracks, drawn as separate track-wide shapes so that the
reserved tracks keep their ordinary spacing.

The grid uses the layers as listed below. The M5, M6, M8 and M9 straps are
starting values, which the first IR analysis confirms or changes.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Layer
     - Use
     - Width and pitch (um)
   * - M1, M2
     - Cell rails
     - 0.018 at 0.54
   * - M4
     - Macro supply stripes (inside the macros)
     - Macro's own
   * - M5
     - Straps over the core and over the macros, to their M4 stripes
     - 0.120 at 5.40
   * - M6
     - Straps
     - 0.288 at 5.40
   * - M7
     - Straps on usable tracks, cuts at least 0.078 um apart
     - 0.032 at 5.376
   * - M8
     - Straps
     - 1.600 at 21.60
   * - M9
     - Straps and block supply pins
     - 1.600 at 21.504

M7 straps have the layer's minimum width because it is the only width in
the M7 width table that fits between reserved tracks with the ordinary
spacing. A wider strap needs 0.072 um of spacing to a wire on a reserved
track.

The static IR drop is limited to 3% on each rail, which is 21 mV at the
typical 0.70 V. The macro power for the analysis is taken at full clock, as
below. The logic power comes from the workload run on the final netlist.

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 20

   * - Macro
     - Count
     - Each (mW)
     - Total (mW)
   * - ``fakeram_256x128``
     - 16
     - 3.0
     - 48.0
   * - ``fakeram_256x64``
     - 2
     - 2.0
     - 4.0
   * - ``fakeram7_256x32``
     - 5
     - 1.2
     - 6.0
   * - All macros
     - 23
     -
     - 58.0

The 16 banks draw 48 of the 58 mW in the two bank rows along the north and
south edges. The straps over the rows carry most of the macro current.

Timing
======

Corners and budgets
-------------------

Setup is closed at SS 0.63 V 100 C and hold at SS and FF, with 5% OCV on
cells and nets, 30 ps setup and 8 ps hold uncertainty, and 10% on the
typical-only SRAM views. A cycle holds about 18 to 20 gate levels with
wire. The stream ports are registered, and no input reaches an output
without a flop. An input stream enters a 2-entry skid buffer whose
``ready`` comes from a flop, and an output stream leaves from a 2-entry
output buffer whose stall feedback into the pipeline comes from a flop.

Port delays count from the mean clock arrival at the registers, with a
``BUFx2`` driver and a 4 fF load at each port. The logic left inside the
block for each port group is given below.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Ports
     - Input and output delay
     - Left for port buffer, logic and flop (941 - delay - 30 ps)
   * - ``host_*``
     - 518 ps
     - 393 ps
   * - ``sec_*``
     - 376 ps
     - 535 ps
   * - ``reg_*``
     - 470 ps
     - 441 ps
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 470 ps (2.0 ns in ``shift``)
     - 441 ps

Risk paths
----------

The named risk paths and their plan are listed below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Path
     - Plan
   * - Read return from the farthest bank
     - Two registered AND-OR stages (quad, port), each with a full cycle of
       wire. The longest is the port stage, from a far quad register across
       the bank area (about 206 um) to the port register in the opposite
       edge column.
   * - Write select into the farthest bank
     - Broadcast write buses, grant registered at the slice in copies
   * - PN increment and write-back
     - 48-bit increment from the transmit station table's read data back to
       its write data within the write-back cycle, in six 8-bit carry
       groups
   * - Arbiter grant into SRAM enables
     - Arbiter in the middle of the central channel, enable and select
       registered at the slice
   * - Free-list and walker pointer chase
     - Link SRAM read to the next address in one cycle, with the link
       macros beside their logic

The Vt mix is LVT first, for flops and clock buffers, with SLVT at most 32%
of the cells.

Throughput
==========

A stream's rate is measured over a window in which the sources always have
data and the sinks are always ready. For each frame, the rate counts the
largest of the beats that the frame takes on its input stream, in the
buffer and on its output stream, and divides the sum by the window's
cycles. A rate of 1.0 therefore means that the block never stalls a stream
beyond what the frame format needs. For example, an MPDU of eight 65-byte
MSDUs takes 34 beats on ``sec_rx`` but 40 on ``host_rx``, and counts 40. On
``sec_tx`` the frame is the A-MSDU, with the ``host_tx`` beats of its MSDUs
as its input beats. On ``host_tx`` and ``host_rx`` the frame is the MSDU,
and it counts its share of its A-MSDU's or MPDU's count, in proportion to
its subframe's bytes. A subframe's bytes are its MSDU's ``len`` + 2, with
the padding that follows it unless it is the last subframe. A 96-byte MSDU
alone in a 98-byte MPDU thus counts the MPDU's 7 beats on ``host_rx``,
although it takes 6. An input stream alone is measured while its quota has
room, and an output stream alone from a filled buffer.

The rate targets are given below. They hold for frames of four beats or
more (49 bytes and longer).

.. list-table::
   :header-rows: 1
   :widths: 35 15 15 35

   * - Figure
     - 16 banks
     - 12 banks
     - Bench run
   * - ``rate_all_min_pct``, lowest rate of the four streams, all active
     - 85
     - 80
     - ``workload``
   * - ``rate_60byte_min_pct``, ``rate_96byte_min_pct`` and
       ``rate_128byte_min_pct``, the same in the 60, 96 and 128-byte steps
     - 85
     - 80
     - ``stress``
   * - ``rate_1subframe_min_pct``, the same with one MSDU in each A-MSDU
     - 85
     - 80
     - ``stress``
   * - ``rate_130byte_min_pct``, the same on 128-byte MSDUs and 130-byte
       MPDUs of one subframe
     - 85
     - 80
     - ``workload``
   * - ``rate_alone_min_pct``, lowest rate of each stream alone
     - 100
     - 100
     - ``alone``
   * - ``rate_alone_5beat_pct``, ``host_tx`` alone on 65, 72 and 80-byte
       frames
     - 100
     - 100
     - ``alone``
   * - ``rate_alone_sec_rx_5beat_pct``, ``sec_rx`` alone on 65, 72 and
       80-byte MPDUs of one subframe
     - 100
     - 100
     - ``alone``
   * - ``rate_alone_sec_tx_1subframe_pct``, ``sec_tx`` alone with one MSDU
       in each A-MSDU
     - 100
     - 100
     - ``alone``
   * - ``rate_alone_host_tx_short_pct``, ``host_tx`` alone on 49 to
       200-byte frames
     - 100
     - 100
     - ``alone``

The workload drives all four streams on mixed frame sizes, with MSDUs of
60 to 2,316 bytes and MPDUs of 60 to 11,454 bytes.

Shorter frames are carried at a lower rate. The queue table serves one
access a cycle and needs a read and a write for each frame and for each
A-MSDU. A transmit stream of n-beat frames (n below 4), each sent as an
A-MSDU of its own, therefore reaches at most n/4 of a beat per cycle (0.25,
0.50 and 0.75), and at most n/2 when each A-MSDU carries many MSDUs. The
link banks serve up to four accesses for each cell in each direction, and
short frames of both directions raise their load in proportion. The ``stress`` run
measures these rates, and its results are recorded with the run.

Verification
============

Bench runs
----------

The top-level testbench has twelve runs, each selected by the plusarg
``+test=NAME``. Every run checks each frame on ``sec_tx`` and ``host_rx``,
the port rules of the interface, and the counters once the traffic has
drained, and any failed check fails the run. A run also fails when more
cycles than its limit pass from the start of the run, or of its current
draw or case. The runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 70 16

   * - Run
     - Traffic and checks
     - Cycle limit
   * - ``workload``
     - All four streams on mixed frames and then in the 130-byte step, four
       draws (section Rate draws), and the activity for power analysis
     - 120,000
   * - ``alone``
     - Each stream alone, four draws, then the bank walk of the writers
     - 160,000
   * - ``deep_queue``
     - One station's queue of 1,500 and 2,316-byte MSDUs, then a 60-byte
       station between 2,316-byte A-MSDUs of another, with the ``sec_tx``
       rates printed as ``rate_deep_station_pct`` and
       ``rate_two_station_pct``, which have no target
     - 60,000
   * - ``queue_race``
     - Frame order of two station queues filled while blocked and then
       released, a second frame enqueued 0 to 40 cycles after the first in
       three variants and 0 to 170 cycles in a fourth, the same beside a
       busy station, and 40 draws of 800 cycles of 17 to 48-byte frames to
       32 stations while ``sec_rx`` loads the link banks
     - 100,000
   * - ``firmware``
     - The largest A-MSDU of each length code, PN exhaustion and its
       release, a PN carry into each of bits 1 to 47, station-table
       accesses in mid-traffic, and receive-entry writes
     - 120,000
   * - ``quota``
     - Quota writes at each bound, each refused write's ``FLAGS[0]``
       alone, full transmit and receive quotas alone
       and together, a quota lowered below use, the whole buffer held and
       recycled, quotas under random stalls, the bits above [10:0], and
       the transmit quota filled until one quad alone has free cells, once
       for each quad
     - 80,000
   * - ``stress``
     - Short frames and A-MSDUs of one MSDU on all four streams, 32
       draws, and three unmeasured steps (section Rate draws)
     - 80,000
   * - ``rx_rules``
     - Replays, each drop rule of the receive checker, the largest MPDUs,
       transmit drops, mixed errors under stalls, a receive-table write
       behind queued lookups, and the rekey sweep
     - 200,000
   * - ``reset``
     - Six resets in mid-traffic, five of them with an access in the
       first cycle after, a reset at each of 12 cycles into a transfer,
       three resets inside the sweep, one in test mode, and the reset-edge
       sweep
     - 150,000
   * - ``registers``
     - Reset values inside the sweep, read-write fields, ignored address
       bits 1:0, read-only and unmapped addresses, write-one-to-clear flags,
       station-table fields, a counter write beside an increment, counter
       wrap, and a request held through its acknowledge
     - 60,000
   * - ``cases``
     - Every generated case, twice (section Generated cases)
     - 60,000
   * - ``random``
     - With ``+seed=3``, phases of 1,000 to 4,000 cycles for 30,000 cycles,
       each with its own stations, lengths, error and replay rates, stalls,
       quotas and firmware accesses
     - 150,000

Near its end, the ``quota`` run writes ``TX_QUOTA`` with 300 or 301 and
``RX_QUOTA`` with 400 or 401 in bits [10:0], each time with one of bits 11
to 31 set. The register must read back the value in bits [10:0] with
``FLAGS[0]`` clear, and the misses of each register fail the run once,
with the bits listed.

The ``quota`` run ends with one phase for each quad, each after a reset.
With ``sec_tx`` held, the receive quota at 179 and the transmit quota at
the rest of the cells, one-beat MSDUs go in until 183 cells fewer than the
cell count are held (841 at 16 banks). Every ``NUM_QUADS``-th frame, from
the phase's index on, is a 48-byte MSDU whose ``last`` comes on beat 1,
which the writer drops after it has taken a cell. By the rules of section
Cell allocation, the dropped frames take their cells from one quad, which
changes with the phase, and the other quads run empty. All frames of a
phase must be taken within 8 cycles per frame, since the transmit quota
has room and that quad has free cells.

Before its rekey sweep, the ``rx_rules`` run sends ten one-beat MPDUs of
one station back to back. A ``STA_COMMAND`` that writes the station's
receive entry with last PN 1,000 and the seen flag set is raised 1 to 16
cycles after the first of them moves, so that each MPDU is taken or dropped
as a replay by the order of section Checks and drop rules.

The ``rx_rules`` run ends with a rekey sweep. ``host_rx_ready`` is high in
half the cycles, so the descriptor FIFO stays full, and ``sec_rx`` carries
300 to 2,500-byte MPDUs of stations 48 to 51 throughout, starting 3,000
cycles before the first rekey. For each delay d from 5 to 80 cycles, three
MPDUs of 14 to 48 bytes to those stations go in, followed by the old key's
last MPDU of station 40 + (d mod 8), of 300 to 2,500 bytes at PN
1,000 + d. A ``STA_COMMAND`` that writes the station's receive entry with
last PN 0 and seen 0 is first sampled d edges after that MPDU's first beat
moves. After its ``reg_ack`` the new key's first MPDU follows at PN 1. The
run fails when an MPDU at PN 1 does not reach ``host_rx``, with one failure
that lists the delays, and when ``RX_REPLAYS`` has risen over the sweep.

The ``reset`` run ends with a reset-edge sweep of eight resets, one for
each offset from -3 to 4. In each, ``host_tx`` and ``sec_rx`` carry a
1,500-byte frame of station 4, ``rst_n`` falls 4 cycles after both have
moved at least four beats, and the beat on offer stays on offer through
the reset. ``rst_n`` stays low for 4, 5 and 6 cycles in turn, and a read of
``ID`` is raised at the offset in cycles from the fall. From the third edge
after ``rst_n`` falls to the second edge after it rises, ``host_tx_ready``,
``sec_rx_ready``, ``reg_ack`` and ``reg_rdata`` must be 0. A read raised
inside the reset, or still open when it starts, must return the value of
``ID`` within 8 cycles after the reset ends or after the read is raised,
whichever is later.

Rate draws
----------

Every rate run of the testbench repeats its measurement over a fixed list
of draws. A draw is a seed. The frames of ``host_tx`` and of ``sec_rx``
come from random streams of their own, seeded from the draw and the run's
name, so that a draw offers the same frames whatever the design's timing.
Each draw after a run's first starts from a reset of four cycles. The run
prints each draw's rates and the frames that each stream carried in the
window, and its figure is the lowest rate over all its draws.

A ``host_tx`` MSDU's count is known when its A-MSDU starts on ``sec_tx``.
The ``host_tx`` rate of a window or a fill is therefore taken once every
MSDU with beats in it has started on ``sec_tx``. The generators of
``host_tx`` and ``sec_rx`` stop at the window's end, and no later beat
counts. Shares of a count are not exact
in floating point, so each rate is rounded to 10\ :sup:`-6` percent before
it is judged, and a figure is printed with six decimals. The plusarg
``+draw=K`` repeats draw K alone with the same rates, and ``+draws=N``
runs seeds 1 to N instead of the fixed list. A rate fails its run only
where a step below says so. The sign-off configuration holds each figure of
the section Throughput to its 16-bank target as a goal named ``bench_``
and the figure, for example ``bench_rate_all_min_pct``.

The ``stress`` run makes 32 draws, seeds 1 to 32. In each draw all four
streams are active with their sinks always ready, and five steps are
measured as listed below. Each window follows a warm-up of 1,000 cycles,
and the last column gives the frames that ``host_tx`` and ``sec_rx``
carry in the window at one beat per cycle. Outside the one-frame step, a
``host_tx`` station's TID is one of four, drawn again for half of its
frames (a fifth in the 96-byte step). A ``sec_rx`` MPDU has one of eight
TIDs.

.. list-table::
   :header-rows: 1
   :widths: 18 28 28 10 16

   * - Step and figure
     - ``host_tx`` MSDUs
     - ``sec_rx`` MPDUs
     - Window, cycles
     - Frames at full rate
   * - 60-byte, ``rate_60byte_min_pct``
     - 60 bytes, stations 0 to 15
     - 60 bytes, one 46-byte body, stations 0 to 15
     - 6,000
     - 1,500 and 1,500
   * - 128-byte, ``rate_128byte_min_pct``
     - 128 bytes, stations 0 to 15
     - 1,024 bytes, 50-byte bodies, stations 0 to 15
     - 3,000
     - 375 and 47
   * - Short, ``rate_short_min_pct``
     - 13 to 48 bytes, stations 0 to 3
     - 14 to 48 bytes, bodies of 0 to 12 bytes, stations 0 to 15
     - 5,000
     - 1,667 to 5,000 each
   * - 96-byte, ``rate_96byte_min_pct``
     - 96 bytes, stations 0 to 15
     - 98 bytes, one 84-byte body, stations 0 to 15
     - 3,000
     - 500 and 429
   * - One-frame, ``rate_1subframe_min_pct``
     - 49 to 110 bytes, stations 0 to 15, the station's TID changing
       between 0 and 1 with each frame, so that each A-MSDU carries one
       MSDU
     - 51 to 110 bytes, one body of 37 to 96 bytes, stations 0 to 15
     - 3,000
     - 429 to 750 each

The 128-byte step also fails the run itself when the median of its draws
is below the target of the section Throughput for the bank count, 85% at
16 banks and 80% at 12. The first draw of the ``stress`` run carries three
unmeasured steps after the 96-byte step. They are two-cell frames to 64
stations, single beats under random stalls, and A-MSDUs of 13 to 80-byte
MSDUs to 32 stations while ``sec_tx_ready`` is low in stretches. A low
stretch lasts up to 2, 4, 12 and then 40 cycles, 1,000 cycles each, and
half of the last beats on offer start one. The one-frame step comes last in each draw. It
starts from a reset of four cycles, with streams seeded from the draw and
the name ``stress one-frame``, so that ``+draw=K`` gives the same rates
although the first draw runs the unmeasured steps before it.

The ``workload`` run makes four draws, seeds 1 to 4, of the traffic that
the section Throughput describes, on stations 0 to 47 and measured over
24,000 cycles after a warm-up of 2,000. Each draw then measures the 130-byte
step over 30,000 cycles after a warm-up of 4,000. The step starts from a
reset of four cycles, with streams seeded from the draw and the name
``workload 130-byte``, and keeps the quotas and station entries at their
reset values. ``host_tx`` carries 128-byte MSDUs to stations 0 to 15 at TID
0, and ``sec_rx`` MPDUs of 130 bytes, each one subframe with a 116-byte
body, to the same stations at TID 0 with rising PNs. ``sec_tx_ready`` and
``host_rx_ready`` are 1 throughout. The step gives
``rate_130byte_min_pct`` and does not fail the run.

The ``alone`` run makes four draws, seeds 1 to 4, each of the steps listed
below in this order. A step that fills or empties the buffer measures a
stream from its first beat to its last.

.. list-table::
   :header-rows: 1
   :widths: 14 50 18 18

   * - Step
     - Traffic
     - Figure
     - Fails the run when
   * - Mixed
     - ``host_tx`` fills the buffer with ``sec_tx`` held, and ``sec_tx``
       empties it, on mixed frames of stations 0 to 31, on 1,500 and
       2,316-byte frames of one station, and on 60 and 2,316-byte frames
       of two stations, where only ``sec_tx`` is measured. ``host_tx``
       then carries 240 cells of 96-byte frames of one station. ``sec_rx``
       fills the buffer with up to 16 mixed MPDUs with ``host_rx`` held,
       and ``host_rx`` empties it.
     - ``rate_alone_min_pct``
     - ``host_tx`` on the 96-byte frames is below 100%
   * - Five-beat transmit
     - ``host_tx`` on 160 cells of 65, 72 and then 80-byte frames of one
       station
     - ``rate_alone_5beat_pct``
     - ``host_tx`` is below 100%
   * - Receive
     - 240 MPDUs of one subframe, of 60 and then 128 bytes, to stations 0
       to 15 on ``sec_rx`` with ``host_rx`` ready
     - None
     - ``sec_rx`` is below 100%
   * - Five-beat receive
     - The same with MPDUs of 65, 72 and 80 bytes
     - ``rate_alone_sec_rx_5beat_pct``
     - Never
   * - One-frame
     - For each length of 53 to 62, 72, 87 and 120 bytes, MSDUs to
       stations 0 to 63 fill the buffer with ``sec_tx`` held and the
       transmit quota at its largest, and ``sec_tx`` empties it. A fill
       holds 300 MSDUs, or fewer when their cells would pass the largest
       transmit quota less four cells (64 x ``NUM_BANKS`` - 183). At 16
       banks every fill holds 300 MSDUs, and at 12 banks a fill of
       two-cell MSDUs holds 292. A station's TID changes between 0 and 1
       with each frame, so that each A-MSDU carries one MSDU.
     - ``rate_alone_sec_tx_1subframe_pct``
     - Never
   * - Short transmit
     - ``host_tx`` with ``sec_tx`` ready, over 20,000 cycles after a
       warm-up of 1,000, on 49 to 200-byte frames to stations 0 to n - 1,
       with n = 1 + (5(K - 1) mod 16) at seed K (1, 6, 11 and 16 at seeds
       1 to 4). The TID is 0 or 1, drawn again for half of the frames. A
       length of 15 or 0 modulo 16 is drawn again, so that no subframe
       takes more beats than its frame. ``TX_USED`` is read every 250
       cycles, and its highest value is printed.
     - ``rate_alone_host_tx_short_pct``
     - Never
   * - Short receive
     - From a reset of four cycles, ``sec_rx`` with ``host_rx`` ready, over
       20,000 cycles after a warm-up of 3,000, on MPDUs of one subframe of
       51 to 134 bytes, drawn for each MPDU, to stations 0 to n - 1 at TID 0
       with rising PNs, with n = 1 + (5(K - 1) mod 8) at seed K (1, 6, 3
       and 8 at seeds 1 to 4). The ``host_rx`` rate is printed.
     - ``rate_alone_sec_rx_short_pct``
     - ``sec_rx`` is below 100%

Bank walk of the writers
------------------------

The ``alone`` run ends with a check of the cell allocation at the ports.
From a reset, one 2,304-byte MSDU (36 whole cells) enters on ``host_tx`` and
one 2,304-byte MPDU on ``sec_rx``, with ``sec_tx_ready`` and
``host_rx_ready`` held low. The MPDU starts 0 to 23 cycles after the MSDU,
one offset after another, each from its own reset. At an offset where the
two writers meet on a bank, one input loses a cycle. The run fails when an
offset loses more than one cycle, when no offset below ``NUM_BANKS`` loses
one, or when the losses at offsets d and d + ``NUM_BANKS`` differ for some
d below 24 - ``NUM_BANKS`` (0 to 7 at 16 banks). The repeat period is thus
the bank count (section Cell allocation). The run also fails when the
losses at d and d+8 agree for every d from 0 to 15, because a writer that
took its cells from only two quads would return to a bank every 8 cycles.

Bench at 12 banks
-----------------

Sign-off builds the design at its default of 16 banks, and ``make
bench12`` checks the rates at 12. It writes a copy of the top module with
the default of ``NUM_BANKS`` changed to 12, and fails unless the top holds
exactly one default of 16. It builds the testbench with Verilator at
``NUM_BANKS`` = 12 and runs ``workload``, ``stress`` and ``alone`` with the
plusargs of the sign-off bench. The build is given 3,600 s and each run
900 s.

The testbench derives every size that follows the bank count from its own
parameter ``NUM_BANKS``, and these take their 16-bank values at the
default. They are the cell count (64 x ``NUM_BANKS``), the quotas' reset
value (32 x ``NUM_BANKS``), the quota bounds that the ``quota`` run
writes, the transmit fills with ``sec_tx`` held (section Rate draws), the
quotas of 300 and 700 cells that the ``quota`` and ``registers`` runs set
at 16 banks and in the same shares at 12, the target of the ``stress``
run's 128-byte median, and the bank walk's repeat period. The
``queue_race`` run queues 40 random frames on a blocked station and drops
the last ones where their cells would pass the transmit quota, which
leaves 37 at 12 banks and all 40 at 16.

``make bench12`` holds the figures below to their 12-bank targets of the
section Throughput. It prints ``rate_short_min_pct`` without a target.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Run
     - Target at 12 banks
   * - ``rate_all_min_pct`` and ``rate_130byte_min_pct``
     - ``workload``
     - 80
   * - ``rate_60byte_min_pct``, ``rate_96byte_min_pct``,
       ``rate_128byte_min_pct`` and ``rate_1subframe_min_pct``
     - ``stress``
     - 80
   * - ``rate_alone_min_pct``, ``rate_alone_5beat_pct``,
       ``rate_alone_sec_rx_5beat_pct``,
       ``rate_alone_sec_tx_1subframe_pct``,
       ``rate_alone_host_tx_short_pct`` and ``rate_alone_sec_rx_short_pct``
     - ``alone``
     - 100

``make bench12`` also fails on a missing figure and on a run that times
out, ends with a nonzero status, prints ``BENCH FAIL`` or ends without
``BENCH PASS``. A run's own checks therefore hold at 12 banks as well,
among them the ``stress`` run's check of the 128-byte median at 80%. The
last line is PASS or FAIL ``bench12_rates``.

Generated cases
---------------

The ``cases`` run takes every case that ``tests/cases/index.txt`` lists,
and the case generator writes that index from the case folders. A listed
case with a missing or unreadable file fails the run. Each case runs twice,
first with ``sec_tx_ready`` at 1 and then with it low in stretches of up to
12 cycles, so that the packer holds A-MSDUs while the next ones enter
behind them. Each A-MSDU must match the reference model's beats exactly in
both passes.

Unit benches
------------

The free order of a cell (section Link merges and the pending-update
compare) rests on two waits. The packer holds a free behind its own
outstanding link read, and the manager holds a free behind a queued read of
the same cell. Either alone keeps the read ahead of the free, so no run at
the block's ports can fail without one of them, and neither acts in the
testbench's runs. Each wait therefore has a unit bench, which drives its
unit at the unit's own ports and judges it by the unit's own rule, as listed
below. ``make units`` builds them with Verilator, the manager's bench at 16
and at 12 banks, and runs them, and CI runs it after the function groups. They are not registered with sign-off, which
inserts its mutants in a flattened copy of the top, so a bench of one unit
would never simulate a mutant.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Bench
     - Traffic
     - Fails when
   * - ``aare_buffer_manager_tb``
     - For each client (packer and splitter), quad and place in the client's
       two-entry read queue (head or second), two fresh cells get their link
       entries through the writer's link queue. A walker read then holds the
       quad's link bank while the client queues a read of one cell (behind
       a read of the other when it is to stand second) and that cell's
       free, and releases the bank three cycles later. The write was the
       bank's last grant, so round robin alone would grant the free first.
       There are 16 cases at 16 banks and 12 at 12 banks, where the first
       two splitter frees into each quad are held. In 8 more (6 at 12
       banks), the client queues a read on a quad that the walker holds and
       a second read on the next, idle quad. At 12 banks, 3 more cases (one
       per quad) queue a splitter read and a held free of one cell behind
       the walker, with a splitter read of another cell as the bank's last
       grant. The receive writer then searches from that quad and its cells
       are taken, and a taken freed cell gets a new entry through the
       receive link queue, which round robin would grant ahead of the read.
       The freed cell must come back to the receive writer once the read
       has returned.
     - A read returns anything but the written entry, responses come out
       of queue order, a read is served while the walker holds the bank, a
       cell is allocated while its link read is queued, the cell holds no
       free-list entry of its quad after a free into the list or any entry
       but its own after a held free, a held cell is not allocated again,
       or the used counts differ from the cells reserved less those freed
   * - ``aare_agg_packer_tb``
     - 400 A-MSDUs of 1 to 4 MSDUs of 13 to 2,316 bytes, in five phases of
       80. Cells are taken in turn from a pool to which freed cells return.
       Link reads are accepted in 15% to 100% of cycles, up to two at a
       time, and answered in order 2 to 42 edges later. Beat reads are
       granted in 70% to 100% of cycles with data 5 edges after the grant,
       and frees and ``sec_tx`` are accepted in 60% to 100% of cycles. A
       free overwrites the cell's link entry at once.
     - A free of a cell whose link read is queued or outstanding, a third
       outstanding link read, a read of a freed cell, a free before the
       cell's last beat read, a byte, flag or sideband field of ``sec_tx``
       that differs from the A-MSDU format, or a run in which no cell's last
       beat is read before its link entry

.. include:: protocol_models.rst
