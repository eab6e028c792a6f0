# ============================================================================
# memory.py : lane regions and the delay range they allow
# ============================================================================
from dataclasses import dataclass

LANE_WORDS   = 2048
WORD_BYTES   = 8
MIN_REGION   = 4
MIN_DELAY    = 24
DELAY_BELOW  = 6        # 8S - 6 is the largest set delay
FETCH_MARGIN = 9        # lowest fill that the read side can work from


@dataclass(frozen=True)
class Region:
    base: int = 0
    size: int = 0

    @property
    def present(self):
        return self.size >= MIN_REGION

    @property
    def byte_size(self):
        return WORD_BYTES * self.size if self.present else 0

    @classmethod
    def from_register(cls, value):
        return cls(base=value & 0x7FF, size=(value >> 16) & 0x7FF)


def delay_range(size):
    """Lowest and highest set delay in bytes for a region of size words."""
    if size < MIN_REGION:
        return None
    return MIN_DELAY, WORD_BYTES * size - DELAY_BELOW


def clamp_delay(delay, size):
    low, high = delay_range(size)
    return min(max(delay, low), high)


def check_regions(regions, lanes=4):
    """Raise ValueError if any two present regions of a lane overlap or a
    region runs past the end of its SRAM."""
    for lane in range(lanes):
        spans = []
        for au4 in range(lane, len(regions), lanes):
            region = regions[au4]
            if not region.present:
                continue
            if region.base + region.size > LANE_WORDS:
                raise ValueError(f"AU-4 {au4} region runs past word {LANE_WORDS - 1}")
            spans.append((region.base, region.base + region.size, au4))
        spans.sort()
        for (_, end, first), (start, _, second) in zip(spans, spans[1:]):
            if start < end:
                raise ValueError(f"regions of AU-4 {first} and {second} overlap")


def microseconds(delay):
    """Delay in microseconds, at 2349 bytes in 125 us."""
    return delay * 125.0 / 2349
