# =============================================================================
# aare_model.py
# Transaction-level reference model of Aare-AMSDU
# =============================================================================

from collections import deque
from dataclasses import dataclass, field

# ---- Constants --------------------------------------------------------------

STATIONS      = 256
PN_MASK       = (1 << 48) - 1
MAX_LENGTH    = (3839, 7935, 11454)
TX_LENGTH_MIN = 13
TX_LENGTH_MAX = 2316
RX_LENGTH_MIN = 14
RX_LENGTH_MAX = 11454
BODY_MAX      = 2304
TX_QUOTA_MIN  = 37
RX_QUOTA_MIN  = 179
BEAT_BYTES    = 16

# ---- Register map -----------------------------------------------------------

ID           = 0x000
STATUS       = 0x004
FLAGS        = 0x008
CONFIG       = 0x00C
TX_QUOTA     = 0x010
RX_QUOTA     = 0x014
TX_USED      = 0x018
RX_USED      = 0x01C
TX_MSDUS     = 0x020
TX_DROPS     = 0x024
TX_AMSDUS    = 0x028
RX_MPDUS     = 0x02C
RX_REPLAYS   = 0x030
RX_MALFORMED = 0x034
RX_MSDUS     = 0x038
STA_INDEX    = 0x040
STA_DATA0    = 0x044
STA_DATA1    = 0x048
STA_COMMAND  = 0x04C

COUNTERS = (TX_MSDUS, TX_DROPS, TX_AMSDUS, RX_MPDUS, RX_REPLAYS, RX_MALFORMED, RX_MSDUS)

FIELD_PN   = 0x2
FIELD_AUX  = 0x4    # length code (transmit) or seen flag (receive)
FIELD_FLAG = 0x8    # exhausted flag (transmit)

FLAG_QUOTA_REFUSED = 0x1
FLAG_CODE_REFUSED  = 0x2
FLAG_PN_EXHAUSTED  = 0x4


def pad4(value):
    return (value + 3) & ~3


def beats_of(length):
    return (length + BEAT_BYTES - 1) // BEAT_BYTES


# ---- Records ----------------------------------------------------------------

@dataclass
class Frame:
    station : int
    tid     : int
    data    : bytes


@dataclass
class Amsdu:
    station : int
    tid     : int
    pn      : int
    data    : bytes
    frames  : int


@dataclass
class Msdu:
    station : int
    tid     : int
    pn      : int
    data    : bytes


@dataclass
class TxEntry:
    pn        : int = 0
    code      : int = 0
    exhausted : bool = False

    def word(self):
        return self.pn | (self.code << 48) | (int(self.exhausted) << 50)


@dataclass
class RxEntry:
    last : int = 0
    seen : bool = False

    def word(self):
        return self.last | (int(self.seen) << 48)


# ---- Block ------------------------------------------------------------------

class AareModel:

    def __init__(self, num_banks=16):
        self.num_banks = num_banks
        self.cells     = 64 * num_banks
        self.reset()

    def reset(self):
        self.tx_table    = [TxEntry() for _ in range(STATIONS)]
        self.rx_table    = [RxEntry() for _ in range(STATIONS)]
        self.blocked     = [False] * STATIONS
        self.queues      = [deque() for _ in range(STATIONS)]
        self.round_robin = 0
        self.tx_quota    = 32 * self.num_banks
        self.rx_quota    = 32 * self.num_banks
        self.flags       = 0
        self.counters    = {address: 0 for address in COUNTERS}
        self.sta_index   = 0
        self.sta_data    = 0

    # ---- Registers ----------------------------------------------------------

    def read_register(self, address):
        address &= 0xFFC
        if address == ID:
            return 0x414D5344
        if address == STATUS:
            return 1 | (int(any(self.blocked)) << 1)
        if address == FLAGS:
            return self.flags
        if address == CONFIG:
            return self.num_banks | (self.cells << 8)
        if address == TX_QUOTA:
            return self.tx_quota
        if address == RX_QUOTA:
            return self.rx_quota
        if address in (TX_USED, RX_USED):
            # every frame has left when a transaction-level block is read
            return 0
        if address in self.counters:
            return self.counters[address]
        if address == STA_INDEX:
            return self.sta_index
        if address == STA_DATA0:
            return self.sta_data & 0xFFFFFFFF
        if address == STA_DATA1:
            return self.sta_data >> 32
        return 0

    def write_register(self, address, value):
        address &= 0xFFC
        value   &= 0xFFFFFFFF
        if address == FLAGS:
            self.flags &= ~value
        elif address == TX_QUOTA:
            self._write_quota(value & 0x7FF, self.rx_quota, transmit=True)
        elif address == RX_QUOTA:
            self._write_quota(self.tx_quota, value & 0x7FF, transmit=False)
        elif address in self.counters:
            self.counters[address] = value
        elif address == STA_INDEX:
            self.sta_index = value & 0x1FF
        elif address == STA_DATA0:
            self.sta_data = (self.sta_data & ~0xFFFFFFFF) | value
        elif address == STA_DATA1:
            self.sta_data = (self.sta_data & 0xFFFFFFFF) | (value << 32)
        elif address == STA_COMMAND:
            self._station_command(value)

    def _write_quota(self, tx_quota, rx_quota, transmit):
        low = tx_quota < TX_QUOTA_MIN if transmit else rx_quota < RX_QUOTA_MIN
        if low or tx_quota + rx_quota > self.cells:
            self.flags |= FLAG_QUOTA_REFUSED
            return
        self.tx_quota = tx_quota
        self.rx_quota = rx_quota

    def _station_command(self, command):
        station = self.sta_index & 0xFF
        receive = bool(self.sta_index & 0x100)
        entry   = self.rx_table[station] if receive else self.tx_table[station]
        if command & 1:
            self.sta_data = entry.word()
            return
        fields = command & 0xE
        pn     = self.sta_data & PN_MASK
        high   = self.sta_data >> 48
        if receive:
            if fields & FIELD_PN:
                entry.last = pn
            if fields & FIELD_AUX:
                entry.seen = bool(high & 1)
            return
        code = high & 3
        if fields & FIELD_AUX and code == 3:
            self.flags |= FLAG_CODE_REFUSED
            return
        if fields & FIELD_PN:
            entry.pn = pn
        if fields & FIELD_AUX:
            entry.code = code
        if fields & FIELD_FLAG:
            entry.exhausted = bool(high & 4)
        if fields & (FIELD_PN | FIELD_FLAG):
            self.blocked[station] = False

    # ---- Transmit path ------------------------------------------------------

    def host_tx(self, station, tid, length, data, beats=None):
        """One host_tx frame; returns True when it is enqueued."""
        if beats is None:
            beats = beats_of(length)
        if not TX_LENGTH_MIN <= length <= TX_LENGTH_MAX or beats != beats_of(length):
            self.counters[TX_DROPS] += 1
            return False
        self.queues[station].append(Frame(station, tid, bytes(data[:length])))
        self.counters[TX_MSDUS] += 1
        return True

    def _eligible(self, station):
        return bool(self.queues[station]) and not self.blocked[station]

    def next_station(self):
        for step in range(STATIONS):
            station = (self.round_robin + step) % STATIONS
            if self._eligible(station):
                return station
        return None

    def walk(self, station):
        """One walk of a station on its present queue; None when exhausted."""
        self.round_robin = (station + 1) % STATIONS
        entry = self.tx_table[station]
        if entry.pn == PN_MASK:
            entry.exhausted = True
            self.blocked[station] = True
            self.flags |= FLAG_PN_EXHAUSTED
            return None
        pn       = entry.pn
        entry.pn = pn + 1
        limit    = MAX_LENGTH[entry.code]
        queue    = self.queues[station]
        taken    = [queue.popleft()]
        length   = len(taken[0].data) + 2
        while queue and queue[0].tid == taken[0].tid:
            grown = pad4(length) + len(queue[0].data) + 2
            if grown > limit:
                break
            taken.append(queue.popleft())
            length = grown
        self.counters[TX_AMSDUS] += 1
        return Amsdu(station, taken[0].tid, pn, pack_amsdu(taken), len(taken))

    def run_transmit(self):
        """Walks stations in round robin until none is eligible."""
        sent = []
        while (station := self.next_station()) is not None:
            amsdu = self.walk(station)
            if amsdu is not None:
                sent.append(amsdu)
        return sent

    # ---- Receive path -------------------------------------------------------

    def sec_rx(self, station, tid, length, pn, data, beats=None):
        """One sec_rx MPDU; returns its MSDUs, empty when it is dropped."""
        if beats is None:
            beats = beats_of(length)
        if not RX_LENGTH_MIN <= length <= RX_LENGTH_MAX:
            self.counters[RX_MALFORMED] += 1
            return []

        # replay check and update at the first beat
        entry  = self.rx_table[station]
        replay = entry.seen and pn <= entry.last
        if not replay:
            entry.last = pn
            entry.seen = True

        msdus = split_amsdu(bytes(data[:length]), station, tid, pn)
        if replay:
            self.counters[RX_REPLAYS] += 1
            return []
        if msdus is None or beats != beats_of(length):
            self.counters[RX_MALFORMED] += 1
            return []
        self.counters[RX_MPDUS] += 1
        self.counters[RX_MSDUS] += len(msdus)
        return msdus


# ---- Subframe format --------------------------------------------------------

def pack_amsdu(frames):
    payload = bytearray()
    for index, frame in enumerate(frames):
        data = frame.data
        payload += data[:12]
        payload += (len(data) - 12).to_bytes(2, "big")
        payload += data[12:]
        if index < len(frames) - 1:
            payload += bytes(pad4(len(payload)) - len(payload))
    return bytes(payload)


def split_amsdu(payload, station, tid, pn):
    """MSDUs of a well-formed A-MSDU, or None when it is malformed."""
    msdus  = []
    length = len(payload)
    start  = 0
    while True:
        if length - start < 14:
            return None
        body = (payload[start + 12] << 8) | payload[start + 13]
        if body > BODY_MAX or start + 14 + body > length:
            return None
        msdu = payload[start:start + 12] + payload[start + 14:start + 14 + body]
        msdus.append(Msdu(station, tid, pn, msdu))
        start = pad4(start + 14 + body)
        if start >= length:
            return msdus
