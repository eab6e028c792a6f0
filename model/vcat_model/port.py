# ============================================================================
# port.py : one vcat_port, from receive words to transmit frames
# ============================================================================
from bisect import bisect_left, insort
from collections import Counter
from dataclasses import dataclass

import numpy as np

from .frame import (AU4_COUNT, AU4_SLOTS, FRAME_BYTES, FRAME_WORDS, LANES,
                    odd_parity, words_to_frame)
from .events import EventScheduler
from .memory import Region, check_regions
from .poh import H4Settings
from .read_side import ReadSide
from .write_side import WriteSide

# ----------------------------------------------------------------------------
# Port register addresses
# ----------------------------------------------------------------------------
PORT_STATUS   = 0x000
AU4_REGION    = 0x010
AU4_MAP       = 0x020
AU4_STATE     = 0x030
AU4_FILL      = 0x040
CTX_DELAY     = 0x100
CTX_H4_CTRL   = 0x101
CTX_H4_VALUE  = 0x102
CTX_MFI       = 0x103
CTX_STRIDE    = 8

MAP_VALID     = 0x100
DELAY_MASK    = 0x3FFF


@dataclass
class TxFrame:
    data: bytearray
    start: int
    period: int
    number: int
    words: int = FRAME_WORDS


def slots_before(au4, words):
    """Slots of an AU-4 carried by the first words words of a frame."""
    return max(0, min(AU4_SLOTS, (words - au4 // LANES + LANES - 1) // LANES))


# ----------------------------------------------------------------------------
# Receive frame alignment
# ----------------------------------------------------------------------------


class FrameAligner:
    """Frame position of the receive engine, with parity and frame errors.
    words() yields ("frame", bytes, start, count) for each frame or part of a
    frame that is written, and ("error", None, time, 0) at a frame error."""

    def __init__(self):
        self.aligned = False
        self.parity_errors = 0
        self.frame_errors = 0

    def words(self, words, sofs, parities, start, period):
        buffer = []
        frame_start = start
        for index, (word, sof, parity) in enumerate(zip(words, sofs, parities)):
            time = start + index * period
            if odd_parity(word, sof, parity) != 0:
                self.parity_errors += 1

            # frame start out of place, or missing at word 0
            if self.aligned and bool(sof) != (len(buffer) == 0):
                self.frame_errors += 1
                if buffer:
                    yield "frame", self._padded(buffer), frame_start, len(buffer)
                yield "error", None, time, 0
                buffer = []
                self.aligned = False

            if sof and not self.aligned:
                self.aligned = True
            if not self.aligned:
                continue

            if not buffer:
                frame_start = time
            buffer.append(int(word))
            if len(buffer) == FRAME_WORDS:
                yield "frame", words_to_frame(buffer), frame_start, FRAME_WORDS
                buffer = []
        if buffer:
            yield "frame", self._padded(buffer), frame_start, len(buffer)

    @staticmethod
    def _padded(buffer):
        return words_to_frame(buffer + [0] * (FRAME_WORDS - len(buffer)))


# ----------------------------------------------------------------------------
# Port
# ----------------------------------------------------------------------------


class PortModel:
    """Regions must be written before the first frame. The whole input is
    then given with receive_frame() and receive_reset() in time order, and
    transmit() makes the output. The write side never depends on the read
    side, so the read side can run after it and ask for the write count, the
    entries and the data as they were at any instant."""

    def __init__(self, num_contexts=16, scheduler=None):
        self.num_contexts = num_contexts
        self.registers = {}
        self.write_count = 0
        self.scheduler = scheduler or EventScheduler(enabled=False)
        self.writers = None
        self.readers = None
        self.frame_count = 0
        self.receiving = False
        self.aligner = FrameAligner()
        self.status = Counter()
        self.fired = []

    # ------------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------------

    def write(self, time, address, value, event=False):
        """Register write at an instant. An event and a software write in the
        same cycle are both applied, the event first."""
        self.write_count += 1
        order = (time, 0 if event else 1, self.write_count)
        insort(self.registers.setdefault(address, []), (order, value & 0xFFFFFFFF))

    def value_at(self, address, time):
        """Register value seen by logic at an instant: the last write made
        strictly before it."""
        writes = self.registers.get(address, ())
        index = bisect_left(writes, ((time,),))
        return writes[index - 1][1] if index else 0

    def written_between(self, address, first, last):
        writes = self.registers.get(address, ())
        index = bisect_left(writes, ((first,),))
        return index < len(writes) and writes[index][0][0] < last

    def region(self, au4):
        return Region.from_register(self.value_at(AU4_REGION + au4, float("inf")))

    def context_of(self, au4, time):
        value = self.value_at(AU4_MAP + au4, time)
        if not value & MAP_VALID or (value & 0xF) >= self.num_contexts:
            return None
        return value & 0xF

    def delay_of(self, au4, time):
        context = self.context_of(au4, time)
        if context is None:
            return None
        return self.value_at(CTX_DELAY + CTX_STRIDE * context, time) & DELAY_MASK

    def delay_written(self, au4, first, last):
        """A delay write, or a map change, since the previous decision."""
        if self.written_between(AU4_MAP + au4, first, last):
            return True
        context = self.context_of(au4, last)
        if context is None:
            return False
        return self.written_between(CTX_DELAY + CTX_STRIDE * context, first, last)

    def h4_pending(self, au4, time):
        context = self.context_of(au4, time)
        if context is None:
            return None
        base = CTX_STRIDE * context
        return H4Settings.from_registers(self.value_at(CTX_H4_CTRL + base, time),
                                         self.value_at(CTX_H4_VALUE + base, time),
                                         self.value_at(CTX_MFI + base, time))

    def _build(self):
        if self.writers is not None:
            return
        regions = [self.region(au4) for au4 in range(AU4_COUNT)]
        check_regions(regions)
        self.writers = [WriteSide(au4, regions[au4].byte_size)
                        for au4 in range(AU4_COUNT)]
        self.readers = [ReadSide(au4, self.writers[au4].log,
                                 regions[au4].byte_size, self)
                        for au4 in range(AU4_COUNT)]

    # ------------------------------------------------------------------------
    # Receive direction
    # ------------------------------------------------------------------------

    def receive_frame(self, frame, start, period, words=FRAME_WORDS):
        """One aligned frame, or the first words of one before a clock stop."""
        self._build()
        self.receiving = True
        for au4, writer in enumerate(self.writers):
            writer.receive(frame[au4::AU4_COUNT], start, period,
                           slots_before(au4, words))
            for event in writer.events:
                self.status["incoming " + event] += 1
            writer.events.clear()

    def receive_reset(self, time):
        """Receive direction held in reset: every write stream ends."""
        self._build()
        self.receiving = False
        for writer in self.writers:
            writer.reset(time)

    def receive_words(self, words, sofs, parities, start, period):
        """Word-level entry point: frame alignment, then receive_frame."""
        for kind, frame, time, count in self.aligner.words(words, sofs, parities,
                                                           start, period):
            if kind == "error":
                self.receive_reset(time)
            else:
                self.receive_frame(frame, time, period, count)

    # ------------------------------------------------------------------------
    # Transmit direction
    # ------------------------------------------------------------------------

    def transmit(self, starts, period, resets=()):
        """Outgoing frames starting at the given times. A transmit reset cuts
        the frame in progress and restarts every AU-4."""
        self._build()
        resets = sorted(resets)
        frames = []
        for start in starts:
            while resets and resets[0] < start:
                self._transmit_reset(resets.pop(0))
            end = start + FRAME_WORDS * period
            words = FRAME_WORDS
            if resets and resets[0] < end:
                words = -(-(resets[0] - start) // period)

            for event in self.scheduler.fire((self.frame_count // 16) & 0xFFFF):
                self.write(start, event.address, event.data, event=True)
                self.fired.append((start, event))

            data = bytearray(FRAME_BYTES)
            for au4, reader in enumerate(self.readers):
                data[au4::AU4_COUNT] = reader.frame(start, period, self.frame_count,
                                                    slots_before(au4, words))
            if words < FRAME_WORDS:
                data[4 * words:] = bytes(FRAME_BYTES - 4 * words)
            frames.append(TxFrame(data, start, period, self.frame_count, words))
            self.frame_count += 1
        for time in resets:
            self._transmit_reset(time)
        return frames

    def _transmit_reset(self, time):
        self.status["transmit restarted"] += 1
        for reader in self.readers:
            reader.restart(time, drain=False)

    @property
    def multiframe_count(self):
        return (self.frame_count // 16) & 0xFFFF

    def read(self, address, time=float("inf")):
        """Register read at an instant, status registers after the run."""
        if address == PORT_STATUS:
            return int(self.receiving) | int(self.frame_count > 0) << 1
        if AU4_STATE <= address < AU4_STATE + AU4_COUNT:
            return self.au4_state(address - AU4_STATE)
        if AU4_FILL <= address < AU4_FILL + AU4_COUNT:
            return self.au4_fill(address - AU4_FILL)
        return self.value_at(address, time)

    # ------------------------------------------------------------------------
    # Register views
    # ------------------------------------------------------------------------

    def au4_state(self, au4):
        interpreter = self.writers[au4].interpreter
        reader = self.readers[au4]
        incoming = {"NORM": 0, "AIS": 1, "LOP": 2}[interpreter.state]
        pointer = interpreter.active or 0
        outgoing = reader.pointer or 0
        return (incoming | (pointer << 4) | (int(reader.pointer is None) << 16)
                | (outgoing << 20))

    def au4_fill(self, au4):
        decisions = self.readers[au4].decisions
        # A negative fill (R ahead of W) reads 0
        return max(decisions[-1].fill, 0) & 0xFFFF if decisions else 0


def tx_words(frame):
    """Transmit bus words and parities of a frame."""
    words = np.frombuffer(bytes(frame.data), dtype="<u4")
    parities = [odd_parity(word) for word in words]
    return words, parities
