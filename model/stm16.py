# ============================================================================
# stm16.py : STM-16 source and receiver for model testbenches
# ============================================================================
import random
from array import array

import numpy as np

from vcat_model.frame import (AIS_ROW, AU4_COUNT, AU4_SLOTS, BODY_SLOTS,
                              COLUMNS, D_BITS, FRAME_BYTES, FRAME_WORDS,
                              HEAD_SLOTS, I_BITS, LANES, NDF_ENABLED,
                              NDF_NORMAL, OVERHEAD_COLUMNS, POINTER_COUNT,
                              POINTER_MAX, POINTER_ROW, POSITIONS_IN_FRAME,
                              ROWS, VC4_BYTES, Y_BYTE, pointer_bytes,
                              pointer_row, pointer_value, slot)
from vcat_model.poh import PACKET_ORDER, bip8, crc8

NOMINAL_PERIOD = 1_000_000          # time units in one line word at 77.76 MHz
PHASES = np.arange(3 * VC4_BYTES, dtype=np.int32) % VC4_BYTES

C2_LABEL = 0x13
HEAD = np.array(HEAD_SLOTS)
BODY = np.array(BODY_SLOTS)


def line_period(ppm):
    """Word period of a line clock that is ppm away from nominal."""
    return round(NOMINAL_PERIOD / (1 + ppm * 1e-6))


def slot_times(start, period, au4, slots):
    return start + (LANES * np.asarray(slots, dtype=np.int64) + au4 // LANES) * period


# ----------------------------------------------------------------------------
# VC-4 content of one member
# ----------------------------------------------------------------------------


class Vc4Source:
    """Continuous VC-4 stream: J1, B3 over the previous VC-4 as sent, C2, H4
    multiframe with control packets, pseudo-random payload."""

    def __init__(self, au4, seed, mfi1=0, mfi2=0, sq=None, gid=1):
        self.rng = random.Random(seed)
        self.j1 = 0x40 | au4
        self.mfi1 = mfi1
        self.mfi2 = mfi2
        self.sq = au4 if sq is None else sq
        self.gid = gid
        self.rs_ack = 0
        self.packet = []
        self.fields = {"ctrl": 2, "mst": 0}
        self.parity = 0
        self.current = bytearray()
        self.phase = VC4_BYTES

    def _h4(self):
        mfi1 = self.mfi1
        if mfi1 == 8:
            self.rs_ack ^= 1
            self.fields = {"ctrl": self.rng.choice((2, 3)),
                           "mst": self.rng.randrange(256)}
            self.packet = []
        if mfi1 == 0:
            nibble = self.mfi2 >> 4
        elif mfi1 == 1:
            nibble = self.mfi2 & 0xF
        elif mfi1 == 2:
            nibble = self.fields["ctrl"]
        elif mfi1 == 3:
            nibble = self.gid
        elif mfi1 in (6, 7):
            crc = crc8(self.packet) if len(self.packet) == len(PACKET_ORDER) else 0
            nibble = crc >> 4 if mfi1 == 6 else crc & 0xF
        elif mfi1 in (8, 9):
            mst = self.fields["mst"]
            nibble = mst >> 4 if mfi1 == 8 else mst & 0xF
        elif mfi1 == 10:
            nibble = self.rs_ack
        elif mfi1 in (14, 15):
            nibble = self.sq >> 4 if mfi1 == 14 else self.sq & 0xF
        else:
            nibble = 0
        if mfi1 in PACKET_ORDER:
            self.packet.append(nibble)
        value = (nibble << 4) | mfi1

        self.mfi1 = (mfi1 + 1) & 0xF
        if self.mfi1 == 0:
            self.mfi2 = (self.mfi2 + 1) & 0xFF
        return value

    def _next_vc4(self):
        vc4 = bytearray(self.rng.randbytes(VC4_BYTES))
        vc4[0] = self.j1
        vc4[261] = self.parity
        vc4[522] = C2_LABEL
        for phase in (783, 1044, 1566, 1827, 2088):
            vc4[phase] = 0
        vc4[1305] = self._h4()
        self.current = vc4
        self.phase = 0
        self.parity = 0

    def restart_at(self, phase):
        """Abandon the VC-4 in progress and go on at phase of a new one."""
        self._next_vc4()
        self.phase = phase

    def take(self, count):
        """Next count bytes and their phases."""
        values = bytearray()
        phases = []
        while count:
            if self.phase == VC4_BYTES:
                self._next_vc4()
            chunk = min(count, VC4_BYTES - self.phase)
            piece = self.current[self.phase:self.phase + chunk]
            self.parity ^= bip8(piece)
            values += piece
            phases.append(PHASES[self.phase:self.phase + chunk])
            self.phase += chunk
            count -= chunk
        return values, np.concatenate(phases) if phases else np.zeros(0, np.int32)


# ----------------------------------------------------------------------------
# One AU-4 of the source
# ----------------------------------------------------------------------------


class AU4Source:
    """Maps one member into its AU-4. actions maps a frame number to one of
    increment, decrement, ais, invalid, ("ndf", P) or ("new", P).

    The log holds every byte that the source placed in a VC-4 position, and
    the payload area of AIS frames, in order, with its time and phase. A
    phase of -1 marks bytes that a receiver cannot place yet (AIS fill, and
    the frames of a new pointer before it has been seen three times)."""

    def __init__(self, au4, pointer, seed, actions=None, mfi1=0, mfi2=0, sq=None):
        self.au4 = au4
        self.pointer = pointer
        self.actions = dict(actions or {})
        self.vc4 = Vc4Source(au4, seed, mfi1, mfi2, sq)
        self.rng = random.Random(seed ^ 0x5A5A)
        self.overhead = bytearray(self.rng.randbytes(AU4_SLOTS))
        self.in_ais = False
        self.unconfirmed = 0
        self.values = bytearray()
        self.times = array("q")
        self.phases = array("h")

        self.vc4.restart_at((POSITIONS_IN_FRAME - 3 * pointer) % VC4_BYTES)
        values, phases = self.vc4.take(VC4_BYTES - POSITIONS_IN_FRAME)
        self.tail = (values, phases)

    def _log(self, values, phases, times):
        self.values += values
        self.times.extend(times.tolist())
        self.phases.extend(np.asarray(phases, dtype=np.int16).tolist())

    def frame(self, number, start, period):
        flat = np.frombuffer(self.overhead, dtype=np.uint8).copy()
        au4 = self.au4

        # end of the previous pointer frame
        values, phases = self.tail
        flat[HEAD] = np.frombuffer(bytes(values), dtype=np.uint8)
        self._log(values, phases, slot_times(start, period, au4, HEAD))

        # pointer row
        action = self.actions.get(number, "normal")
        kind, value = (action, None) if isinstance(action, str) else action
        h3 = b"\x00\x00\x00"
        skip = 0
        unknown = False
        if kind == "ais":
            self.in_ais = True
            row = AIS_ROW
            body = bytes([0xFF]) * VC4_BYTES
            phases = np.full(VC4_BYTES, -1)
        else:
            if self.in_ais or kind in ("ndf", "new"):
                if value is not None:
                    self.pointer = value
                self.vc4.restart_at((VC4_BYTES - 3 * self.pointer) % VC4_BYTES)
            unknown = kind == "new" or self.unconfirmed > 0
            self.unconfirmed = 1 if kind == "new" else max(0, self.unconfirmed - 1)
            self.in_ais = False
            sent = self.pointer
            if kind == "increment":
                sent ^= I_BITS
                skip = 3
                self.pointer = (self.pointer + 1) % POINTER_COUNT
            elif kind == "decrement":
                sent ^= D_BITS
                h3, h3_phases = self.vc4.take(3)
                self.pointer = (self.pointer - 1) % POINTER_COUNT
            h1, h2 = pointer_bytes(sent, kind == "ndf")
            if kind == "invalid":
                h1, h2 = 0x0A, self.rng.randrange(256)
            row = pointer_row(h1, h2, h3)
            body, phases = self.vc4.take(VC4_BYTES - skip)
        first = slot(POINTER_ROW, 0)
        flat[first:first + OVERHEAD_COLUMNS] = np.frombuffer(row, dtype=np.uint8)
        if kind == "decrement":
            times = slot_times(start, period, au4, range(first + 6, first + 9))
            self._log(h3, h3_phases, times)

        # positions 0 to 1565 now, the rest in the next frame
        if unknown:
            phases = np.full(len(body), -1)
        split = POSITIONS_IN_FRAME - skip
        slots = BODY[skip:]
        flat[slots] = np.frombuffer(bytes(body[:split]), dtype=np.uint8)
        if skip:
            flat[BODY[:skip]] = np.frombuffer(self.rng.randbytes(skip), dtype=np.uint8)
        self._log(body[:split], phases[:split], slot_times(start, period, au4, slots))
        self.tail = (body[split:], phases[split:])
        return flat.tobytes()


class Stm16Source:
    """Sixteen AU-4 sources framed into STM-16 frames on a steady line clock."""

    def __init__(self, sources, start=0, period=NOMINAL_PERIOD):
        self.sources = sources
        self.start = start
        self.period = period
        self.number = 0

    def frame_start(self, number):
        return self.start + number * FRAME_WORDS * self.period

    def next_frame(self):
        start = self.frame_start(self.number)
        data = bytearray(FRAME_BYTES)
        for source in self.sources:
            data[source.au4::AU4_COUNT] = source.frame(self.number, start, self.period)
        self.number += 1
        return data, start


def standard_sources(seed=1, pointers=None, actions=None):
    """Sixteen members with spread pointers and multiframe phases. pointers
    and actions map an AU-4 to its first pointer and its actions."""
    rng = random.Random(seed)
    drawn = [rng.randrange(POINTER_MAX + 1) for _ in range(AU4_COUNT)]
    pointers = [(pointers or {}).get(au4, drawn[au4]) for au4 in range(AU4_COUNT)]
    actions = actions or {}
    return [AU4Source(au4, pointers[au4], seed * 100 + au4, actions.get(au4),
                      mfi1=rng.randrange(16), mfi2=rng.randrange(256))
            for au4 in range(AU4_COUNT)]


# ----------------------------------------------------------------------------
# Receiver of the outgoing frames
# ----------------------------------------------------------------------------


class AU4Received:
    """What the receiver took out of one outgoing AU-4."""

    def __init__(self):
        self.values = bytearray()
        self.times = []
        self.phases = []
        self.frames = []
        self.pointers = []          # (pointer frame, time, kind, value)

    def arrays(self):
        return (np.frombuffer(bytes(self.values), dtype=np.uint8),
                np.concatenate(self.times) if self.times else np.zeros(0, np.int64),
                np.concatenate(self.phases) if self.phases else np.zeros(0, np.int32),
                np.concatenate(self.frames) if self.frames else np.zeros(0, np.int32))


class Stm16Receiver:
    """Strict receiver of the transmit bus: the pointer row must be one of
    the forms that a transmitter sends, the other overhead bytes zero, and a
    pointer after AU-AIS or a restart must carry the new data flag."""

    def __init__(self):
        self.au4s = [AU4Received() for _ in range(AU4_COUNT)]
        self.state = [None] * AU4_COUNT       # active pointer, "ais" or None
        self.pointer_frame = [-1] * AU4_COUNT
        self.errors = []
        self.frames = 0

    def _error(self, au4, frame, text):
        self.errors.append(f"frame {frame} AU-4 {au4}: {text}")

    def _take(self, au4, flat, slots, start, period, phase, frame):
        received = self.au4s[au4]
        received.values += flat[np.asarray(slots)].tobytes()
        received.times.append(slot_times(start, period, au4, slots))
        received.phases.append(PHASES[phase:phase + len(slots)].copy())
        received.frames.append(np.full(len(slots), self.pointer_frame[au4], np.int32))

    def receive(self, frame):
        """Take one transmit frame (an object with data, start, period and
        words). A frame cut by a transmit reset ends every pointer."""
        number = self.frames
        self.frames += 1
        for au4 in range(AU4_COUNT):
            self._receive_au4(au4, frame.data[au4::AU4_COUNT], frame.start,
                              frame.period, number, frame.words < FRAME_WORDS)

    def _receive_au4(self, au4, flat, start, period, number, cut):
        flat = np.frombuffer(bytes(flat), dtype=np.uint8)
        state = self.state[au4]
        received = self.au4s[au4]
        if cut:
            self.state[au4] = None
            self.pointer_frame[au4] += 1
            time = int(slot_times(start, period, au4, [0])[0])
            received.pointers.append((self.pointer_frame[au4], time, "cut", None))
            return

        # overhead bytes other than the pointer row
        for row in range(ROWS):
            if row == POINTER_ROW:
                continue
            overhead = flat[row * COLUMNS:row * COLUMNS + OVERHEAD_COLUMNS]
            if any(overhead):
                self._error(au4, number, f"row {row} overhead not zero")

        # end of the previous pointer frame
        if state == "ais":
            if not np.all(flat[HEAD] == 0xFF):
                self._error(au4, number, "AU-AIS payload not all ones")
        elif state is not None:
            phase = (POSITIONS_IN_FRAME - 3 * state) % VC4_BYTES
            self._take(au4, flat, HEAD_SLOTS, start, period, phase, number)

        # pointer row
        first = slot(POINTER_ROW, 0)
        row = bytes(flat[first:first + OVERHEAD_COLUMNS])
        time = int(slot_times(start, period, au4, [first])[0])
        self.pointer_frame[au4] += 1
        pointer_frame = self.pointer_frame[au4]
        if row == AIS_ROW:
            if not np.all(flat[BODY] == 0xFF):
                self._error(au4, number, "AU-AIS payload not all ones")
            self.state[au4] = "ais"
            received.pointers.append((pointer_frame, time, "ais", None))
            return

        h1, y1, y2, h2, one1, one2 = row[:6]
        h3 = row[6:]
        if (y1, y2, one1, one2) != (Y_BYTE, Y_BYTE, 0xFF, 0xFF):
            self._error(au4, number, "Y or 1* bytes wrong")
        if (h1 >> 2) & 0x3 != 0b10:
            self._error(au4, number, "SS bits not 10")
        nnnn = h1 >> 4
        value = pointer_value(h1, h2)
        active = state if isinstance(state, int) else None
        if nnnn == NDF_ENABLED and value <= POINTER_MAX:
            kind, new = "ndf", value
        elif nnnn != NDF_NORMAL:
            self._error(au4, number, f"new data flag bits {nnnn:04b}")
            self.state[au4] = None
            return
        elif active is None:
            self._error(au4, number, "pointer without new data flag after AU-AIS")
            self.state[au4] = None
            return
        elif value == active:
            kind, new = "normal", active
        elif value == active ^ I_BITS:
            kind, new = "increment", (active + 1) % POINTER_COUNT
        elif value == active ^ D_BITS:
            kind, new = "decrement", (active - 1) % POINTER_COUNT
        else:
            self._error(au4, number, f"pointer {value} after {active}")
            self.state[au4] = None
            return
        received.pointers.append((pointer_frame, time, kind, new))
        self.state[au4] = new

        # VC-4 bytes of this pointer frame
        phase0 = (VC4_BYTES - 3 * new) % VC4_BYTES
        body = BODY_SLOTS
        if kind == "decrement":
            self._take(au4, flat, list(range(first + 6, first + 9)), start, period,
                       (phase0 - 3) % VC4_BYTES, number)
        elif any(h3):
            self._error(au4, number, "H3 not zero")
        if kind == "increment":
            if np.any(flat[BODY[:3]]):
                self._error(au4, number, "increment stuff bytes not zero")
            body = BODY_SLOTS[3:]
            phase0 = (phase0 + 3) % VC4_BYTES
        self._take(au4, flat, body, start, period, phase0, number)
