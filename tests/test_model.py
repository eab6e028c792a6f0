# ============================================================================
# test_model.py : reference model runs and generated cases
# ============================================================================
import copy
import sys
from array import array
from pathlib import Path

import numpy as np
import pytest

REPO = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPO / "model"))

import generate_cases                                          # noqa: E402
import portcheck                                               # noqa: E402
from stm16 import (Stm16Receiver, Stm16Source, line_period,    # noqa: E402
                   standard_sources)
from vcat_model import (EventScheduler, Event, FRAME_WORDS,    # noqa: E402
                        H4Settings, PointerInterpreter, PortModel,
                        clamp_delay, crc8, event_due)
from vcat_model.frame import HEAD_SLOTS, frame_to_words, odd_parity  # noqa: E402
from vcat_model.read_side import RUN, SAMPLE_OFFSET, ReadSide  # noqa: E402
from vcat_model.write_side import WriteLog                     # noqa: E402
from vcat_model.port import (AU4_FILL, AU4_MAP, AU4_REGION,    # noqa: E402
                             AU4_STATE, CTX_DELAY, CTX_H4_CTRL, CTX_H4_VALUE,
                             CTX_MFI, CTX_STRIDE, tx_words)

CASES = REPO / "tests" / "cases"
CONFIGURED = -10 ** 12


# ----------------------------------------------------------------------------
# Whole-port harness
# ----------------------------------------------------------------------------


def equal_regions():
    """Four 512-word members on every lane."""
    return {au4: ((au4 // 4) * 512, 512) for au4 in range(16)}


def lone_regions(lanes=(0,)):
    """One 2036-word member on the given lanes, its neighbours at 4 words."""
    regions = equal_regions()
    for lane in lanes:
        regions[lane] = (0, 2036)
        for neighbour in range(1, 4):
            regions[lane + 4 * neighbour] = (2036 + 4 * (neighbour - 1), 4)
    return regions


class PortRun:
    """One port fed by the STM-16 source, its output taken by the receiver
    and checked against the source."""

    def __init__(self, frames, regions, delays, settings=None, actions=None,
                 rx_ppm=0, tx_ppm=0, tx_lag=0.37, rx_stop=None, tx_reset=None,
                 events=(), multiframe_frames=0, writes=(), pointers=None, seed=1):
        self.rx_period = line_period(rx_ppm)
        self.tx_period = line_period(tx_ppm)
        self.frame_time = FRAME_WORDS * self.tx_period
        self.regions = regions
        self.delays = delays
        self.settings = settings or {}
        self.writes = list(writes)

        scheduler = EventScheduler(events) if events else None
        self.port = PortModel(scheduler=scheduler)
        self.port.frame_count = multiframe_frames
        self._configure()

        # receive
        self.sources = standard_sources(seed=seed, pointers=pointers, actions=actions)
        line = Stm16Source(self.sources, start=0, period=self.rx_period)
        for number in range(frames):
            data, start = line.next_frame()
            if rx_stop and number == rx_stop[0]:
                words = rx_stop[1]
                self.port.receive_frame(data, start, self.rx_period, words)
                self.rx_stopped = start + (words + 2) * self.rx_period
                self.port.receive_reset(self.rx_stopped)
            elif rx_stop and rx_stop[0] < number < rx_stop[2]:
                continue
            else:
                self.port.receive_frame(data, start, self.rx_period)

        # transmit
        first = int(tx_lag * FRAME_WORDS * self.rx_period)
        count = frames - 2
        starts = [first + number * self.frame_time for number in range(count)]
        resets = ()
        if tx_reset:
            frame, words, gap = tx_reset
            reset = starts[frame] + words * self.tx_period
            resume = starts[frame] + int(gap * self.frame_time)
            starts = starts[:frame + 1] + [resume + number * self.frame_time
                                           for number in range(count - frame - 2)]
            resets = (reset,)
            self.tx_reset_time = reset
        self.out = self.port.transmit(starts, self.tx_period, resets)
        self.receiver = Stm16Receiver()
        for frame in self.out:
            self.receiver.receive(frame)

    def _configure(self):
        port = self.port
        for au4, (base, size) in self.regions.items():
            port.write(CONFIGURED, AU4_REGION + au4, base | size << 16)
        for au4, delay in self.delays.items():
            if delay is None:
                continue
            port.write(CONFIGURED, AU4_MAP + au4, 0x100 | au4)
            port.write(CONFIGURED, CTX_DELAY + CTX_STRIDE * au4, delay)
        for au4, settings in self.settings.items():
            self._write_settings(CONFIGURED, au4, settings)
        for time, au4, delay in self.writes:
            port.write(time, CTX_DELAY + CTX_STRIDE * au4, delay)

    def _write_settings(self, time, context, settings):
        control, values, mfi = settings.registers()
        base = CTX_STRIDE * context
        self.port.write(time, CTX_H4_CTRL + base, control)
        self.port.write(time, CTX_H4_VALUE + base, values)
        self.port.write(time, CTX_MFI + base, mfi)

    def effective(self, au4, delay):
        size = self.regions[au4][1]
        if size < 4:
            return None
        return clamp_delay(24 if delay is None else delay, size)

    def expectations(self, excluded=None):
        expected = []
        for au4 in range(16):
            delays = [(CONFIGURED, self.effective(au4, self.delays.get(au4)))]
            delays += [(time, self.effective(au4, delay))
                       for time, context, delay in self.writes if context == au4]
            settings = [(CONFIGURED, self.settings.get(au4) if au4 in self.delays
                         and self.delays[au4] is not None else None)]
            for time, event in self.port.fired:
                if event.context != au4:
                    continue
                if event.register == 0:
                    delays.append((time, self.effective(au4, event.data)))
                else:
                    settings.append((time, self.port.h4_pending(au4, time + 1)))
            delays.sort(key=lambda step: step[0])
            expected.append(portcheck.Expectation(
                delays=delays, settings=settings,
                excluded=(excluded or {}).get(au4, []),
                ais_only=self.regions[au4][1] < 4))
        return expected

    def check(self, excluded=None):
        self.failures, self.checked = portcheck.check_port(
            self.sources, self.receiver, self.expectations(excluded), self.frame_time)
        return self.failures, self.checked

    def pointers(self, au4):
        return self.receiver.au4s[au4].pointers

    def first_ndf_after(self, au4, time):
        for _, pointer_time, kind, _ in self.pointers(au4):
            if kind == "ndf" and pointer_time > time:
                return pointer_time
        return float("inf")

    def input_time(self, frame):
        return frame * FRAME_WORDS * self.rx_period

    def model_faults(self, excluded=None):
        """Internal inconsistencies of the read sides, and fill outside the
        memory's limits away from excluded windows."""
        faults = []
        for reader in self.port.readers:
            faults += [f"AU-4 {reader.au4}: {fault}" for fault in reader.faults]
            windows = (excluded or {}).get(reader.au4, [])
            for time, read in reader.low_fill:
                if not any(first <= time < last for first, last in windows):
                    faults.append(f"AU-4 {reader.au4}: fill below 9 at {time}")
                    break
            if reader.high_fill:
                faults.append(f"AU-4 {reader.au4}: fill above 8S + 9")
        return faults


def assert_clean(run, excluded=None, minimum=None):
    failures, checked = run.check(excluded)
    broken = {rule: found[:4] for rule, found in failures.items() if found}
    assert not broken, broken
    assert not run.model_faults(excluded)
    for rule, least in (minimum or {}).items():
        assert checked[rule] >= least, f"{rule}: only {checked[rule]} checked"


def justifications(run, au4):
    return [kind for _, _, kind, _ in run.pointers(au4)
            if kind in ("increment", "decrement")]


# ----------------------------------------------------------------------------
# Whole-port runs
# ----------------------------------------------------------------------------

FIXED_DELAYS = {0: 24, 1: 4090, 2: 1000, 3: 9999, 4: 2349, 5: 100, 6: 26, 7: 777,
                8: 4090, 9: 50, 10: 1500, 11: 4000, 12: None, 13: None,
                14: None, 15: None}
FIXED_SETTINGS = {
    0: H4Settings(rewrite_mfi2=True, rewrite_sq=True, rewrite_ctrl=True,
                  rewrite_gid=True, rewrite_mst=True, rewrite_rs_ack=True,
                  sq=0x3C, ctrl=0x1, gid=0, mst=0xA5, rs_ack=1, mfi2_offset=7),
    1: H4Settings(corrupt_crc=True),
    2: H4Settings(rewrite_sq=True, sq=0x05),
}


INCOMING = {4: {8: "increment", 16: "increment", 24: "increment"},
            5: {9: "decrement", 17: "decrement"},
            10: {12: "increment"},
            11: {12: "decrement"}}


@pytest.fixture(scope="module")
def fixed_run():
    return PortRun(40, equal_regions(), FIXED_DELAYS, FIXED_SETTINGS,
                   actions=INCOMING, pointers={10: 85, 11: 682},
                   rx_ppm=100, tx_ppm=-100)


def test_fixed_delay(fixed_run):
    assert_clean(fixed_run, minimum={"values": 500_000, "delay": 300_000,
                                     "phase": 300, "b3": 300, "h4": 16})
    assert sum(len(justifications(fixed_run, au4)) for au4 in range(16)) >= 16
    assert fixed_run.port.status["incoming increment"] == 4
    assert fixed_run.port.status["incoming decrement"] == 3


def test_fixed_delay_state_registers(fixed_run):
    """A jump leaves a sampled fill of D, and the generator then brings it
    down to about D - 6 one justification at a time."""
    port = fixed_run.port
    for au4, delay in FIXED_DELAYS.items():
        fill = port.read(AU4_FILL + au4)
        assert fill == port.readers[au4].decisions[-1].fill
        assert -SAMPLE_OFFSET - 3 <= fill - fixed_run.effective(au4, delay) <= 3
        state = port.read(AU4_STATE + au4)
        assert state & 0x3 == 0 and not state >> 16 & 1
        assert state >> 20 == port.readers[au4].pointer


DELAY_EVENTS = [
    Event(count=3, context=2, register=0, data=1003),
    Event(count=3, context=3, register=0, data=2002),
    Event(count=3, context=4, register=0, data=3003),
    Event(count=3, context=0, register=2, data=0x00A50033),
    Event(count=3, context=0, register=1, data=0x0012),
    Event(count=3, context=1, register=1, data=0x0102),
    Event(count=3, context=1, register=2, data=0x00000077),
]


@pytest.fixture(scope="module")
def change_run():
    delays = {0: 500, 1: 800, 2: 1000, 3: 2000, 4: 3000, 5: 4000, 6: 300, 7: 3500}
    settings = {0: H4Settings(rewrite_sq=True, sq=0x10),
                1: H4Settings(rewrite_mst=True, mst=0x20),
                2: H4Settings(rewrite_mfi2=True, mfi2_offset=3)}
    period = line_period(0)
    late = int(10.6 * FRAME_WORDS * period)
    writes = [(late, 5, 1200), (late, 6, 3900), (late, 7, 3500)]
    return PortRun(44, equal_regions(), delays, settings, rx_ppm=30, tx_ppm=-30,
                   events=DELAY_EVENTS, multiframe_frames=16 * 3 - 22,
                   writes=writes)


def test_delay_change(change_run):
    assert len(change_run.port.fired) == len(DELAY_EVENTS)
    assert_clean(change_run, minimum={"delay": 400_000, "h4": 16, "ndf": 4})

    # every changed member sent a second new data flag at the new delay
    for au4 in (2, 3, 4, 5, 6, 7):
        flags = [pointer for pointer in change_run.pointers(au4) if pointer[2] == "ndf"]
        assert len(flags) == 2, au4


def test_delay_change_h4_event_lands_mid_packet(change_run):
    """The settings events fire while packets are in progress on most
    members, and the checker holds each packet to the copy active at its
    start."""
    fired = change_run.port.fired[0][0]
    stream = portcheck.Stream(change_run.sources[0], change_run.receiver.au4s[0],
                              change_run.frame_time)
    h4 = np.flatnonzero(stream.phases == 1305)
    before = [index for index in h4 if stream.times[index] < fired]
    assert before and stream.values[before[-1]] & 0xF != 7, "event not mid packet"


@pytest.fixture(scope="module")
def ndf_run():
    actions = {0: {10: ("ndf", 100)},
               1: {10: ("ndf", 200), 11: ("ndf", 300), 12: ("ndf", 400)},
               2: {6: ("ndf", 500)},
               3: {7: ("new", 50)}}
    delays = {0: 16000, 1: 15000, 2: 3000, 3: 2500, 4: 24, 5: 26}
    return PortRun(24, lone_regions((0, 1)), delays, actions=actions,
                   rx_ppm=-40, tx_ppm=40)


def test_incoming_ndf_at_large_delay(ndf_run):
    run = ndf_run
    restart = run.port.writers[1].log.overflows[0][0]
    excluded = {1: [(restart, run.first_ndf_after(1, restart))]}
    assert_clean(run, excluded, minimum={"ndf": 4, "delay": 100_000})

    # AU-4 0 realigned with a new data flag once the read side reached it
    flags = [pointer for pointer in run.pointers(0) if pointer[2] == "ndf"]
    assert len(flags) == 2
    assert flags[1][1] > run.input_time(10) + 16000 / 2349 * run.frame_time * 0.9


def test_realignment_queue_overflow(ndf_run):
    log = ndf_run.port.writers[1].log
    assert len(log.overflows) == 1
    kinds = [kind for _, _, kind, _ in ndf_run.pointers(1)]
    first = kinds.index("ndf")
    assert "ais" in kinds[first:], "overflow did not restart the member"


@pytest.fixture(scope="module")
def ais_run():
    actions = {2: {7: "ais", 8: "ais", 9: "ais", 10: "ais", 11: ("ndf", 123)},
               3: {7: "ais", 8: "ais", 9: "ais", 10: "ais", 11: ("new", 456)},
               6: {frame: "invalid" for frame in range(7, 16)},
               7: {8: "ais", 9: "ais"}}
    delays = {2: 3000, 3: 1500, 6: 2000, 7: 1000, 15: 100}
    regions = equal_regions()
    regions[15] = (1536, 3)
    return PortRun(26, regions, delays, actions=actions)


def test_ais_then_new_pointer(ais_run):
    run = ais_run
    excluded = {2: [(run.input_time(7), run.first_ndf_after(2, run.input_time(7)))],
                3: [(run.input_time(7), run.first_ndf_after(3, run.input_time(7)))],
                6: [(run.input_time(14), run.first_ndf_after(6, run.input_time(14)))]}
    assert_clean(run, excluded, minimum={"no resend": 3})
    for au4 in (2, 3, 6):
        kinds = [kind for _, _, kind, _ in run.pointers(au4)]
        settled = kinds.index("ndf")
        assert "ais" in kinds[settled:], au4
    states = [writer.interpreter.state for writer in run.port.writers]
    assert states[2] == states[3] == states[6] == "NORM"
    assert run.port.status["incoming entered AIS"] == 2
    assert run.port.status["incoming entered LOP"] == 1


def test_member_without_region_sends_ais(ais_run):
    kinds = {kind for _, _, kind, _ in ais_run.pointers(15)}
    assert kinds == {"ais"}
    assert not ais_run.port.writers[15].log.data


def test_short_ais_passes_as_data(ais_run):
    """Two AIS frames leave the interpreter in NORM, so their all-ones
    payload is delayed and sent like any other data."""
    kinds = [kind for _, _, kind, _ in ais_run.pointers(7)]
    assert "ais" not in kinds[kinds.index("ndf"):]


OUTAGE_JUMP = 12000


@pytest.fixture(scope="module")
def outage_run():
    delays = {0: 12000, 1: 3000, 2: 600, 5: 100}
    regions = lone_regions()
    regions[5] = (512, 1528)
    regions[9] = (2040, 4)
    regions[13] = (2044, 4)
    late = 13 * FRAME_WORDS * line_period(0)
    return PortRun(27, regions, delays, rx_stop=(9, 4000, 10),
                   writes=[(late, 5, OUTAGE_JUMP)])


def test_receive_outage_shorter_than_delay(outage_run):
    run = outage_run
    excluded = {au4: [(run.rx_stopped, run.first_ndf_after(au4, run.rx_stopped))]
                for au4 in range(16)}
    assert_clean(run, excluded, minimum={"no resend": 16, "delay": 100_000})

    # the member at 12000 bytes drained, then resumed at the set delay
    kinds = [kind for _, _, kind, _ in run.pointers(0)]
    assert kinds.count("ndf") == 2 and "ais" in kinds[kinds.index("ndf"):]


def test_jump_before_new_stream_sends_ais(outage_run):
    """A delay write just after the resumption waits for the pointer hold to
    end. Its target still lies before the outage, so the member then sends
    AU-AIS until the new stream holds D bytes."""
    run = outage_run
    write = run.writes[0][0]
    pointers = run.pointers(5)
    before = [pointer for pointer in pointers if pointer[1] < write]
    after = [pointer for pointer in pointers if pointer[1] > write]
    assert before[-1][2] == "ndf"
    held = before[-1][0]
    assert [kind for _, _, kind, _ in after[:3]] == ["normal"] * 3
    assert after[3][2] == "ais" and after[3][0] == held + 4
    resumed = next(pointer for pointer in after if pointer[2] == "ndf")
    entry = run.port.writers[5].log.entries[-1]
    assert entry.interrupted and entry.created > run.rx_stopped
    written = run.port.writers[5].log.count_at(resumed[1])
    assert OUTAGE_JUMP <= written - entry.count < OUTAGE_JUMP + 2349

    # the jump repeats bytes of the new stream, which only a delay write allows
    expectation = expectation_of(run, 5)
    assert not portcheck.check_no_resend(stream_of(run, 5), expectation)[0]
    expectation.delays = expectation.delays[:1]
    assert portcheck.check_no_resend(stream_of(run, 5), expectation)[0]


HOLD_WRITES = ((3.0, 700), (4.0, 800))


@pytest.fixture(scope="module")
def hold_run():
    """Incoming new data flags one and two frames after acquisition, an
    incoming flag long after it, and two delay writes inside the pointer hold
    of a member's first new data flag."""
    actions = {0: {3: ("ndf", 100)}, 1: {3: ("ndf", 200)}, 2: {4: ("ndf", 300)},
               3: {3: ("ndf", 400)}, 4: {9: ("ndf", 500)}}
    delays = {0: 24, 1: 1000, 2: 3000, 3: 4000, 4: 24, 5: 500}
    frame = FRAME_WORDS * line_period(0)
    writes = [(int(at * frame), 5, delay) for at, delay in HOLD_WRITES]
    return PortRun(16, equal_regions(), delays, actions=actions, writes=writes)


def flags(run, au4):
    return [frame for frame, _, kind, _ in run.pointers(au4) if kind == "ndf"]


def test_realignment_inside_pointer_hold_ends_stream(hold_run):
    """A realignment whose new data flag would fall inside the pointer hold
    ends the stream there. The member sends AU-AIS from its next pointer row
    and resumes at the first decision after the hold."""
    run = hold_run
    assert_clean(run, minimum={"no resend": 4, "delay": 100_000})
    for au4 in (0, 1, 2, 3):
        entries = run.port.writers[au4].log.entries
        assert [entry.interrupted for entry in entries] == [True, False]
        first, second = flags(run, au4)[:2]
        assert second == first + 4, au4
        kinds = {frame: kind for frame, _, kind, _ in run.pointers(au4)}
        assert kinds[second - 1] == "ais", au4

        # resumed inside the new alignment at the set delay
        reader = run.port.readers[au4]
        resumed = next(decision for decision in reader.decisions
                       if decision.frame >= second - 1 and decision.kind == "ndf")
        assert abs(resumed.fill - run.effective(au4, run.delays[au4])) <= 2

    # a realignment long after acquisition is announced at once
    assert "ais" not in [kind for _, _, kind, _ in run.pointers(4)][3:]
    assert len(flags(run, 4)) == 2


def test_delay_writes_inside_pointer_hold_make_one_jump(hold_run):
    run = hold_run
    first, second = flags(run, 5)[:2]
    times = {number: time for number, time, _, _ in run.pointers(5)}
    assert all(times[first] < write < times[first + 3] for write, _, _ in run.writes)
    assert second == first + 4
    assert len(flags(run, 5)) == 2
    decision = next(decision for decision in run.port.readers[5].decisions
                    if decision.frame >= second - 1 and decision.kind == "ndf")
    assert decision.delay == HOLD_WRITES[-1][1]


def test_check_pointer_hold_fails():
    """A second new data flag inside the pointer hold fails the
    justification rule, even after AU-AIS."""
    class Held:
        pointers = [(0, 0, "ndf", 10), (1, 1, "normal", 10), (2, 2, "ais", None),
                    (3, 3, "ndf", 20)]
    assert portcheck.check_justification(Held)[0]
    Held.pointers = Held.pointers[:3] + [(4, 4, "ndf", 20)]
    assert not portcheck.check_justification(Held)[0]


@pytest.fixture(scope="module")
def restart_run():
    delays = {0: 24, 1: 4000, 2: 1000, 3: 2500, 4: 300, 9: 4090}
    return PortRun(20, equal_regions(), delays, tx_reset=(8, 3000, 1.4),
                   rx_ppm=-20, tx_ppm=60)


def test_transmit_restart(restart_run):
    run = restart_run
    reset = run.tx_reset_time
    assert_clean(run, minimum={"no resend": 16})
    for au4 in range(16):
        assert run.first_ndf_after(au4, reset) < float("inf")
    assert run.port.status["transmit restarted"] == 1
    after_reset = sum(frame.start > reset for frame in run.out)
    assert run.port.multiframe_count == len(run.out) // 16 != after_reset // 16

    # zero words with parity high from the reset to the next frame sync
    cut = next(frame for frame in run.out if frame.words < FRAME_WORDS)
    words, parities = tx_words(cut)
    assert not words[cut.words:].any() and all(parities[cut.words:])
    assert all(odd_parity(word, parity) == 0 for word, parity in
               zip(words[:cut.words:97], parities[:cut.words:97]))


@pytest.fixture(scope="module")
def largest_run():
    delays = {0: 16282, 4: 26, 8: 30, 12: None, 1: 4090}
    return PortRun(36, lone_regions(), delays, rx_ppm=50, tx_ppm=-50)


def test_largest_single_member_delay(largest_run):
    run = largest_run
    assert run.effective(0, 16282) == 16282
    assert run.effective(8, 30) == 26
    assert_clean(run, minimum={"delay": 100_000})
    decisions = run.port.readers[0].decisions
    assert max(decision.fill for decision in decisions) <= 16282 + 3

    # sampled fill plus 6 held near D once the jump has worked off
    for decision in decisions[-8:]:
        assert abs(decision.fill + SAMPLE_OFFSET - 16282) <= 3, decision


def test_decrement_at_pointer_zero_sends_j1_in_h3():
    """Pointer 0 with a decrement: the VC-4 starts in the H3 bytes and the
    pointer becomes 782."""
    delay, written = 4000, 20_000
    read = written - (delay + 3) - len(HEAD_SLOTS)
    log = WriteLog()
    log.data = bytearray(range(256)) * (written // 256 + 1)
    log.times = array("q", [0] * len(log.data))
    first_phase = (-len(HEAD_SLOTS) - read) % 2349       # J1 at the decision
    log.phases = array("H", [(first_phase + index) % 2349
                             for index in range(len(log.data))])
    del log.data[written:], log.times[written:], log.phases[written:]
    reader = ReadSide(0, log, 8 * 2036, generate_cases.StepPort(delay, delay, -1))
    reader.mode, reader.read, reader.phase = RUN, read, log.phases[read]
    reader.pointer, reader.last_decision = 0, 0
    out = reader.frame(1, 1, 0)

    first = 3 * 270
    j1 = read + len(HEAD_SLOTS)
    assert reader.decisions[-1].kind == "decrement"
    assert out[first:first + 6] == bytes([0x69, 0x9B, 0x9B, 0x55, 0xFF, 0xFF])
    assert out[first + 6:first + 9] == log.data[j1:j1 + 3]
    assert reader.pointer == 782


def fill_error(run, au4):
    """Highest fill at sending above the set delay, from settling on."""
    stream = portcheck.Stream(run.sources[au4], run.receiver.au4s[au4], run.frame_time)
    settled = next(time for _, time, kind, _ in stream.pointers if kind == "ndf")
    matched = np.flatnonzero((stream.kind == 1)
                             & (stream.times >= settled + 4 * run.frame_time))
    fill = stream.arrived(stream.times[matched]) - stream.source_index[matched]
    return int(fill.max())


def test_largest_delay_after_jump_nears_fill_ceiling():
    """200 ppm apart with incoming decrements. The jump leaves the mean fill
    about 6 bytes above D until two decrements have been made, and the fill
    comes within 3 bytes of 8S + 9 in that time."""
    run = PortRun(36, lone_regions(), {0: 16282},
                  actions={0: {14: "decrement", 31: "decrement"}},
                  rx_ppm=100, tx_ppm=-100, tx_lag=0.6)
    assert_clean(run)
    assert 12 <= fill_error(run, 0) - 16282 <= 15


# ----------------------------------------------------------------------------
# Each check fails on a bad input
# ----------------------------------------------------------------------------


def stream_of(run, au4):
    return portcheck.Stream(run.sources[au4], run.receiver.au4s[au4], run.frame_time)


def expectation_of(run, au4):
    return run.expectations()[au4]


def test_check_values_fails(fixed_run):
    stream = stream_of(fixed_run, 4)
    plain = np.flatnonzero((stream.kind == 1) & ~stream.rewritten)
    stream.values = stream.values.copy()
    stream.values[plain[len(plain) // 2]] ^= 0x10
    stream.kind[:] = 0
    stream.source_index[:] = -1
    stream._match()
    assert portcheck.check_values(stream)[0]


def test_old_pointer_positions_undefined_after_realignment(ndf_run):
    """Between a realigned byte and the new data flag, the J1 position of
    the old pointer may carry anything, while any other byte must match."""
    stream = stream_of(ndf_run, 0)
    window = np.flatnonzero(stream.exempt & (stream.kind == 1))
    j1 = [index for index in np.flatnonzero(stream.undefined & (stream.phases == 0))
          if index > window[0]]
    assert j1, "no old J1 position inside the realignment window"
    plain = [index for index in window if not stream.undefined[index]
             and not stream.rewritten[index] and index > window[0]]

    def values_after(index):
        changed = stream_of(ndf_run, 0)
        changed.values = changed.values.copy()
        changed.values[index] ^= 0x5A
        changed.kind[:] = 0
        changed.source_index[:] = -1
        changed._match()
        changed._windows()
        return portcheck.check_values(changed)[0]

    assert not values_after(j1[0])
    assert values_after(plain[len(plain) // 2])


def test_check_delay_fails(fixed_run):
    expectation = expectation_of(fixed_run, 4)
    expectation.delays = [(CONFIGURED, 2349 + 19)]
    assert portcheck.check_delay(stream_of(fixed_run, 4), expectation)[0]


def test_check_phase_fails(fixed_run):
    stream = stream_of(fixed_run, 4)
    stream.phases = (stream.phases + 3) % 2349
    assert portcheck.check_phase(stream)[0]


def test_check_justification_fails(fixed_run):
    stream = stream_of(fixed_run, 1)
    frames = [frame for frame, _, kind, _ in stream.pointers if kind == "decrement"]
    assert frames
    stream.pointers = stream.pointers + [(frames[0] + 2, 0, "increment", 0)]
    stream.pointers.sort()
    assert portcheck.check_justification(stream)[0]


def test_check_ndf_fails(change_run):
    stream = stream_of(change_run, 5)
    assert not portcheck.check_ndf(stream)[0]
    stream.ndf_frames = {min(stream.ndf_frames)}
    assert portcheck.check_ndf(stream)[0]


def test_check_no_resend_fails(outage_run):
    stream = stream_of(outage_run, 0)
    ais = [frame for frame, _, kind, _ in stream.pointers if kind == "ais"]
    after = np.flatnonzero((stream.frames > ais[-1]) & (stream.kind == 1))
    stream.source_index[after[0]] = stream.source_index[after[0]] - 20_000
    assert portcheck.check_no_resend(stream, expectation_of(outage_run, 0))[0]


def test_check_b3_fails(fixed_run):
    stream = stream_of(fixed_run, 6)
    b3 = np.flatnonzero(stream.phases == 261)
    stream.values = stream.values.copy()
    stream.values[b3[-1]] ^= 0x01
    assert portcheck.check_b3(stream)[0]


def test_check_crc_fails_with_wrong_polynomial(fixed_run):
    expectation = expectation_of(fixed_run, 0)
    expectation.polynomial = 0x1D
    failures = portcheck.check_h4(stream_of(fixed_run, 0), expectation)[0]
    assert any("CRC-8" in failure for failure in failures)


def test_check_h4_fails_with_wrong_settings(fixed_run):
    expectation = expectation_of(fixed_run, 2)
    expectation.settings = [(CONFIGURED, H4Settings(rewrite_sq=True, sq=0x06))]
    failures = portcheck.check_h4(stream_of(fixed_run, 2), expectation)[0]
    assert any("MFI-1 15" in failure for failure in failures)


def test_check_h4_fails_when_event_takes_effect_mid_packet(change_run):
    expectation = expectation_of(change_run, 0)
    fired = change_run.port.fired[0][0]
    early = fired - 16 * change_run.frame_time
    expectation.settings = [(time if time != fired else early, value)
                            for time, value in expectation.settings]
    assert portcheck.check_h4(stream_of(change_run, 0), expectation)[0]


def test_check_h4_fails_when_early_nibbles_are_rewritten(change_run):
    """Every H4 byte before the first control packet, and the MFI-2 and
    CRC-8 nibbles after the second new data flag, must pass as received.
    AU-4 2 rewrites MFI-2 and jumps on a delay event."""
    stream = stream_of(change_run, 2)
    expectation = expectation_of(change_run, 2)
    assert not portcheck.check_h4(stream, expectation)[0]
    h4 = np.flatnonzero(stream.phases == 1305)
    sent = stream.values[h4]
    first_packet = int(np.flatnonzero(sent & 0xF == 8)[0])
    early = {}
    for position, value in enumerate(sent):
        mfi1 = int(value) & 0xF
        if (position >= first_packet and mfi1 in (0, 6)
                and portcheck._passes_whole(stream, h4, position, mfi1, first_packet)):
            early.setdefault(mfi1, position)
    assert first_packet > 0 and set(early) == {0, 6}
    for position in (0, early[0], early[6]):
        changed = stream_of(change_run, 2)
        changed.values = changed.values.copy()
        changed.values[h4[position]] ^= 0x30
        failures = portcheck.check_h4(changed, expectation)[0]
        assert any("received" in failure for failure in failures), position


def test_check_ais_only_fails_on_a_sending_member(fixed_run):
    assert portcheck.check_ais_only(stream_of(fixed_run, 4))[0]


def test_fill_margin_fails_below_minimum_delay(monkeypatch):
    from vcat_model import read_side
    monkeypatch.setattr(read_side, "clamp_delay", lambda delay, size: delay)
    run = PortRun(8, equal_regions(), {0: 6, 1: 24})
    faults = run.model_faults()
    assert any("AU-4 0: fill below 9" in fault for fault in faults)
    assert not any("AU-4 1:" in fault for fault in faults)


def test_receiver_fails_on_bad_pointer_row(fixed_run):
    frame = copy.deepcopy(fixed_run.out[-1])
    frame.data[3 * 4320 + 16 + 5] = 0x00          # first Y byte of AU-4 5
    receiver = Stm16Receiver()
    for earlier in fixed_run.out[:-1]:
        receiver.receive(earlier)
    receiver.receive(frame)
    assert any("Y or 1*" in error for error in receiver.errors)


def test_model_fault_found_when_jump_is_not_rounded(monkeypatch):
    """A read side that jumps straight to W - D after a step of 1 byte puts
    J1 off 3P, and the checks see it."""
    from vcat_model import read_side

    def unrounded(self, time, delay, floor):
        count = self.log.count_at(time) - delay
        self.read, self.phase = count, self._phase_of(count, time)
        self._seek_entries(count, time)
        self.mode = read_side.RUN
        return "ndf"

    monkeypatch.setattr(read_side.ReadSide, "_jump", unrounded)
    step = int(6.5 * FRAME_WORDS * line_period(0))
    run = PortRun(14, equal_regions(), {0: 700, 1: 400, 2: 1000},
                  writes=[(step, 0, 701), (step, 1, 402), (step, 2, 1003)])
    failures, _ = run.check()
    assert failures["phase"] and run.model_faults()


# ----------------------------------------------------------------------------
# Generated cases
# ----------------------------------------------------------------------------


def read_case_file(name):
    text = (CASES / name).read_text()
    assert text.startswith("# Generated by model/generate_cases.py")
    return text


@pytest.mark.parametrize("name", sorted(generate_cases.GENERATORS))
def test_cases_match_model(name):
    assert read_case_file(name) == generate_cases.GENERATORS[name]()


def crc_by_division(nibbles, polynomial):
    """CRC-8 as the remainder of the message times x^8 over the generator."""
    message = int("".join(f"{nibble:x}" for nibble in nibbles), 16) << 8
    generator = 0x100 | polynomial
    for bit in range(message.bit_length() - 1, 7, -1):
        if message >> bit & 1:
            message ^= generator << (bit - 8)
    return message


def crc_failures(polynomial):
    failures = []
    for line in read_case_file("crc8.txt").splitlines():
        if line.startswith("#"):
            continue
        nibbles, crc = line.split()
        values = [int(digit, 16) for digit in nibbles]
        if crc_by_division(values, polynomial) != int(crc, 16):
            failures.append(line)
    return failures


def test_crc8_vectors():
    assert not crc_failures(0x07)
    assert crc8([0] * 13 + [1]) == 0x07


def test_crc8_vectors_fail_with_wrong_polynomial():
    assert crc_failures(0x1D)


def parse_h4_cases():
    cases = []
    for line in read_case_file("h4_rewrite.txt").splitlines():
        if line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "case":
            cases.append({"name": words[1], "writes": {}})
        elif words[0] == "settings":
            cases[-1]["settings"] = H4Settings.from_registers(
                *(int(word, 16) for word in words[1:]))
        elif words[0] == "write":
            cases[-1]["writes"][int(words[1])] = H4Settings.from_registers(
                *(int(word, 16) for word in words[2:]))
        else:
            cases[-1][words[0]] = [int(word, 16) for word in words[1:]]
    return cases


def h4_failures(case):
    """Rule check of one outgoing H4 sequence, written apart from the
    model's rewriter."""
    failures = []
    received, sent = case["in"], case["out"]
    if [value & 0xF for value in received] != [value & 0xF for value in sent]:
        failures.append("MFI-1 changed")
    starts = [index for index, value in enumerate(sent)
              if value & 0xF == 8 and index + 16 <= len(sent)]
    for start in starts:
        settings = case["settings"]
        for index, written in sorted(case["writes"].items()):
            if index <= start:
                settings = written
        packet = {value & 0xF: value >> 4 for value in sent[start:start + 16]}
        source = {value & 0xF: value >> 4 for value in received[start:start + 16]}
        crc = crc_by_division([packet[mfi1] for mfi1 in
                               list(range(8, 16)) + list(range(6))], 0x07)
        if settings.corrupt_crc:
            crc ^= 0xFF
        if packet[6] << 4 | packet[7] != crc:
            failures.append(f"packet at {start}: CRC")
        fields = {2: (settings.rewrite_ctrl, settings.ctrl),
                  3: (settings.rewrite_gid, settings.gid),
                  8: (settings.rewrite_mst, settings.mst >> 4),
                  9: (settings.rewrite_mst, settings.mst & 0xF),
                  10: (settings.rewrite_rs_ack, settings.rs_ack),
                  14: (settings.rewrite_sq, settings.sq >> 4),
                  15: (settings.rewrite_sq, settings.sq & 0xF)}
        if start >= 8:
            previous = {value & 0xF: value >> 4 for value in received[start - 8:start]}
            mfi2 = ((previous[0] << 4 | previous[1]) + 1 + settings.mfi2_offset) & 0xFF
            fields[0] = (settings.rewrite_mfi2, mfi2 >> 4)
            fields[1] = (settings.rewrite_mfi2, mfi2 & 0xF)
        for mfi1 in (0, 1, 4, 5, 11, 12, 13):
            fields.setdefault(mfi1, (False, None))
        for mfi1, (rewrite, value) in fields.items():
            expected = value if rewrite else source[mfi1]
            if packet[mfi1] != expected:
                failures.append(f"packet at {start}: MFI-1 {mfi1}")
    return failures


@pytest.mark.parametrize("case", parse_h4_cases(), ids=lambda case: case["name"])
def test_h4_rewrite_cases(case):
    assert not h4_failures(case)


def test_h4_check_fails_when_event_applies_at_once():
    case = next(case for case in parse_h4_cases() if case["name"] == "event_mid_packet")
    assert not h4_failures(case)
    early = list(case["out"])
    early[14], early[15] = 0x2E, 0x2F             # SQ 0x22 straight after the write
    assert h4_failures(dict(case, out=early))


def parse_pointer_cases():
    cases = {}
    name = None
    for line in read_case_file("pointer_interpreter.txt").splitlines():
        if line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "case":
            name = words[1]
            cases[name] = []
        else:
            cases[name].append(words)
    return cases


def replay(frames):
    interpreter = PointerInterpreter()
    mismatches = []
    for h1, h2, kind, state, active, action in frames:
        got = interpreter.step(int(h1, 16), int(h2, 16))
        shown = "-" if interpreter.active is None else str(interpreter.active)
        if (interpreter.state, shown, got) != (state, active, action):
            mismatches.append((h1, h2, interpreter.state, shown, got))
    return mismatches


def test_pointer_interpreter_cases():
    cases = parse_pointer_cases()
    for name, frames in cases.items():
        assert not replay(frames), name

    # spot rules of the transition table
    final = {name: frames[-1] for name, frames in cases.items()}
    assert final["lop_to_norm"][3:] == ["NORM", "300", "none"]
    assert final["ais_three_frames"][3] == "AIS"
    assert cases["ais_three_frames"][5][5] == "outage"
    assert final["ais_twice_then_pointer"][3] == "NORM"
    assert final["invalid_eight_frames"][3:] == ["LOP", "300", "outage"]
    assert final["invalid_seven_frames"][3] == "NORM"
    assert cases["new_pointer_three_times"][5][4:] == ["500", "realign"]
    assert final["new_pointer_twice"][4] == "300"
    assert final["ais_then_ndf"][3:] == ["NORM", "40", "none"]
    assert final["ais_to_lop"][3] == "LOP"
    assert final["lop_to_ais"][3] == "AIS"
    assert final["ndf_ignored_in_lop"][3] == "LOP"
    assert cases["increment_above_782"][3][2] == "increment"


def test_pointer_cases_fail_on_wrong_expectation():
    frames = [list(line) for line in parse_pointer_cases()["increment"]]
    frames[3][4] = "300"
    assert replay(frames)


def delay_step_failures(rows):
    failures = []
    for delay, step, fill, kind, move, fill_after, before, after, j1 in rows:
        if kind != "ndf":
            failures.append(f"{delay}{step:+d}: no new data flag")
        if move % 3 or j1 != 3 * after or after != (before - move // 3) % 783:
            failures.append(f"{delay}{step:+d}: J1 off a pointer position")
        if abs(fill_after - (delay + step)) > 1:
            failures.append(f"{delay}{step:+d}: fill {fill_after}")
        if fill_after != fill - move:
            failures.append(f"{delay}{step:+d}: read count moved {move}")
    return failures


def delay_step_rows():
    rows = []
    for line in read_case_file("delay_steps.txt").splitlines():
        if line.startswith("#"):
            continue
        words = line.split()
        rows.append((int(words[0]), int(words[1]), int(words[2]), words[3],
                     *(int(word) for word in words[4:])))
    return rows


def test_delay_steps():
    rows = delay_step_rows()
    assert {row[1] for row in rows} >= {1, 2, 3}
    assert not delay_step_failures(rows)


def test_delay_step_check_fails_on_unrounded_move():
    rows = delay_step_rows()
    bad = [row[:4] + (row[4] - 1, row[5] + 1) + row[6:] for row in rows[:3]]
    assert delay_step_failures(bad)


def decision_failures(rule):
    failures = []
    for line in read_case_file("pointer_decisions.txt").splitlines():
        if line.startswith("#"):
            continue
        delay, fill, kind = line.split()
        if rule(int(delay), int(fill)) != kind:
            failures.append(line)
    return failures


def sampled_rule(offset):
    def rule(delay, fill):
        if fill + offset >= delay + 3:
            return "decrement"
        if fill + offset <= delay - 3:
            return "increment"
        return "normal"
    return rule


def test_pointer_decisions():
    assert not decision_failures(sampled_rule(6))


def test_pointer_decision_check_fails_without_offset():
    assert decision_failures(sampled_rule(0))


SPECIFIED_RANGES = {4: (24, 26, None), 512: (24, 4090, 0.218), 2036: (24, 16282, 0.866)}


def delay_range_failures(table):
    failures = []
    for words, (low, high, milliseconds) in SPECIFIED_RANGES.items():
        row = table[words]
        if (int(row[0]), int(row[1])) != (low, high):
            failures.append(words)
        if milliseconds and round(float(row[2]) / 1000, 3) != milliseconds:
            failures.append(words)
    return failures


def delay_range_table():
    table = {}
    for line in read_case_file("delay_range.txt").splitlines():
        if not line.startswith("#"):
            words = line.split()
            table[int(words[0])] = words[1:]
    return table


def test_delay_range_table():
    table = delay_range_table()
    assert not delay_range_failures(table)
    assert table[3] == ["none"] * 3


def test_delay_range_check_fails_on_wrong_table():
    table = delay_range_table()
    table[512] = ["24", "4096", "217.9"]
    assert delay_range_failures(table)


def firing_failures(rule):
    failures = []
    for line in read_case_file("event_firing.txt").splitlines():
        if line.startswith("#"):
            continue
        count, event, fires = (int(word) for word in line.split())
        if rule(count, event) != bool(fires):
            failures.append(line)
    return failures


def test_event_firing():
    assert not firing_failures(lambda count, event: (count - event) % 65536 < 32768)
    assert event_due(3, 3) and not event_due(2, 3)


def test_event_firing_check_fails_on_plain_compare():
    assert firing_failures(lambda count, event: count >= event)


def test_scheduler_fires_in_order_and_stops_at_head():
    events = [Event(5, 0, 0, 100), Event(7, 1, 0, 200), Event(6, 2, 0, 300)]
    scheduler = EventScheduler(events)
    assert scheduler.fire(4) == []
    assert scheduler.fire(6) == events[:1]
    assert scheduler.fire(7) == events[1:]
    assert scheduler.head == 3
    assert Event.decode(events[1].encode()) == events[1]


def test_same_cycle_writes():
    port = PortModel()
    port.write(100, CTX_DELAY, 500)
    port.write(100, CTX_DELAY, 900, event=True)
    assert port.value_at(CTX_DELAY, 100) == 0
    assert port.value_at(CTX_DELAY, 101) == 500
    assert port.written_between(CTX_DELAY, 100, 101)
    assert not port.written_between(CTX_DELAY, 0, 100)

    # a map write is a jump even with an unchanged value
    port.write(100, AU4_MAP + 3, 0)
    assert port.delay_written(3, 100, 101) and not port.delay_written(3, 101, 200)


# ----------------------------------------------------------------------------
# Receive word level
# ----------------------------------------------------------------------------


def test_frame_alignment_and_parity():
    sources = standard_sources(seed=5)
    line = Stm16Source(sources)
    frames = [line.next_frame()[0] for _ in range(2)]
    words = np.concatenate([frame_to_words(frame) for frame in frames])
    sofs = np.zeros(len(words), dtype=int)
    sofs[0] = sofs[FRAME_WORDS] = 1
    parities = [odd_parity(word, sof) for word, sof in zip(words, sofs)]
    parities[100] ^= 1

    # 500 words of noise ahead of the first frame start, then a frame start
    # 40 words early in the second frame
    noise = list(range(500))
    sofs_in = [0] * 500 + list(sofs)
    sofs_in[500 + FRAME_WORDS - 40] = 1
    port = PortModel()
    for au4 in range(16):
        port.write(CONFIGURED, AU4_REGION + au4, (au4 // 4) * 512 | 512 << 16)
    port.receive_words(noise + list(words), sofs_in,
                       [odd_parity(word, 0) for word in noise] + parities,
                       0, line.period)
    assert port.aligner.parity_errors == 2
    assert port.aligner.frame_errors == 2


def test_frame_error_resets_receive_direction():
    """A frame start in mid frame ends every write stream at a word boundary
    and returns every interpreter to LOP."""
    sources = standard_sources(seed=6)
    line = Stm16Source(sources)
    words = np.concatenate([frame_to_words(line.next_frame()[0]) for _ in range(4)])
    sofs = np.zeros(len(words), dtype=int)
    sofs[::FRAME_WORDS] = 1
    misplaced = 3 * FRAME_WORDS + 5000
    sofs[misplaced] = 1
    port = PortModel()
    for au4 in range(16):
        port.write(CONFIGURED, AU4_REGION + au4, (au4 // 4) * 512 | 512 << 16)
    parities = [odd_parity(word, sof) for word, sof in zip(words, sofs)]
    port.receive_words(words, sofs, parities, 0, line.period)
    assert port.aligner.frame_errors == 1
    error_time = misplaced * line.period
    for writer in port.writers:
        log = writer.log
        assert writer.interpreter.state == "LOP"
        assert log.entries and len(log.data) % 8 == 0
        assert len(log.data) > 2349 and log.times[-1] < error_time
