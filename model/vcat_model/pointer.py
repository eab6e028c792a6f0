# ============================================================================
# pointer.py : AU-4 pointer interpreter of the receive engine
# ============================================================================
from .frame import (I_BITS, D_BITS, NDF_ENABLED, NDF_NORMAL, POINTER_MAX,
                    POINTER_COUNT, pointer_value)

NORM, AIS, LOP = "NORM", "AIS", "LOP"

# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------


def _near(nibble, target):
    return bin((nibble ^ target) & 0xF).count("1") <= 1


def _differing(value, active, mask):
    return bin((value ^ active) & mask).count("1")


def classify(h1, h2, active=None):
    """Class of one H1/H2 pair: ais, ndf, increment, decrement, normal or
    invalid.

    Increment and decrement are only reported against an active pointer.
    They are tested before the 0 to 782 range because inverting the I or D
    bits of a valid pointer can give a value above 782 (85 gives 1023), and
    such a justification must still be seen.
    """
    if h1 == 0xFF and h2 == 0xFF:
        return "ais"
    nnnn = h1 >> 4
    value = pointer_value(h1, h2)
    if _near(nnnn, NDF_ENABLED):
        return "ndf" if value <= POINTER_MAX else "invalid"
    if not _near(nnnn, NDF_NORMAL):
        return "invalid"
    if active is not None and value != active:
        i_diff = _differing(value, active, I_BITS)
        d_diff = _differing(value, active, D_BITS)
        if i_diff >= 3 and d_diff <= 2:
            return "increment"
        if d_diff >= 3 and i_diff <= 2:
            return "decrement"
    return "normal" if value <= POINTER_MAX else "invalid"


# ----------------------------------------------------------------------------
# State machine
# ----------------------------------------------------------------------------


class PointerInterpreter:
    """One AU-4's interpreter. step() is called once a frame with H1 and H2
    and returns the action for the write side: none, increment, decrement,
    realign, resume or outage."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.state = LOP
        self.active = None
        self.ais_count = 0
        self.bad_count = 0
        self.same_value = None
        self.same_count = 0
        self.events = []

    def _count(self, kind, value):
        if kind == "ais":
            self.ais_count += 1
        else:
            self.ais_count = 0

        if kind == "normal":
            if value == self.same_value:
                self.same_count += 1
            else:
                self.same_value, self.same_count = value, 1
        else:
            self.same_value, self.same_count = None, 0

    def step(self, h1, h2):
        value = pointer_value(h1, h2)
        active = self.active if self.state == NORM else None
        kind = classify(h1, h2, active)
        self.events = []

        if kind == "normal" and self.state == NORM and value == self.active:
            self._count("equal", value)
            self.bad_count = 0
            return "none"

        self._count(kind, value)

        if self.state == NORM:
            return self._norm(kind, value)
        if self.state == AIS:
            return self._ais(kind, value)
        return self._lop(kind, value)

    # NORM
    def _norm(self, kind, value):
        if kind in ("increment", "decrement"):
            self.bad_count = 0
            step = 1 if kind == "increment" else -1
            self.active = (self.active + step) % POINTER_COUNT
            self.events.append(kind)
            return kind
        if kind == "ndf":
            self.bad_count = 0
            self.active = value
            self.events.append("new data")
            return "realign"
        if kind == "ais":
            self.bad_count = 0
            if self.ais_count >= 3:
                return self._enter(AIS)
            return "none"

        # invalid, or a normal pointer that differs from the active one
        self.bad_count += 1
        if kind == "normal" and self.same_count >= 3:
            self.bad_count = 0
            self.active = value
            return "realign"
        if self.bad_count >= 8:
            return self._enter(LOP)
        return "none"

    # AIS
    def _ais(self, kind, value):
        if kind == "ndf":
            self.events.append("new data")
            return self._accept(value)
        if kind == "normal" and self.same_count >= 3:
            return self._accept(value)
        if kind != "invalid":
            self.bad_count = 0
            return "none"
        self.bad_count += 1
        if self.bad_count >= 8:
            return self._enter(LOP, outage=False)
        return "none"

    # LOP
    def _lop(self, kind, value):
        self.bad_count = 0
        if kind == "normal" and self.same_count >= 3:
            self.events.append("new data")
            return self._accept(value)
        if kind == "ais" and self.ais_count >= 3:
            return self._enter(AIS, outage=False)
        return "none"

    def _accept(self, value):
        self.state = NORM
        self.active = value
        self.bad_count = 0
        self.same_value, self.same_count = None, 0
        return "resume"

    def _enter(self, state, outage=True):
        self.state = state
        self.bad_count = 0
        self.same_value, self.same_count = None, 0
        self.events.append("entered " + state)
        return "outage" if outage else "none"
