# ============================================================================
# events.py : event list entries and the scheduler's firing rule
# ============================================================================
from dataclasses import dataclass

EVENTS_PER_PORT = 128
COUNT_MODULUS   = 1 << 16
COUNT_HALF      = 1 << 15

CONTEXT_BASE    = 0x100
CONTEXT_STRIDE  = 8


def event_due(count, event_count):
    """True once the multiframe count has reached the event's count."""
    return (count - event_count) % COUNT_MODULUS < COUNT_HALF


@dataclass(frozen=True)
class Event:
    count: int
    context: int
    register: int
    data: int

    def encode(self):
        return ((self.count & 0xFFFF) << 48 | (self.context & 0xF) << 40
                | (self.register & 0x7) << 32 | (self.data & 0xFFFFFFFF))

    @classmethod
    def decode(cls, word):
        return cls(count=(word >> 48) & 0xFFFF, context=(word >> 40) & 0xF,
                   register=(word >> 32) & 0x7, data=word & 0xFFFFFFFF)

    @property
    def address(self):
        """Port register address that firing writes."""
        return CONTEXT_BASE + CONTEXT_STRIDE * self.context + self.register


class EventScheduler:
    """One port's share of the event list, with its head and end indices."""

    def __init__(self, events=(), head=0, end=None, enabled=True):
        self.events = list(events) + [None] * (EVENTS_PER_PORT - len(events))
        self.head = head
        self.end = len(events) if end is None else end
        self.enabled = enabled

    def fire(self, count):
        """Events that fire at this multiframe count, in list order."""
        fired = []
        while self.enabled and self.head < self.end:
            event = self.events[self.head]
            if not event_due(count, event.count):
                break
            fired.append(event)
            self.head += 1
        return fired
