# ============================================================================
# read_side.py : AU-4 read side and pointer generator
# ============================================================================
from dataclasses import dataclass

from .frame import (AIS_ROW, AU4_SLOTS, BODY_SLOTS, D_BITS, HEAD_SLOTS, I_BITS,
                    LANES, POINTER_COUNT, POINTER_ROW, VC4_BYTES, pointer_bytes,
                    pointer_row, slot)
from .memory import FETCH_MARGIN, WORD_BYTES, clamp_delay, MIN_DELAY
from .poh import PohRewriter

RUN, DRAIN, WAIT = "RUN", "DRAIN", "WAIT"
JUSTIFY_SPACING = 4
NDF_HOLD        = 4
JUSTIFY_MARGIN  = 3
NEVER           = float("inf")

# The sample falls at the start of the outgoing overhead gap, where the fill
# sits about 6 bytes below its mean over the frame.
SAMPLE_OFFSET   = 6


@dataclass
class Decision:
    frame: int
    time: int
    kind: str
    fill: int
    delay: int
    pointer: int


class ReadSide:
    """Transmit half of one AU-4: read count, phase, pointer generator and
    path overhead rewrite. frame() gives the AU-4's 2430 bytes of one
    outgoing frame."""

    def __init__(self, au4, log, region_bytes, port):
        self.au4 = au4
        self.log = log
        self.region_bytes = region_bytes
        self.port = port
        self.poh = PohRewriter(lambda time: port.h4_pending(au4, time))

        self.mode = WAIT
        self.read = 0
        self.phase = 0
        self.floor = 0
        self.entry_index = 0
        self.overflow_index = 0
        self.pointer = None
        self.ndf_due = False
        self.delay_pending = False
        self.since_ndf = NDF_HOLD
        self.since_justification = JUSTIFY_SPACING
        self.last_decision = -NEVER

        self.decisions = []
        self.low_fill = []
        self.high_fill = []
        self.faults = []            # model inconsistencies, always empty

    # ------------------------------------------------------------------------
    # Write side lookups
    # ------------------------------------------------------------------------

    def _entry_at_read(self, time):
        entries = self.log.entries
        while self.entry_index < len(entries):
            entry = entries[self.entry_index]
            passed = entry.count < self.read
            removed = entry.removed is not None and entry.removed <= time
            if not (passed or removed):
                break
            self.entry_index += 1
        else:
            return None
        if entry.count == self.read and entry.visible(time):
            return entry
        return None

    def _seek_entries(self, count, time):
        """Point at the first entry after count, skipping removed ones."""
        entries = self.log.entries
        index = 0
        while index < len(entries) and (
                entries[index].count <= count
                or (entries[index].removed is not None
                    and entries[index].removed <= time)):
            index += 1
        self.entry_index = index

    def _phase_of(self, count, time):
        """Phase of stream byte count: from the oldest kept entry at or after
        it, or else from the write phase."""
        for entry in self.log.entries:
            if entry.count < count or not entry.visible(time):
                continue
            if entry.count == count:
                return entry.new_phase
            return (entry.old_phase - (entry.count - count)) % VC4_BYTES
        written = self.log.count_at(time)
        return (self.log.write_phase_at(time) - (written - count)) % VC4_BYTES

    def _stream_base(self, time):
        """Start of the newest stream: the restart or outage point, or the
        latest interrupted entry written since."""
        written = self.log.count_at(time)
        base = self.floor
        for entry in self.log.entries:
            if (entry.interrupted and entry.visible(time)
                    and base <= entry.count <= written):
                base = entry.count
        return base

    # ------------------------------------------------------------------------
    # Restart and outage
    # ------------------------------------------------------------------------

    def restart(self, time, drain=True):
        """Transmit reset, queue overflow or a new region: R := W, AU-AIS."""
        self.read = self.log.count_at(time)
        self.floor = self.read
        self._seek_entries(self.read - 1, time)
        self.mode = DRAIN if (drain and self.mode == RUN) else WAIT
        if not drain:
            self.since_ndf = NDF_HOLD
        self.poh.restart()

    def _check_overflow(self, time):
        overflows = self.log.overflows
        if (self.overflow_index < len(overflows)
                and overflows[self.overflow_index][0] <= time):
            self.overflow_index += 1
            self.restart(time)

    def _outage(self):
        self.mode = DRAIN
        self.floor = self.read

    # ------------------------------------------------------------------------
    # One VC-4 slot
    # ------------------------------------------------------------------------

    def _realign(self, entry):
        if entry.old_phase != self.phase or entry.new_phase % 3:
            self.faults.append(("realignment phase", entry.count, entry.old_phase,
                                entry.new_phase, self.phase))
        self.phase = entry.new_phase
        self.ndf_due = True
        self.entry_index += 1

    def _slot(self, time):
        self._check_overflow(time)
        if self.mode == WAIT:
            return 0xFF
        if self.mode == DRAIN:
            return 0x00

        # A realignment due inside the pointer hold ends the stream there
        entry = self._entry_at_read(time)
        if entry is not None:
            if entry.interrupted or self.since_ndf < NDF_HOLD - 1:
                self._outage()
                return 0x00
            self._realign(entry)

        log = self.log
        read = self.read
        if not log.written_by(read, time):
            self._outage()
            return 0x00
        phase = self.phase
        self.phase = phase + 1 if phase < VC4_BYTES - 1 else 0

        # fill margins
        if not log.written_by(read + FETCH_MARGIN - 1, time):
            self.low_fill.append((time, read))
        if log.written_by(read + self.region_bytes + FETCH_MARGIN, time):
            self.high_fill.append((time, read))

        self.read = read + 1
        return self.poh.byte(log.data[read], phase, time)

    # ------------------------------------------------------------------------
    # Pointer decision
    # ------------------------------------------------------------------------

    def _delay(self, time):
        delay = self.port.delay_of(self.au4, time)
        if delay is None:
            delay = MIN_DELAY
        return clamp_delay(delay, self.region_bytes // WORD_BYTES)

    def _jump(self, time, delay, floor):
        """Move the read count to W - D, rounded to keep J1 on 3P. A target
        before floor, the start of the newest stream, gives AU-AIS."""
        target = self.log.count_at(time) - delay
        candidates = []
        if target >= floor:
            candidates = [target + offset for offset in (0, -1, 1, -2, 2)
                          if target + offset >= floor]
        for count in candidates:
            phase = self._phase_of(count, time)
            if phase % 3 == 0:
                break
        else:
            self.mode = WAIT
            self.floor = max(self.floor, floor)
            return "ais"

        if count < len(self.log.phases) and self.log.written_by(count, time):
            if self.log.phases[count] != phase:
                self.faults.append(("jump phase", count, self.log.phases[count],
                                    phase))
        self.read = count
        self.phase = phase
        self._seek_entries(count, time)
        self.mode = RUN
        return "ndf"

    def _exhausted(self, time, held):
        """No valid byte at the read count: it reached W, an interrupted
        entry, or a realignment inside the pointer hold."""
        if not self.log.written_by(self.read, time):
            return True
        entry = self._entry_at_read(time)
        return entry is not None and (entry.interrupted or held)

    def _justify(self, time, fill, delay):
        entry = self._entry_at_read(time)
        if entry is not None and not entry.interrupted:
            self._realign(entry)
        if self.ndf_due:
            return "ndf"
        if (self.since_justification < JUSTIFY_SPACING
                or self.since_ndf < NDF_HOLD):
            return "normal"
        if fill + SAMPLE_OFFSET >= delay + JUSTIFY_MARGIN:
            return "decrement"
        if fill + SAMPLE_OFFSET <= delay - JUSTIFY_MARGIN:
            return "increment"
        return "normal"

    def _decide(self, time, frame):
        """Pointer decision just ahead of the pointer row. Returns the kind of
        frame and the nine pointer row bytes."""
        self._check_overflow(time)
        self.since_ndf += 1
        self.since_justification += 1
        held = self.since_ndf < NDF_HOLD
        if self.port.delay_written(self.au4, self.last_decision, time):
            self.delay_pending = True
        self.last_decision = time
        if not self.region_bytes:
            self.mode = WAIT
            return self._send(frame, time, "ais", None, 0)

        delay = self._delay(time)
        written = self.log.count_at(time)
        if self.mode == RUN and self._exhausted(time, held):
            self._outage()
        if self.mode == DRAIN:
            self.mode = WAIT

        # No jump inside the pointer hold, a delay change waits for its end
        if self.mode == WAIT:
            base = self._stream_base(time)
            ready = written - base >= delay and not held
            kind = self._jump(time, delay, base) if ready else "ais"
        elif self.delay_pending and not held:
            kind = self._jump(time, delay, self._stream_base(time))
        else:
            kind = self._justify(time, written - self.read, delay)
        if not held:
            self.delay_pending = False
        return self._send(frame, time, kind, delay, written - self.read)

    def _send(self, frame, time, kind, delay, fill):
        if kind == "ais":
            self.pointer = None
            self.decisions.append(Decision(frame, time, kind, fill, delay, None))
            return kind, AIS_ROW

        offset = (-self.phase) % VC4_BYTES
        if offset % 3:
            self.faults.append(("J1 off a pointer position", frame, offset))
        value = offset // 3
        if kind == "normal" and value != self.pointer:
            self.faults.append(("pointer moved without NDF", frame,
                                self.pointer, value))

        sent = value
        if kind == "ndf":
            self.ndf_due = False
            self.since_ndf = 0
            self.poh.restart()
        elif kind == "increment":
            self.since_justification = 0
            sent = value ^ I_BITS
            value = (value + 1) % POINTER_COUNT
        elif kind == "decrement":
            self.since_justification = 0
            sent = value ^ D_BITS
            value = (value - 1) % POINTER_COUNT
        self.pointer = value
        self.decisions.append(Decision(frame, time, kind, fill, delay, value))
        return kind, pointer_row(*pointer_bytes(sent, ndf=(kind == "ndf")))

    # ------------------------------------------------------------------------
    # One frame
    # ------------------------------------------------------------------------

    def frame(self, start, period, number, limit=AU4_SLOTS):
        """The AU-4's bytes of one outgoing frame. limit is the number of its
        slots sent before a transmit reset."""
        out = bytearray(AU4_SLOTS)
        lane_offset = self.au4 // LANES
        step = LANES * period

        # end of the previous pointer frame
        for index in HEAD_SLOTS:
            if index >= limit:
                return out
            out[index] = self._slot(start + (LANES * index + lane_offset) * period)

        # pointer row
        first = slot(POINTER_ROW, 0)
        if first >= limit:
            return out
        kind, row = self._decide(start + (LANES * first + lane_offset) * period,
                                 number)
        out[first:first + 9] = row
        if kind == "decrement":
            for index in range(first + 6, first + 9):
                time = start + (LANES * index + lane_offset) * period
                out[index] = self._slot(time)

        # positions 0 to 1565, three stuff bytes first in an increment
        body = BODY_SLOTS[3:] if kind == "increment" else BODY_SLOTS
        time = start + (LANES * body[0] + lane_offset) * period
        previous = body[0]
        for index in body:
            if index >= limit:
                break
            time += (index - previous) * step
            previous = index
            out[index] = self._slot(time)
        return out
