# ============================================================================
# frame.py : STM-16 frame geometry, byte lanes and pointer row
# ============================================================================
import numpy as np

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
AU4_COUNT        = 16
LANES            = 4
ROWS             = 9
COLUMNS          = 270          # columns of one AU-4
OVERHEAD_COLUMNS = 9
PAYLOAD_COLUMNS  = 261
ROW_BYTES        = AU4_COUNT * COLUMNS
ROW_WORDS        = ROW_BYTES // LANES
FRAME_BYTES      = ROWS * ROW_BYTES
FRAME_WORDS      = ROWS * ROW_WORDS
AU4_SLOTS        = ROWS * COLUMNS        # bytes of one AU-4 in a frame
POINTER_ROW      = 3

VC4_BYTES        = 2349
POINTER_MAX      = 782
POINTER_COUNT    = 783
B3_PHASE         = 261
H4_PHASE         = 1305

# payload positions carried before the next frame starts
POSITIONS_IN_FRAME = (ROWS - POINTER_ROW) * PAYLOAD_COLUMNS

# ----------------------------------------------------------------------------
# Pointer row
# ----------------------------------------------------------------------------
NDF_NORMAL   = 0b0110
NDF_ENABLED  = 0b1001
SS_BITS      = 0b10
Y_BYTE       = 0x9B
ONES_BYTE    = 0xFF
I_BITS       = 0b1010101010
D_BITS       = 0b0101010101

H1_COLUMN    = 0
H2_COLUMN    = 3
H3_COLUMNS   = (6, 7, 8)


def pointer_bytes(value, ndf=False):
    """H1 and H2 of a pointer value, with the new data flag if asked."""
    nnnn = NDF_ENABLED if ndf else NDF_NORMAL
    h1 = (nnnn << 4) | (SS_BITS << 2) | ((value >> 8) & 0x3)
    return h1, value & 0xFF


def pointer_value(h1, h2):
    return ((h1 & 0x3) << 8) | h2


def pointer_row(h1, h2, h3=(0, 0, 0)):
    """The nine overhead bytes of one AU-4 in the pointer row."""
    return bytes((h1, Y_BYTE, Y_BYTE, h2, ONES_BYTE, ONES_BYTE)) + bytes(h3)


AIS_ROW = bytes([ONES_BYTE] * OVERHEAD_COLUMNS)

# ----------------------------------------------------------------------------
# Positions and times
# ----------------------------------------------------------------------------


def slot(row, column):
    """Index of a byte in the 2430 bytes of one AU-4 (frame[au4::16])."""
    return row * COLUMNS + column


def payload_slots(first_row, last_row):
    """Slots of the payload columns of rows first_row to last_row."""
    slots = []
    for row in range(first_row, last_row + 1):
        base = row * COLUMNS + OVERHEAD_COLUMNS
        slots.extend(range(base, base + PAYLOAD_COLUMNS))
    return slots


HEAD_SLOTS = payload_slots(0, POINTER_ROW - 1)      # positions 1566 to 2348
BODY_SLOTS = payload_slots(POINTER_ROW, ROWS - 1)   # positions 0 to 1565

# ----------------------------------------------------------------------------
# Words and parity
# ----------------------------------------------------------------------------


def frame_to_words(frame):
    """32-bit words of a frame, byte 4c+l of a row on lane l of word c."""
    return np.frombuffer(bytes(frame), dtype="<u4").copy()


def words_to_frame(words):
    return bytearray(np.asarray(words, dtype="<u4").tobytes())


def odd_parity(*fields):
    """Bit that makes the number of ones over the fields and itself odd."""
    ones = sum(bin(int(field)).count("1") for field in fields)
    return 1 - (ones & 1)
