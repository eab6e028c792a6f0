# ============================================================================
# write_side.py : AU-4 write side and realignment queue
# ============================================================================
from array import array
from bisect import bisect_right
from dataclasses import dataclass

from .frame import (AU4_SLOTS, H1_COLUMN, H2_COLUMN, H3_COLUMNS, LANES,
                    OVERHEAD_COLUMNS, POINTER_ROW, ROWS, VC4_BYTES, slot)
from .memory import WORD_BYTES
from .pointer import PointerInterpreter

QUEUE_DEPTH = 2
PHASE_TABLE = array("H", list(range(VC4_BYTES)) * 3)


@dataclass
class RealignmentEntry:
    count: int
    new_phase: int
    old_phase: int
    interrupted: bool
    created: int
    removed: int = None

    def visible(self, time):
        return self.created <= time and (self.removed is None or self.removed > time)


# ----------------------------------------------------------------------------
# Write log
# ----------------------------------------------------------------------------


class WriteLog:
    """Everything one AU-4's write side did, with times, so that the read side
    can ask for the write count, the entries and the data at any instant.

    Byte c of the stream sits at data[c]. The model keeps the whole stream
    rather than the region, and the read side reports a fill above 8S + 9
    instead of reading overwritten data.
    """

    def __init__(self):
        self.data = bytearray()
        self.times = array("q")
        self.phases = array("H")
        self.entries = []
        self.overflows = []
        self.marks = []

    def count_at(self, time):
        """Write count W at an instant, counting bytes written up to it."""
        return bisect_right(self.times, time)

    def written_by(self, count, time):
        return count < len(self.times) and self.times[count] <= time

    def write_phase_at(self, time):
        """Phase of the next byte the write side would write."""
        count = self.count_at(time)
        for mark_time, mark_count, phase in reversed(self.marks):
            if mark_time <= time and mark_count == count:
                return phase
            if mark_count < count:
                break
        if count == 0:
            return 0
        return (self.phases[count - 1] + 1) % VC4_BYTES


# ----------------------------------------------------------------------------
# Write side of one AU-4
# ----------------------------------------------------------------------------


class WriteSide:

    def __init__(self, au4, region_bytes):
        self.au4 = au4
        self.region_bytes = region_bytes
        self.interpreter = PointerInterpreter()
        self.log = WriteLog()
        self.writing = False
        self.phase = 0
        self.events = []

    @property
    def count(self):
        return len(self.log.data)

    def _time(self, start, period, slot_index):
        return start + (LANES * slot_index + self.au4 // LANES) * period

    # Byte writes
    def _write_run(self, values, first_slot, start, period):
        if not values:
            return
        log = self.log
        count = len(values)
        step = LANES * period
        first = self._time(start, period, first_slot)
        log.data += values
        log.times.extend(range(first, first + count * step, step))
        log.phases.extend(PHASE_TABLE[self.phase:self.phase + count])
        self.phase = (self.phase + count) % VC4_BYTES

    def _write_rows(self, flat, first_row, last_row, start, period, limit,
                    skip=0):
        for row in range(first_row, last_row + 1):
            first = slot(row, OVERHEAD_COLUMNS) + (skip if row == first_row else 0)
            last = min(slot(row + 1, 0), limit)
            if last <= first:
                return
            self._write_run(flat[first:last], first, start, period)

    # Stream stop and entries
    def stop(self, time):
        """End the write stream: drop the incomplete word."""
        if not self.writing:
            return
        self.writing = False
        log = self.log
        keep = self.count - self.count % WORD_BYTES
        dropped = self.count - keep
        del log.data[keep:]
        del log.times[keep:]
        del log.phases[keep:]
        self.phase = (self.phase - dropped) % VC4_BYTES
        # Entries made in the dropped word go with it, one on its boundary too
        for entry in log.entries:
            if entry.count >= keep and entry.removed is None:
                entry.removed = time

    def _add_entry(self, time, pointer, interrupted):
        log = self.log
        new_phase = (VC4_BYTES - 3 * pointer) % VC4_BYTES
        kept = [entry for entry in log.entries
                if entry.removed is None
                and self.count - entry.count < self.region_bytes]
        if len(kept) >= QUEUE_DEPTH:
            for entry in kept:
                entry.removed = time
            log.overflows.append((time, self.count))
            self.events.append("queue overflow")
        else:
            log.entries.append(RealignmentEntry(self.count, new_phase, self.phase,
                                                interrupted, time))
        log.marks.append((time, self.count, new_phase))
        self.phase = new_phase

    # One frame
    def receive(self, flat, start, period, received=AU4_SLOTS):
        """Take one frame of this AU-4 (2430 bytes, frame[au4::16]). received
        is the number of its slots that arrived before a clock stop."""
        present = self.region_bytes > 0

        # end of the previous pointer frame
        if self.writing:
            self._write_rows(flat, 0, POINTER_ROW - 1, start, period, received)

        # pointer
        h2_slot = slot(POINTER_ROW, H2_COLUMN)
        if h2_slot >= received:
            return
        time = self._time(start, period, h2_slot)
        action = self.interpreter.step(flat[slot(POINTER_ROW, H1_COLUMN)], flat[h2_slot])
        self.events.extend(self.interpreter.events)
        pointer = self.interpreter.active

        if action == "outage":
            self.stop(time)
        elif present and action == "resume":
            self._add_entry(time, pointer, interrupted=True)
            self.writing = True
        elif self.writing and action == "realign":
            self._add_entry(time, pointer, interrupted=False)

        if not self.writing:
            return

        # H3 bytes of a decrement, stuff bytes of an increment
        skip = 0
        if action == "decrement":
            first = slot(POINTER_ROW, H3_COLUMNS[0])
            last = min(first + 3, received)
            self._write_run(flat[first:last], first, start, period)
        elif action == "increment":
            skip = 3

        self._write_rows(flat, POINTER_ROW, ROWS - 1, start, period, received, skip)

    def reset(self, time):
        self.stop(time)
        self.interpreter.reset()
