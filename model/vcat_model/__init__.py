# ============================================================================
# __init__.py : Waterline-VCAT port reference model
# ============================================================================
from .frame import (AU4_COUNT, AU4_SLOTS, FRAME_BYTES, FRAME_WORDS, VC4_BYTES,
                    frame_to_words, odd_parity, words_to_frame)
from .pointer import PointerInterpreter, classify
from .poh import H4Settings, PohRewriter, bip8, crc8
from .memory import Region, clamp_delay, delay_range
from .write_side import RealignmentEntry, WriteLog, WriteSide
from .read_side import ReadSide
from .events import Event, EventScheduler, event_due
from .port import FrameAligner, PortModel, TxFrame, tx_words
