import collections
import zlib

import numpy as np

from . import fixed

# FRAME SYMBOLS
IDLE = 0x00FF
SOB = 0x0FFF
DATA = 0x000F
SYMBOLS = (IDLE, SOB, DATA)

# Word of every data lane in an IDLE group, bit 0 first
TRAINING = 0xF2A4

# BLOCK SIZES
WORDS_PER_GROUP = 5
BEATS_PER_GROUP = 4
BEAT_BITS = 40
LANES = 10
PILOT_BLOCK_WORDS = 260
OUTPUT_BLOCK_WORDS = 515
REPORT_BLOCK_WORDS = 260
NUM_PILOTS = 256
NUM_OUTPUTS = 512
NUM_REPORT_WORDS = 256

# QUALITY REPORT
LAYERS = 8
SUBBANDS = 16
ENTRY_BITS = 36
MANTISSA_BITS = 13

CRC_RESIDUE = 0xDEBB20E3
WORD_MASK = 0xFFFFFFFF

PilotHeader = collections.namedtuple("PilotHeader", "num al first reserved")
OutputHeader = collections.namedtuple("OutputHeader",
                                      "num al stale noest set calset block_type reserved")
ReportWord = collections.namedtuple("ReportWord", "code count k subband layer reserved")


# CRC
def _bytes(words):
    return b"".join((int(w) & WORD_MASK).to_bytes(4, "little") for w in words)


def crc32_words(words):
    """CRC-32 (zlib) over the words, low byte first."""
    return zlib.crc32(_bytes(words)) & WORD_MASK


def crc_register(words):
    """CRC register after the words, before the final XOR."""
    return crc32_words(words) ^ WORD_MASK


def crc_residue_ok(words):
    """True when the words, CRC word included, leave the residue 0xDEBB20E3."""
    return crc_register(words) == CRC_RESIDUE


# BLOCKS
def _payload(values, count):
    if len(values) == 2:
        words = fixed.pack(values[0], values[1], 16)
    else:
        words = np.asarray(values, dtype=np.int64) & WORD_MASK
    words = [int(w) for w in np.ravel(words)]
    if len(words) != count:
        raise ValueError("payload has %d words, expected %d" % (len(words), count))
    return words


def _seal(words, total):
    words = words + [crc32_words(words)]
    return words + [0] * (total - len(words))


def pilot_header(num, al, first):
    return ((num & 0xFFFF) << 16) | ((al & 0xFF) << 8) | (1 if first else 0)


def output_header(num, al, stale, noest, set_index, calset):
    return (((num & 0xFFFF) << 16) | ((al & 0xFF) << 8) | ((1 if stale else 0) << 7)
            | ((1 if noest else 0) << 6) | ((set_index & 7) << 3) | ((calset & 1) << 2))


def pilot_block(num, al, first, pilots):
    """260 words. pilots is (y_i, y_q) or 256 packed {Q, I} words."""
    words = [pilot_header(num, al, first)] + _payload(pilots, NUM_PILOTS)
    return _seal(words, PILOT_BLOCK_WORDS)


def output_block(num, al, stale, noest, set_index, calset, z):
    """515 words. z is (z_i, z_q) or 512 packed words, ignored and sent as zero
    when noest is set."""
    if noest:
        payload = [0] * NUM_OUTPUTS
    else:
        payload = _payload(z, NUM_OUTPUTS)
    words = [output_header(num, al, stale, noest, set_index, calset)] + payload
    return _seal(words, OUTPUT_BLOCK_WORDS)


def report_header(num):
    return ((num & 0xFFFF) << 16) | 1


def is_report(header):
    return bool(header & 1)


def float_code(x):
    """{e[2:0], m[12:0]} with e the smallest exponent for which x < 2**(13 + 4e)
    and m = x >> 4e, truncated."""
    x = int(x)
    if not 0 <= x < 1 << ENTRY_BITS:
        raise ValueError("entry %d is not a 36-bit unsigned value" % x)
    exponent = 0
    while x >> (MANTISSA_BITS + 4 * exponent):
        exponent += 1
    return (exponent << MANTISSA_BITS) | (x >> (4 * exponent))


def float_value(code):
    return (code & ((1 << MANTISSA_BITS) - 1)) << (4 * (code >> MANTISSA_BITS))


def report_index(layer, subband, k):
    """Payload position of an entry, word 1 + index of the block."""
    return 32 * layer + 2 * subband + k


def report_word(layer, subband, k, entry, count):
    if not 0 <= count <= 32:
        raise ValueError("antenna count %d out of range" % count)
    return (float_code(entry) | (count << 16) | (k << 22) | (subband << 23) | (layer << 27))


def report_block(num, power, residual, counts):
    """260 words. power and residual are the entries [layer][subband] and
    counts the contributing antennas of each layer."""
    payload = [0] * NUM_REPORT_WORDS
    for layer in range(LAYERS):
        for subband in range(SUBBANDS):
            for k, entries in enumerate((power, residual)):
                payload[report_index(layer, subband, k)] = report_word(
                    layer, subband, k, entries[layer][subband], counts[layer])
    return _seal([report_header(num)] + payload, REPORT_BLOCK_WORDS)


def parse_report_word(word):
    return ReportWord(code=word & 0xFFFF, count=(word >> 16) & 0x3F, k=(word >> 22) & 1,
                      subband=(word >> 23) & 15, layer=(word >> 27) & 7, reserved=word >> 30)


def parse_pilot_header(word):
    return PilotHeader(num=(word >> 16) & 0xFFFF, al=(word >> 8) & 0xFF,
                       first=word & 1, reserved=(word >> 1) & 0x7F)


def parse_output_header(word):
    return OutputHeader(num=(word >> 16) & 0xFFFF, al=(word >> 8) & 0xFF,
                        stale=(word >> 7) & 1, noest=(word >> 6) & 1,
                        set=(word >> 3) & 7, calset=(word >> 2) & 1,
                        block_type=word & 1, reserved=(word >> 1) & 1)


def output_link_words(header):
    """Length of a block on the output link, from its header word."""
    return REPORT_BLOCK_WORDS if is_report(header) else OUTPUT_BLOCK_WORDS


def block_crc_ok(words):
    """Residue check over header, payload and CRC word of a pilot, output or
    report block. A report has the length of a pilot block."""
    if len(words) == PILOT_BLOCK_WORDS:
        return crc_residue_ok(words[:NUM_PILOTS + 2])
    if len(words) == OUTPUT_BLOCK_WORDS:
        return crc_residue_ok(words[:NUM_OUTPUTS + 2])
    raise ValueError("block of %d words" % len(words))


# GROUP FRAMING
def rotate16(symbol, amount):
    amount %= 16
    return ((symbol << amount) | (symbol >> (16 - amount))) & 0xFFFF


def group_beats(words, symbol):
    """Four beats (data[39:0], frame[3:0]) of one group of five words."""
    value = 0
    for k, word in enumerate(words):
        value |= (int(word) & WORD_MASK) << (32 * k)
    return [((value >> (BEAT_BITS * b)) & ((1 << BEAT_BITS) - 1), (symbol >> (4 * b)) & 15)
            for b in range(BEATS_PER_GROUP)]


def idle_group():
    """IDLE on the frame lane and the training word on every data lane."""
    beats = []
    for b in range(BEATS_PER_GROUP):
        nibble = (TRAINING >> (4 * b)) & 15
        beats.append((sum(nibble << (4 * lane) for lane in range(LANES)), (IDLE >> (4 * b)) & 15))
    return beats


def groups_from_words(words):
    """Groups of a block, SOB on the first and DATA on every later group."""
    if len(words) % WORDS_PER_GROUP:
        raise ValueError("block of %d words is not whole groups" % len(words))
    groups = []
    for start in range(0, len(words), WORDS_PER_GROUP):
        symbol = SOB if start == 0 else DATA
        groups.append(group_beats(words[start:start + WORDS_PER_GROUP], symbol))
    return groups


def group_symbol(group):
    return sum(frame << (4 * b) for b, (_, frame) in enumerate(group))


def group_words(group):
    value = sum(data << (BEAT_BITS * b) for b, (data, _) in enumerate(group))
    return [(value >> (32 * k)) & WORD_MASK for k in range(WORDS_PER_GROUP)]


def words_from_groups(groups):
    """Inverse of groups_from_words: (words, frame symbols)."""
    words = []
    symbols = []
    for group in groups:
        words += group_words(group)
        symbols.append(group_symbol(group))
    return words, symbols


def beat_lanes(data):
    """Nibble of each data lane in a beat, bit k sent at time k."""
    return [(data >> (4 * lane)) & 15 for lane in range(LANES)]
