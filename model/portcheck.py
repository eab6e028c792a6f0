# ============================================================================
# portcheck.py : checks of a port's output against its input
# ============================================================================
from dataclasses import dataclass, field

import numpy as np

from vcat_model.frame import B3_PHASE, H4_PHASE, VC4_BYTES
from vcat_model.poh import (CRC_HIGH, CRC_LOW, CRC_POLYNOMIAL, PACKET_ORDER,
                             PACKET_START, crc8)

TOLERANCE      = 18
SETTLE_FRAMES  = 4
JUSTIFY_FRAMES = 4
PATTERN        = 16
VERIFY         = 48

UNMATCHED, MATCHED = 0, 1


@dataclass
class Expectation:
    """What a test expects of one AU-4. delays and settings are lists of
    (time of the write, value), the first one at the start of the run.
    Bytes sent inside an excluded window are not held to the delay."""
    delays: list
    settings: list = field(default_factory=lambda: [(-1, None)])
    excluded: list = field(default_factory=list)
    polynomial: int = CRC_POLYNOMIAL
    ais_only: bool = False


def _latest(steps, time):
    value = steps[0][1]
    for step_time, step_value in steps:
        if step_time < time:
            value = step_value
    return value


# ----------------------------------------------------------------------------
# Matching the output to the input
# ----------------------------------------------------------------------------


class Stream:
    """One AU-4: its source log, what the receiver took out, and for each
    output byte the source byte it carries."""

    def __init__(self, source, received, frame_period):
        self.source_values = bytes(source.values)
        self.source_array = np.frombuffer(self.source_values, dtype=np.uint8)
        self.source_times = np.asarray(source.times, dtype=np.int64)
        self.source_phases = np.asarray(source.phases, dtype=np.int32)
        self.values, self.times, self.phases, self.frames = received.arrays()
        self.pointers = received.pointers
        self.frame_period = frame_period
        self.rewritten = (self.phases == B3_PHASE) | (self.phases == H4_PHASE)
        # after a realignment the model rewrites by the new phase before the
        # receiver has seen the new pointer
        self.source_rewritten = ((self.source_phases == B3_PHASE)
                                 | (self.source_phases == H4_PHASE))
        self.source_index = np.full(len(self.values), -1, dtype=np.int64)
        self.kind = np.zeros(len(self.values), dtype=np.int8)
        self.ndf_frames = {frame for frame, _, kind, _ in self.pointers if kind == "ndf"}
        self.pointer_kind = {frame: kind for frame, _, kind, _ in self.pointers}
        self._match()
        self._windows()

    def _windows(self):
        """Bytes whose phase the receiver cannot know yet: from a realigned
        byte to the pointer row that announces it, and the stuff bytes of a
        drain ahead of AU-AIS. In a realignment window the J1, B3 and H4
        positions of the old pointer are undefined."""
        matched = (self.kind == MATCHED) & (self.source_index >= 0)
        self.source_phase = np.full(len(self.values), -1)
        self.source_phase[matched] = self.source_phases[self.source_index[matched]]
        self.known = self.source_phase >= 0
        wrong = self.known & (self.source_phase != self.phases)
        positions = np.arange(len(self.values))
        self.exempt = np.zeros(len(self.values), dtype=bool)
        realigning = np.zeros(len(self.values), dtype=bool)
        for frame, kind in self.pointer_kind.items():
            previous = self.frames == frame - 1
            if kind == "ais":
                first = np.flatnonzero(previous & (self.kind != MATCHED))
            elif kind == "ndf":
                first = np.flatnonzero(previous & wrong)
            else:
                continue
            if len(first):
                window = previous & (positions >= first[0])
                self.exempt |= window
                if kind == "ndf":
                    realigning |= window
        self.undefined = realigning & ((self.phases == 0) | self.rewritten)

    def arrived(self, times):
        return np.searchsorted(self.source_times, times, side="right")

    def _agrees(self, first, offset, length):
        last = min(len(self.values), first + length, len(self.source_array) - offset)
        if first + offset < 0 or last <= first:
            return False
        same = self.values[first:last] == self.source_array[first + offset:last + offset]
        return bool(np.all(same | self.rewritten[first:last]
                           | self.source_rewritten[first + offset:last + offset]))

    def _find(self, index):
        """Offset from output to source index that explains the bytes from
        index on, or None."""
        start = index
        window = self.rewritten[start:start + PATTERN]
        if window.any():
            start += int(np.flatnonzero(window)[-1]) + 1
        pattern = self.values[start:start + PATTERN].tobytes()
        if len(pattern) < PATTERN or len(set(pattern)) < 4:
            return None
        limit = int(self.arrived(self.times[index]))
        candidates = []
        position = self.source_values.find(pattern, 0, limit + PATTERN)
        while position >= 0:
            candidates.append(position - (start - index))
            position = self.source_values.find(pattern, position + 1, limit + PATTERN)
        candidates = [source - index for source in candidates
                      if self._agrees(index, source - index, VERIFY)]
        return candidates[-1] if candidates else None

    def _match(self):
        count = len(self.values)
        index = 0
        offset = None
        while index < count:
            if offset is None:
                offset = self._find(index)
                if offset is None:
                    index += 1
                    continue
                # A jump takes place only at a pointer row, so a byte that
                # fits both offsets by chance stays with the earlier one
                # when the row lies between.
                back = index - 1
                while (back >= 0 and self.kind[back] == MATCHED
                       and self.frames[back] == self.frames[index]
                       and self.source_index[back] != back + offset
                       and self._agrees(back, offset, 1)):
                    self.source_index[back] = back + offset
                    back -= 1

            last = min(count, len(self.source_array) - offset)
            same = (self.values[index:last]
                    == self.source_array[index + offset:last + offset])
            bad = np.flatnonzero(~(same | self.rewritten[index:last]
                                   | self.source_rewritten[index + offset:last + offset]))
            run = int(bad[0]) if len(bad) else last - index
            self.source_index[index:index + run] = np.arange(index + offset,
                                                             index + run + offset)
            self.kind[index:index + run] = MATCHED
            index += run
            offset = None


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------


def check_values(stream):
    """Every byte is the input byte it stands for, or a zero from an outage
    to the next pointer row. The old pointer's J1, B3 and H4 positions
    after a realigned byte are undefined."""
    failures = []
    foreign = (stream.kind == UNMATCHED) & ~stream.undefined
    for frame in np.unique(stream.frames[foreign]):
        in_frame = np.flatnonzero(stream.frames == frame)
        bad = in_frame[foreign[in_frame]]
        tail = in_frame[in_frame >= bad[0]]
        drain = (stream.pointer_kind.get(frame + 1) in ("ais", "cut", None)
                 and np.all(stream.kind[tail] != MATCHED)
                 and not stream.values[tail].any())
        if not drain:
            failures.append(f"pointer frame {frame}: {len(bad)} bytes not from the "
                            f"input, first at byte {bad[0]}")
    return failures, int(np.sum(stream.kind == MATCHED))


def check_delay(stream, expectation):
    """Each byte was written D - 18 to D + 18 bytes before it is sent, from
    the first new data flag plus four frames on, outside excluded windows.
    D is the delay written before the latest new data flag."""
    ndf_times = np.array(sorted(time for _, time, kind, _ in stream.pointers
                                if kind == "ndf"), dtype=np.int64)
    if not len(ndf_times):
        return ["no new data flag, the AU-4 never settled"], 0
    matched = np.flatnonzero(stream.kind == MATCHED)
    times = stream.times[matched]
    keep = times >= ndf_times[0] + SETTLE_FRAMES * stream.frame_period
    for first, last in expectation.excluded:
        keep &= ~((times >= first) & (times < last))
    matched, times = matched[keep], times[keep]
    latest_ndf = ndf_times[np.searchsorted(ndf_times, times, side="right") - 1]
    delays = np.array([_latest(expectation.delays, time) for time in latest_ndf])
    fill = stream.arrived(times) - stream.source_index[matched]
    bad = np.flatnonzero(np.abs(fill - delays) > TOLERANCE)
    if not len(bad):
        return [], len(matched)
    worst = bad[np.argmax(np.abs(fill[bad] - delays[bad]))]
    return [f"{len(bad)} bytes outside D +/- {TOLERANCE}, worst {fill[worst]} "
            f"against {delays[worst]} at byte {matched[worst]}"], len(matched)


def check_phase(stream):
    """Every input byte keeps its phase, so J1 is sent at 3P, except from a
    realigned byte to the end of its pointer frame."""
    failures = []
    wrong = np.flatnonzero(stream.known & (stream.source_phase != stream.phases)
                           & ~stream.exempt)
    for frame in np.unique(stream.frames[wrong]):
        in_frame = wrong[stream.frames[wrong] == frame]
        j1 = int(np.sum(stream.phases[in_frame] == 0))
        failures.append(f"pointer frame {frame}: {len(in_frame)} bytes off their "
                        f"phase, {j1} at 3P")
    return failures, int(np.sum(stream.known & (stream.phases == 0)))


def check_justification(stream):
    """At most one justification in four frames. In the three frames after a
    new data flag neither a justification nor another new data flag, even
    after AU-AIS. A transmit reset ends the hold."""
    failures = []
    last_justification = None
    last_ndf = None
    for frame, _, kind, _ in stream.pointers:
        if kind in ("increment", "decrement"):
            if last_justification is not None and frame - last_justification < JUSTIFY_FRAMES:
                failures.append(f"pointer frame {frame}: {kind} {frame - last_justification} "
                                f"frames after the previous one")
            if last_ndf is not None and frame - last_ndf < JUSTIFY_FRAMES:
                failures.append(f"pointer frame {frame}: {kind} {frame - last_ndf} "
                                f"frames after a new data flag")
            last_justification = frame
        elif kind == "ndf":
            if last_ndf is not None and frame - last_ndf < JUSTIFY_FRAMES:
                failures.append(f"pointer frame {frame}: new data flag {frame - last_ndf} "
                                f"frames after the previous one")
            last_ndf = frame
        elif kind == "cut":
            last_ndf = None
    return failures, len(stream.pointers)


def check_ndf(stream):
    """A jump (the source index moves) or a realignment (the source phase
    moves) is followed by a new data flag in the next pointer."""
    failures = []
    matched = np.flatnonzero(stream.kind == MATCHED)
    if len(matched) < 2:
        return failures, 0
    source = stream.source_index[matched]
    phases = stream.source_phases[source]
    jumps = matched[1:][np.diff(source) != 1]
    for index in jumps:
        frame = int(stream.frames[index])
        if frame not in stream.ndf_frames:
            failures.append(f"pointer frame {frame}: jump without new data flag")
    previous = phases[:-1]
    current = phases[1:]
    contiguous = np.diff(source) == 1
    moved = contiguous & (current >= 0) & (
        (previous < 0) | (current != (previous + 1) % VC4_BYTES)) & (
        stream.phases[matched[1:]] != current)
    for index in matched[1:][moved]:
        frame = int(stream.frames[index])
        if frame not in stream.ndf_frames and frame + 1 not in stream.ndf_frames:
            failures.append(f"pointer frame {frame}: realignment without new data flag")
    return failures, len(jumps) + int(np.sum(moved))


def check_no_resend(stream, expectation):
    """No byte sent before an AU-AIS period is sent again after it. A period
    that a delay write opens is left out, because the jump that ends it may
    repeat bytes of the current stream."""
    failures = []
    writes = [time for time, _ in expectation.delays[1:]]
    ais_frames = []
    jumped = False
    previous_time, previous_kind = -float("inf"), None
    last_ndf = None
    for frame, time, kind, _ in stream.pointers:
        if kind in ("ais", "cut"):
            if previous_kind not in ("ais", "cut"):
                # a write inside the pointer hold waits for its end
                first = previous_time
                if last_ndf is not None and frame - last_ndf[0] <= JUSTIFY_FRAMES:
                    first = min(first, last_ndf[1])
                jumped = any(first <= write < time for write in writes)
            if not jumped:
                ais_frames.append(frame)
        elif kind == "ndf":
            last_ndf = (frame, time)
        previous_time, previous_kind = time, kind
    matched = stream.kind == MATCHED
    checked = 0
    for frame in ais_frames:
        before = matched & (stream.frames < frame)
        after = matched & (stream.frames > frame)
        if before.any() and after.any():
            checked += 1
            highest = stream.source_index[before].max()
            lowest = stream.source_index[after].min()
            if lowest <= highest:
                failures.append(f"after AU-AIS in pointer frame {frame}: byte "
                                f"{lowest} sent again")
                break
    return failures, checked


def _contiguous(stream, first, last):
    """Output bytes first to last have consecutive phases, with no new data
    flag after the pointer frame of first."""
    if first < 0 or last >= len(stream.values):
        return False
    span = stream.phases[first:last + 1]
    if np.any(np.diff(span) % VC4_BYTES != 1):
        return False
    frames = range(int(stream.frames[first]) + 1, int(stream.frames[last]) + 1)
    return not any(frame in stream.ndf_frames for frame in frames)


def check_b3(stream):
    """B3 is the even parity of the previous VC-4 as sent, except the first
    B3 after a new data flag."""
    failures = []
    checked = 0
    for b3 in np.flatnonzero(stream.phases == B3_PHASE):
        j1 = b3 - B3_PHASE
        previous = j1 - VC4_BYTES
        if (not _contiguous(stream, previous, b3) or stream.phases[previous] != 0
                or stream.exempt[b3]):
            continue
        checked += 1
        parity = int(np.bitwise_xor.reduce(stream.values[previous:j1]))
        if parity != stream.values[b3]:
            failures.append(f"B3 at byte {b3}: {stream.values[b3]:#04x}, "
                            f"expected {parity:#04x}")
    return failures, checked


def _passes_whole(stream, h4, position, mfi1, first_packet):
    """True when an H4 byte must pass as received: any byte before the first
    control packet, MFI-2 before a whole multiframe has been read since a new
    data flag, CRC-8 before a whole packet has been sent since one."""
    if position < first_packet:
        return True
    if mfi1 in (0, 1):
        first = position - 16 - mfi1
    elif mfi1 in (CRC_HIGH, CRC_LOW):
        first = position - 14 - (mfi1 - CRC_HIGH)
    else:
        return False
    return first < 0 or not _contiguous(stream, int(h4[first]), int(h4[position]))


def check_h4(stream, expectation):
    """MFI-1 passes, rewritten fields carry the active settings of their
    packet, other fields pass, and the CRC-8 of every packet sent whole since
    a new data flag is right (inverted when the corrupt bit is set)."""
    failures = []
    h4 = np.flatnonzero(stream.phases == H4_PHASE)
    sent = [int(stream.values[index]) for index in h4]
    received = [int(stream.source_array[stream.source_index[index]])
                if stream.source_index[index] >= 0 else None for index in h4]

    # single bytes
    starts = [position for position, value in enumerate(sent)
              if value & 0xF == PACKET_START]
    first_packet = starts[0] if starts else len(h4)
    for position, index in enumerate(h4):
        if stream.exempt[index] or received[position] is None:
            continue
        mfi1 = sent[position] & 0xF
        if mfi1 != received[position] & 0xF:
            failures.append(f"H4 at byte {index}: MFI-1 {mfi1}, "
                            f"received {received[position] & 0xF}")
        elif (_passes_whole(stream, h4, position, mfi1, first_packet)
                and sent[position] != received[position]):
            failures.append(f"H4 at byte {index}: {sent[position]:#04x} sent, "
                            f"{received[position]:#04x} received")

    # whole packets
    checked = 0
    for start in starts:
        if start + 15 >= len(h4):
            continue
        if (not _contiguous(stream, int(h4[start]), int(h4[start + 15]))
                or stream.exempt[h4[start:start + 16]].any()):
            continue
        packet = sent[start:start + 16]
        if [value & 0xF for value in packet] != list(range(8, 16)) + list(range(8)):
            continue
        checked += 1
        nibbles = {value & 0xF: value >> 4 for value in packet}
        settings = _latest(expectation.settings, stream.times[h4[start]])
        crc = crc8([nibbles[mfi1] for mfi1 in PACKET_ORDER], expectation.polynomial)
        if settings is not None and settings.corrupt_crc:
            crc ^= 0xFF
        if (nibbles[6] << 4 | nibbles[7]) != crc:
            failures.append(f"packet at byte {h4[start]}: CRC-8 "
                            f"{nibbles[6] << 4 | nibbles[7]:#04x}, expected {crc:#04x}")

        sources = received[start:start + 16]
        if None in sources:
            continue
        expected = {value & 0xF: value >> 4 for value in sources}
        if settings is not None:
            for mfi1 in PACKET_ORDER:
                value = settings.field(mfi1)
                if value is not None:
                    expected[mfi1] = value
            previous = received[start - 8:start - 6] if start >= 8 else [None]
            if (settings.rewrite_mfi2 and None not in previous
                    and _contiguous(stream, int(h4[start - 8]), int(h4[start]))):
                mfi2 = (((previous[0] & 0xF0) | previous[1] >> 4)
                        + 1 + settings.mfi2_offset) & 0xFF
                expected[0], expected[1] = mfi2 >> 4, mfi2 & 0xF
        for mfi1, value in expected.items():
            if mfi1 in (CRC_HIGH, CRC_LOW):
                continue
            if nibbles[mfi1] != value:
                failures.append(f"packet at byte {h4[start]}: MFI-1 {mfi1} field "
                                f"{nibbles[mfi1]:x}, expected {value:x}")
    return failures, checked


RULES = ("values", "delay", "phase", "justification", "ndf", "no resend", "b3", "h4")


def check_ais_only(stream):
    """An AU-4 without a region sends AU-AIS in every frame."""
    failures = [f"pointer frame {frame}: {kind}" for frame, _, kind, _ in stream.pointers
                if kind not in ("ais", "cut")]
    if len(stream.values):
        failures.append(f"{len(stream.values)} VC-4 bytes sent")
    return failures, len(stream.pointers)


def check_stream(stream, expectation):
    if expectation.ais_only:
        return dict.fromkeys(RULES, ([], 0)) | {"values": check_ais_only(stream)}
    return {
        "values": check_values(stream),
        "delay": check_delay(stream, expectation),
        "phase": check_phase(stream),
        "justification": check_justification(stream),
        "ndf": check_ndf(stream),
        "no resend": check_no_resend(stream, expectation),
        "b3": check_b3(stream),
        "h4": check_h4(stream, expectation),
    }


def check_port(sources, receiver, expectations, frame_period):
    """Failures and counts of checked items of every rule, summed over the
    AU-4s. A rule holds when its failure list is empty."""
    failures = {rule: [] for rule in RULES}
    checked = dict.fromkeys(RULES, 0)
    for source in sources:
        stream = Stream(source, receiver.au4s[source.au4], frame_period)
        results = check_stream(stream, expectations[source.au4])
        for rule, (found, count) in results.items():
            failures[rule].extend(f"AU-4 {source.au4}: {text}" for text in found)
            checked[rule] += count
    failures["format"] = list(receiver.errors)
    checked["format"] = receiver.frames
    return failures, checked
