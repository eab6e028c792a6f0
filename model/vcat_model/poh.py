# ============================================================================
# poh.py : H4 rewrite, control packet CRC-8 and B3
# ============================================================================
from dataclasses import dataclass
from functools import reduce

from .frame import B3_PHASE, H4_PHASE

CRC_POLYNOMIAL = 0x07                          # x^8 + x^2 + x + 1
PACKET_START   = 8
PACKET_ORDER   = tuple(range(8, 16)) + tuple(range(0, 6))
CRC_HIGH       = 6
CRC_LOW        = 7

# ----------------------------------------------------------------------------
# Parity and CRC
# ----------------------------------------------------------------------------


def bip8(data):
    """Even bit-interleaved parity of a byte string."""
    return reduce(lambda left, right: left ^ right, data, 0)


def crc8(nibbles, polynomial=CRC_POLYNOMIAL):
    crc = 0
    for nibble in nibbles:
        for bit in (3, 2, 1, 0):
            feedback = (crc >> 7) ^ ((nibble >> bit) & 1)
            crc = (crc << 1) & 0xFF
            if feedback:
                crc ^= polynomial
    return crc


# ----------------------------------------------------------------------------
# Settings of one context
# ----------------------------------------------------------------------------


@dataclass(frozen=True)
class H4Settings:
    rewrite_mfi2:   bool = False
    rewrite_sq:     bool = False
    rewrite_ctrl:   bool = False
    rewrite_gid:    bool = False
    rewrite_mst:    bool = False
    rewrite_rs_ack: bool = False
    corrupt_crc:    bool = False
    sq:             int = 0
    ctrl:           int = 0
    gid:            int = 0
    mst:            int = 0
    rs_ack:         int = 0
    mfi2_offset:    int = 0

    @classmethod
    def from_registers(cls, control, values, mfi):
        return cls(rewrite_mfi2=bool(control & 0x01),
                   rewrite_sq=bool(control & 0x02),
                   rewrite_ctrl=bool(control & 0x04),
                   rewrite_gid=bool(control & 0x08),
                   rewrite_mst=bool(control & 0x10),
                   rewrite_rs_ack=bool(control & 0x20),
                   corrupt_crc=bool(control & 0x100),
                   sq=values & 0xFF,
                   ctrl=(values >> 8) & 0xF,
                   gid=(values >> 12) & 0x1,
                   mst=(values >> 16) & 0xFF,
                   rs_ack=(values >> 24) & 0x1,
                   mfi2_offset=mfi & 0xFF)

    def registers(self):
        control = (self.rewrite_mfi2 | self.rewrite_sq << 1 | self.rewrite_ctrl << 2
                   | self.rewrite_gid << 3 | self.rewrite_mst << 4
                   | self.rewrite_rs_ack << 5 | self.corrupt_crc << 8)
        values = (self.sq | self.ctrl << 8 | self.gid << 12 | self.mst << 16
                  | self.rs_ack << 24)
        return control, values, self.mfi2_offset

    def field(self, mfi1):
        """Rewritten nibble for an MFI-1 value, or None if it passes."""
        if mfi1 in (2,) and self.rewrite_ctrl:
            return self.ctrl
        if mfi1 == 3 and self.rewrite_gid:
            return self.gid
        if mfi1 in (8, 9) and self.rewrite_mst:
            return self.mst >> 4 if mfi1 == 8 else self.mst & 0xF
        if mfi1 == 10 and self.rewrite_rs_ack:
            return self.rs_ack
        if mfi1 in (14, 15) and self.rewrite_sq:
            return self.sq >> 4 if mfi1 == 14 else self.sq & 0xF
        return None


PASS_ALL = None

# ----------------------------------------------------------------------------
# Path overhead of one outgoing AU-4
# ----------------------------------------------------------------------------


class PohRewriter:
    """Rewrites H4 and B3 of the VC-4 bytes that one AU-4 sends. pending is a
    function of time giving the context's pending settings, or None for an
    AU-4 without a context."""

    def __init__(self, pending=lambda time: None):
        self.pending = pending
        self.active = H4Settings()
        self.parity = 0
        self.last_parity = 0
        self.restart()

    def restart(self):
        """Forget the H4 sequence and B3 history after a new data flag."""
        self.expected_mfi1 = None
        self.received_high = None
        self.received_mfi2 = None
        self.sent_mfi2 = None
        self.packet = None

    def byte(self, value, phase, time):
        if phase == 0:
            self.last_parity = self.parity
            self.parity = 0
        elif phase == B3_PHASE:
            value = self.last_parity
        elif phase == H4_PHASE:
            value = self.h4(value, time)
        self.parity ^= value
        return value

    # H4
    def h4(self, value, time):
        mfi1 = value & 0xF
        nibble = value >> 4
        in_sequence = self.expected_mfi1 == mfi1
        self.expected_mfi1 = (mfi1 + 1) & 0xF
        if not in_sequence:
            self.received_high = None
            self.received_mfi2 = None
            self.packet = None

        if mfi1 == PACKET_START:
            settings = self.pending(time)
            self.active = settings if settings is not None else PASS_ALL
            self.packet = []
        active = self.active

        # multiframe indicator 2
        if mfi1 == 0:
            self.received_high = nibble
            self.sent_mfi2 = None
            if active and active.rewrite_mfi2 and self.received_mfi2 is not None:
                self.sent_mfi2 = (self.received_mfi2 + 1 + active.mfi2_offset) & 0xFF
            if self.sent_mfi2 is not None:
                nibble = self.sent_mfi2 >> 4
        elif mfi1 == 1:
            if self.received_high is not None:
                self.received_mfi2 = (self.received_high << 4) | nibble
            if self.sent_mfi2 is not None:
                nibble = self.sent_mfi2 & 0xF
        elif mfi1 in (CRC_HIGH, CRC_LOW):
            if self.packet is not None and len(self.packet) == len(PACKET_ORDER):
                crc = crc8(self.packet)
                if active and active.corrupt_crc:
                    crc ^= 0xFF
                nibble = crc >> 4 if mfi1 == CRC_HIGH else crc & 0xF
        elif active:
            field = active.field(mfi1)
            if field is not None:
                nibble = field

        if self.packet is not None and mfi1 in PACKET_ORDER:
            self.packet.append(nibble)
        return (nibble << 4) | mfi1
