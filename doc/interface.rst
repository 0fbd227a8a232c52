=======================
Aare-AMSDU Interface
=======================

.. sectnum::
   :depth: 2

Ports
=====

Aare-AMSDU has four 128-bit frame streams, a 32-bit register port, scan
ports, one clock and one reset. The signal ports are sampled or driven on
the rising edge of ``clk``, except the asynchronous ``rst_n``. Each stream
and register port is registered inside the block, and no input reaches an
output without passing a flop. The ports are listed below. The budget is the
input or output delay that the SoC may use, counted from the mean clock
arrival at the block's registers, in ``func`` mode and then in ``shift``
mode where it differs. The budgets assume a ``BUFx2`` driving each input and
4 fF on each output.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 16 38

   * - Port
     - Direction
     - Width
     - Edge
     - Budget
     - Function
   * - ``host_tx_valid``
     - in
     - 1
     - west
     - 518 ps
     - Beat valid
   * - ``host_tx_ready``
     - out
     - 1
     - west
     - 518 ps
     - Beat accepted
   * - ``host_tx_data``
     - in
     - 128
     - west
     - 518 ps
     - Frame bytes, byte 0 in [7:0]
   * - ``host_tx_last``
     - in
     - 1
     - west
     - 518 ps
     - Last beat of the frame
   * - ``host_tx_sta``
     - in
     - 8
     - west
     - 518 ps
     - Station
   * - ``host_tx_tid``
     - in
     - 4
     - west
     - 518 ps
     - TID
   * - ``host_tx_len``
     - in
     - 14
     - west
     - 518 ps
     - Frame length in bytes
   * - ``host_tx_pn``
     - in
     - 48
     - west
     - 518 ps
     - Reserved, not read
   * - ``host_rx_valid``
     - out
     - 1
     - west
     - 518 ps
     - Beat valid
   * - ``host_rx_ready``
     - in
     - 1
     - west
     - 518 ps
     - Beat accepted
   * - ``host_rx_data``
     - out
     - 128
     - west
     - 518 ps
     - Frame bytes, byte 0 in [7:0]
   * - ``host_rx_last``
     - out
     - 1
     - west
     - 518 ps
     - Last beat of the frame
   * - ``host_rx_sta``
     - out
     - 8
     - west
     - 518 ps
     - Station
   * - ``host_rx_tid``
     - out
     - 4
     - west
     - 518 ps
     - TID
   * - ``host_rx_len``
     - out
     - 14
     - west
     - 518 ps
     - Frame length in bytes
   * - ``host_rx_pn``
     - out
     - 48
     - west
     - 518 ps
     - Packet number
   * - ``sec_tx_valid``
     - out
     - 1
     - east
     - 376 ps
     - Beat valid
   * - ``sec_tx_ready``
     - in
     - 1
     - east
     - 376 ps
     - Beat accepted
   * - ``sec_tx_data``
     - out
     - 128
     - east
     - 376 ps
     - Frame bytes, byte 0 in [7:0]
   * - ``sec_tx_last``
     - out
     - 1
     - east
     - 376 ps
     - Last beat of the frame
   * - ``sec_tx_sta``
     - out
     - 8
     - east
     - 376 ps
     - Station
   * - ``sec_tx_tid``
     - out
     - 4
     - east
     - 376 ps
     - TID
   * - ``sec_tx_len``
     - out
     - 14
     - east
     - 376 ps
     - Frame length in bytes
   * - ``sec_tx_pn``
     - out
     - 48
     - east
     - 376 ps
     - Packet number
   * - ``sec_rx_valid``
     - in
     - 1
     - east
     - 376 ps
     - Beat valid
   * - ``sec_rx_ready``
     - out
     - 1
     - east
     - 376 ps
     - Beat accepted
   * - ``sec_rx_data``
     - in
     - 128
     - east
     - 376 ps
     - Frame bytes, byte 0 in [7:0]
   * - ``sec_rx_last``
     - in
     - 1
     - east
     - 376 ps
     - Last beat of the frame
   * - ``sec_rx_sta``
     - in
     - 8
     - east
     - 376 ps
     - Station
   * - ``sec_rx_tid``
     - in
     - 4
     - east
     - 376 ps
     - TID
   * - ``sec_rx_len``
     - in
     - 14
     - east
     - 376 ps
     - Frame length in bytes
   * - ``sec_rx_pn``
     - in
     - 48
     - east
     - 376 ps
     - Packet number
   * - ``reg_req``
     - in
     - 1
     - north
     - 470 ps
     - Access request, held until ``reg_ack``
   * - ``reg_we``
     - in
     - 1
     - north
     - 470 ps
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 12
     - north
     - 470 ps
     - Byte address, bits [1:0] ignored
   * - ``reg_wdata``
     - in
     - 32
     - north
     - 470 ps
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - north
     - 470 ps
     - One-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - north
     - 470 ps
     - Read data, valid with ``reg_ack``
   * - ``scan_en``
     - in
     - 1
     - north
     - 470 ps, 2.0 ns
     - Scan enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - north
     - 470 ps, 2.0 ns
     - Test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 12
     - north
     - 470 ps, 2.0 ns
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - north
     - 470 ps, 2.0 ns
     - Scan chain outputs
   * - ``clk``
     - in
     - 1
     - north
     - \-
     - Clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - north
     - 470 ps, 2.0 ns
     - Asynchronous reset, active low

Streams
=======

Handshake
---------

The four streams share one format and one handshake. A beat moves at a
rising edge of ``clk`` at which ``valid`` and ``ready`` are both 1. A source
that raises ``valid`` keeps it and the whole beat unchanged until the beat
moves, and the block's outputs keep this rule. The block's ``ready`` outputs
come from flops and do not wait for ``valid``, and its ``valid`` outputs do
not wait for ``ready``.

Besides the quotas, ``sec_rx_ready`` is low while the receive descriptor
FIFO holds 16 MPDUs that ``host_rx`` has not yet taken. With ``host_rx``
held, ``sec_rx`` therefore stops once those 16 and the MPDUs in the splitter
are waiting (21 to 24 MPDUs of 60 to 200 bytes in a bench trial), whatever
room the receive quota has.

Frame format
------------

A frame is a run of beats ending with the beat that has ``last`` set. Beat b
carries frame bytes 16b to 16b + 15, with byte 16b + k in ``data[8k+7:8k]``.
Byte 0 of the frame is thus in ``data[7:0]``. ``len`` counts the bytes of
the frame. A frame has ceil(``len``/16) beats, and its last beat holds
``len`` - 16(ceil(``len``/16) - 1) valid bytes, from ``data[7:0]`` upward.
The sideband (``sta``, ``tid``, ``len``, ``pn``) is the same on all beats of
a frame. The block reads input sideband at the first beat, and input bytes
past ``len`` are ignored.

On outputs, bytes past ``len`` in the last beat are 0. In each cycle in
which an output ``valid`` is 0, that stream's ``data``, ``last`` and
sideband outputs are 0 as well.

The frames and sideband of each stream are given below.

.. list-table::
   :header-rows: 1
   :widths: 14 36 16 34

   * - Stream
     - Frame
     - ``len`` (bytes)
     - Sideband
   * - ``host_tx``
     - MSDU (DA, SA, body)
     - 13 to 2,316
     - Station and TID of the MSDU. ``pn`` is not read.
   * - ``sec_tx``
     - A-MSDU payload, subframes as in the Aare-AMSDU Specification,
       section A-MSDU format
     - 15 to the station's maximum
     - Station, TID of its MSDUs, assigned PN
   * - ``sec_rx``
     - Decrypted MPDU payload holding an A-MSDU
     - 14 to 11,454
     - Station, TID and PN of the MPDU
   * - ``host_rx``
     - MSDU (DA, SA, body)
     - 12 to 2,316
     - Station, TID and PN of the MPDU that held it

The shortest ``sec_tx`` frame holds one 13-byte MSDU in 15 bytes. A
``host_rx`` frame is 12 bytes plus the subframe's Length field. A subframe
with an empty body gives a 12-byte frame.

Input checks and drops
----------------------

The block checks each input frame and drops a faulty one whole. A dropped
frame is still taken beat by beat, leaves nothing on any output, and is
counted once. The checks are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Stream
     - Frame dropped when
     - Counter
   * - ``host_tx``
     - ``len`` outside 13 to 2,316
     - ``TX_DROPS``
   * - ``host_tx``
     - ``last`` on a beat other than ceil(``len``/16) - 1
     - ``TX_DROPS``
   * - ``sec_rx``
     - ``len`` outside 14 to 11,454
     - ``RX_MALFORMED``
   * - ``sec_rx``
     - ``last`` on a beat other than ceil(``len``/16) - 1
     - ``RX_MALFORMED``
   * - ``sec_rx``
     - A subframe Length field above 2,304, a subframe that runs past
       ``len``, or a subframe that starts with fewer than 14 bytes left
     - ``RX_MALFORMED``
   * - ``sec_rx``
     - A replay, whose station has its seen flag set and a last PN not
       below ``pn``
     - ``RX_REPLAYS``

A frame whose ``last`` comes early ends at that beat. A frame whose expected
beat count passes without ``last`` is taken and discarded up to its ``last``
beat. An MPDU that is both a replay and malformed counts as a replay only.
The subframe walk starts at offset 0, reads each Length field big-endian
at offsets h+12 and h+13, continues at the next multiple of 4 after the
subframe, and ends when that offset is at or past ``len``.

Each MPDU whose ``len`` is in range is judged against its station's
receive entry and, unless it is a replay, updates it. Its last PN becomes
the MPDU's ``pn`` and its seen flag is set, even when the MPDU is later
dropped as malformed. An MPDU whose ``len`` is out of range leaves the entry
alone. The MPDUs access the entry in the order of their first beats on
``sec_rx``, each within the bound of the specification (section Checks and
drop rules) after its first beat moves, also while ``host_rx`` or the
receive buffer holds ``sec_rx``.

Output content and order
------------------------

Every ``host_tx`` frame that is not dropped leaves on ``sec_tx`` exactly
once, as one subframe of an A-MSDU of its station. Frames of one station
leave in the order in which they arrived. An A-MSDU holds frames of one
station and one TID, consecutive in that station's order, and its length
stays within the maximum length that the station's entry held when the
A-MSDU was assigned its PN. The A-MSDUs of one station carry consecutive
PNs, starting from the entry's next PN, in their order on ``sec_tx``. A
firmware write of the PN field starts the sequence again from the written
value. Stations take turns by round robin, and the order between stations is
not fixed. A station whose next PN is all ones sends nothing until firmware
writes its entry.

Each ``sec_rx`` MPDU that is not dropped gives one ``host_rx`` frame for
each subframe, in the order of the subframes. MPDUs leave in the order in
which they arrived. Each frame's ``len`` is 12 plus the subframe's Length,
and the frame carries the MPDU's ``sta``, ``tid`` and ``pn``.

Register port
=============

The register port carries one access at a time. The master raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds all
four until it sees ``reg_ack``. The block answers with ``reg_ack`` high for
exactly one cycle and ignores ``reg_req`` in that cycle. A direct access is
acknowledged two cycles after it is presented. A ``STA_COMMAND`` is
acknowledged after its table access, once the sweep has ended. On the
transmit table the access waits for at most one pipeline access, and on the
receive table for the MPDU lookups queued ahead of it, at most four, and the
access in progress (specification, Checks and drop rules).
``reg_rdata`` holds the read data in the ack cycle, is 0 in the ack cycle
of a write, and is 0 in all cycles without ``reg_ack``. The master may
present the next access in the cycle after ``reg_ack``, with ``reg_req``
still high.

Addresses are byte addresses of 32-bit registers, and ``reg_addr[1:0]`` is
ignored. Accesses to unmapped addresses are acknowledged, with reads
returning 0 and writes ignored. Bits that the map does not name read 0
and ignore writes. A write to a read-only register is acknowledged and
changes nothing.

Register map
============

The registers are listed below. Access types are RO (read only), RW (read
and write), RW1C (read, and write 1 to clear) and WO (write only, reads 0).
Reset values are given for ``NUM_BANKS`` = 16, with the value for 12 banks
in parentheses where it differs.

.. list-table::
   :header-rows: 1
   :widths: 9 15 8 18 50

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x414D5344
     - ASCII "AMSD"
   * - 0x004
     - ``STATUS``
     - RO
     - 0x00000000
     - [0] sweep done, [1] a station is blocked
   * - 0x008
     - ``FLAGS``
     - RW1C
     - 0x00000000
     - [0] quota write refused, [1] length code write refused, [2] PN
       exhausted
   * - 0x00C
     - ``CONFIG``
     - RO
     - 0x00040010 (0x0003000C)
     - [7:0] ``NUM_BANKS``, [18:8] cell count
   * - 0x010
     - ``TX_QUOTA``
     - RW
     - 0x00000200 (0x00000180)
     - [10:0] transmit cell quota
   * - 0x014
     - ``RX_QUOTA``
     - RW
     - 0x00000200 (0x00000180)
     - [10:0] receive cell quota
   * - 0x018
     - ``TX_USED``
     - RO
     - 0x00000000
     - [10:0] transmit cells reserved or held
   * - 0x01C
     - ``RX_USED``
     - RO
     - 0x00000000
     - [10:0] receive cells reserved or held
   * - 0x020
     - ``TX_MSDUS``
     - RW
     - 0x00000000
     - MSDUs enqueued
   * - 0x024
     - ``TX_DROPS``
     - RW
     - 0x00000000
     - ``host_tx`` frames dropped
   * - 0x028
     - ``TX_AMSDUS``
     - RW
     - 0x00000000
     - A-MSDUs assigned a PN
   * - 0x02C
     - ``RX_MPDUS``
     - RW
     - 0x00000000
     - MPDUs stored for the splitter
   * - 0x030
     - ``RX_REPLAYS``
     - RW
     - 0x00000000
     - MPDUs dropped as replays
   * - 0x034
     - ``RX_MALFORMED``
     - RW
     - 0x00000000
     - MPDUs dropped for length, beat count or subframe errors
   * - 0x038
     - ``RX_MSDUS``
     - RW
     - 0x00000000
     - MSDUs sent on ``host_rx``
   * - 0x040
     - ``STA_INDEX``
     - RW
     - 0x00000000
     - [7:0] station, [8] table (0 transmit, 1 receive)
   * - 0x044
     - ``STA_DATA0``
     - RW
     - 0x00000000
     - Entry bits [31:0], which are PN[31:0]
   * - 0x048
     - ``STA_DATA1``
     - RW
     - 0x00000000
     - Entry bits [63:32], with PN[47:32] in [15:0]. The transmit table
       holds the length code in [17:16] and the exhausted flag in [18], and
       the receive table the seen flag in [16]. ``STA_DATA1`` keeps all 32
       written bits, and a read command loads 0 above the entry's fields.
   * - 0x04C
     - ``STA_COMMAND``
     - WO
     - \-
     - [0] 1 read, 0 write. [3:1] fields of a write: [1] PN, [2] length
       code (transmit) or seen flag (receive), [3] exhausted flag
       (transmit, ignored for the receive table)

The other addresses of the 4 KB space are unmapped.

Quotas
------

A quota write takes bits [10:0] of the write data and ignores the rest. It
is refused when it would leave the transmit quota below 37, the receive
quota below 179, or ``TX_QUOTA`` + ``RX_QUOTA`` above the cell count. A refused write leaves the register unchanged and sets ``FLAGS[0]``.
An accepted quota write applies to all reservations made after its
``reg_ack``. It may be lower than the cells in use, and reservations of that
direction then wait until enough cells are freed. ``TX_USED`` and
``RX_USED`` count cells reserved for a frame in progress, stored, or not yet
freed after sending.

Counters
--------

The seven counters are 32 bits wide and wrap. Each one counts one event
inside the block, as listed in the map, at most once a cycle. An event is
counted when it happens inside the block, which can be some cycles after the
related beat at a port. A receive drop is counted when the receive checker
passes the MPDU's ending beat to the receive writer, or, when ``len`` is out
of range, when the checker discards its first beat. Beats wait in the
checker while the receive writer's input is full, which it becomes while
the descriptor FIFO stays full. A bench therefore compares counters once
the traffic has drained. ``TX_AMSDUS`` counts walks that send, and a
station skipped for an exhausted PN is not counted there. A counter can be
written with any value.

Status and flags
----------------

``STATUS[0]`` is 1 from the end of the reset sweep. ``STATUS[1]`` is 1 while
any station is blocked for an exhausted PN. The ``FLAGS`` bits are set by
events and cleared by writing 1 to them. ``FLAGS[0]`` is set by a refused
quota write, ``FLAGS[1]`` by a refused station write, and ``FLAGS[2]`` when
a station is skipped because its next PN is all ones.

Indirect station access
=======================

The transmit and receive station tables are reached through ``STA_INDEX``,
``STA_DATA0``, ``STA_DATA1`` and ``STA_COMMAND``. To read an entry, firmware
writes ``STA_INDEX`` and then 1 to ``STA_COMMAND``. The block reads the
whole entry into ``STA_DATA0`` and ``STA_DATA1`` before it acknowledges the
command. To write, firmware writes ``STA_INDEX``, the new values into
``STA_DATA0`` and ``STA_DATA1``, and then ``STA_COMMAND`` with bit 0 at 0
and the fields to change in bits [3:1]. The block merges the named fields
into the entry and keeps the others. A write command leaves ``STA_DATA0``
and ``STA_DATA1`` unchanged. A write that names no field changes nothing.

A ``STA_COMMAND`` write is acknowledged only after its table access is done
and never before the reset sweep has ended. A write to the transmit table
that names the length code with the value 3 is refused whole, without a
table access. It is acknowledged and sets ``FLAGS[1]``.

A write that names the PN field or the exhausted flag of a transmit station
unblocks the station. Writing the PN field sets the next PN that the
station's next A-MSDU takes. A write to the receive table sets the last PN
and the seen flag against which the next MPDU of that station is judged, so
a rekey writes PN 0 and seen 0.

Every table access, from firmware or from the pipeline, is an atomic
read-modify-write that no other access of that table can split. After
``reg_ack`` of a write, every A-MSDU or MPDU whose table access follows
uses the written fields. An A-MSDU whose PN was assigned before the write
keeps that PN.

Reset and sweep at the ports
============================

``rst_n`` must be held low for at least four ``clk`` cycles. The internal
reset follows ``rst_n`` through a two-stage synchronizer. It starts and
ends two to three cycles after ``rst_n`` falls and rises (at once in
``test_mode``). Port behaviour through a reset is given below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Phase
     - Behaviour
   * - Internal reset asserted
     - ``host_tx_ready``, ``sec_rx_ready``, ``reg_ack`` and ``reg_rdata``
       are 0 at every edge at which the internal reset is asserted, so no
       transfer is accepted. ``host_rx_valid`` and ``sec_tx_valid`` can
       still be 1 at the first edge that samples the internal reset, and
       are 0, with their data and sideband, from the next edge on.
   * - Sweep, 256 cycles after the internal reset ends
     - The stream outputs stay as during reset. Direct registers are served
       from the first cycle and read their reset values. A ``STA_COMMAND``
       is held without ``reg_ack`` until the sweep has ended.
       ``STATUS[0]`` is 0.
   * - After the sweep
     - ``STATUS[0]`` is 1, the input streams raise ``ready`` 257 cycles
       after the internal reset ends, and a held ``STA_COMMAND`` is served

After reset each transmit station has next PN 0, length code 0 (3,839
bytes) and no flags, and each receive station has last PN 0 and seen 0.
All queues are empty, both quotas are 32 x ``NUM_BANKS``, and the counters
are 0.

Concurrent requests
===================

The outcome wherever two requests meet on one address or resource is given
below. Where the order is free, any order gives a result that the table
allows.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - Two buffer ports on one bank
     - One port is granted by round robin, except that each writer is
       granted over the reader of its own direction (the receive writer over
       the splitter, the transmit writer over the packer) until it has won
       over that request once. The other holds its request and is served in
       a later cycle, within the bound of the specification (section Bank
       access pipeline). Every granted access keeps its 5-cycle latency.
       Nothing is lost, and the ports see only a stall.
   * - A read and a write of one buffer cell
     - Cannot meet. A cell belongs to its writer until the frame is stored,
       and is freed only after its last read grant.
   * - Enqueue and dequeue on one station queue
     - Serialized by the queue-table arbiter, in a free order. A frame
       enqueued while the station is being walked leaves in a later A-MSDU.
       Every frame leaves once, and the station's order is kept.
   * - Free and allocate on one free list
     - Serialized by the link bank's arbiter, in a free order. A freed cell
       can be allocated from the next cycle. At 12 banks a free and an
       allocation from a kept row, or from the splitter frees that a quad
       holds, can meet in one cycle, and act as the allocation followed by
       the free. Each cell is given to one writer at a time, and the quotas
       keep a reserved cell available.
   * - Firmware and pipeline on one station entry
     - Both are atomic read-modify-writes. The later one sees the earlier
       one's result, so no PN is given twice and no write is lost. On the
       transmit table the order is free. On the receive table a
       ``STA_COMMAND`` access follows every MPDU whose first beat moves on
       ``sec_rx`` no later than one edge after the first edge at which the
       command's ``reg_req`` is high, and precedes every later MPDU. A rekey
       write is therefore never overwritten by the update of an MPDU taken
       before it.
   * - Firmware read of a station entry during traffic
     - Returns the entry as it stood at the read's table access.
   * - Register write and counter increment on one counter
     - The counter takes the written value plus one, and the event is kept.
   * - ``FLAGS`` write and a flag event on one bit
     - The bit stays set.
   * - Counter or used-count read during traffic
     - Returns the value of one cycle between ``reg_req`` and ``reg_ack``.
   * - Quota write and a reservation
     - The reservation is judged against one of the two values until
       ``reg_ack``, and against the written value after it.
   * - Reset during a stream transfer
     - Every frame in flight is discarded. An input frame cut by the reset
       must be sent again from its first beat after the sweep. An output
       frame cut by the reset ends without ``last``, and the sink discards
       it.
   * - Reset during a register access
     - The access is not acknowledged. The master holds ``reg_req``, and
       the access is served from the start after the reset, or after the
       sweep for ``STA_COMMAND``.
   * - Reset during the sweep
     - The sweep starts again when the new reset ends.
