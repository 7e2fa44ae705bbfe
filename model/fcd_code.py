# =============================================================================
# fcd_code.py    Tuple generator, precode rows and systematic index
# =============================================================================

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

K_MAX = 320
MAX_INACTIVE = 64
SCHED_WORDS = 1024
OPS_PER_WORD = 6

HASH_ROUNDS = 9
ROUND_CONSTANTS = (0x9E37, 0x79B9, 0x7F4A, 0x7C15, 0xF39C,
                   0xC060, 0x5CED, 0xC834, 0x1082)

# Degree d is 1 + the number of thresholds at or below the 16-bit draw.
DEGREE_THRESHOLDS = (1966, 33423, 43909, 49807, 54395, 57672)

DENSE_WEIGHT_LOG = 5
DENSE_WEIGHT = 1 << DENSE_WEIGHT_LOG

LT_DOMAIN = 0
DENSE_DOMAIN = 1


# -----------------------------------------------------------------------------
# Block sizes
# -----------------------------------------------------------------------------

def ldpc_rows(k):
    if k <= 128:
        return 16
    return 32


def dense_rows(k):
    return 10


def columns(k):
    return k + ldpc_rows(k) + dense_rows(k)


# -----------------------------------------------------------------------------
# Hash
# -----------------------------------------------------------------------------

def rotl16(value, amount):
    return ((value << amount) | (value >> (16 - amount))) & 0xFFFF


def hash_word(index, domain, key, draw):
    u = index & 0xFFFF
    v = ((domain & 1) << 15) | ((key & 0x1FF) << 6) | (draw & 0x3F)
    for constant in ROUND_CONSTANTS[:HASH_ROUNDS]:
        f = (rotl16(u, 1) & rotl16(u, 8)) ^ rotl16(u, 2)
        u, v = v ^ f ^ constant, u
    return (u << 16) | v


def degree_of(word):
    low = word & 0xFFFF
    degree = 1
    for threshold in DEGREE_THRESHOLDS:
        if low >= threshold:
            degree += 1
    return degree


def scale(word, span):
    return ((word >> 16) * span) >> 16


# -----------------------------------------------------------------------------
# LT rows
# -----------------------------------------------------------------------------

def lt_key(k, symbol_id):
    return SYSTEMATIC_INDEX[k] if symbol_id < k else 0


def lt_tuple(k, symbol_id):
    span = columns(k)
    key = lt_key(k, symbol_id)
    degree = degree_of(hash_word(symbol_id, LT_DOMAIN, key, 0))
    chosen = []
    for draw in range(degree):
        column = scale(hash_word(symbol_id, LT_DOMAIN, key, draw), span)
        while column in chosen:
            column = column + 1
            if column == span:
                column = 0
        chosen.append(column)
    return chosen


# -----------------------------------------------------------------------------
# LDPC rows
# -----------------------------------------------------------------------------

def ldpc_rows_of_column(k, column):
    s = ldpc_rows(k)
    shift = s.bit_length() - 1
    block = column >> shift
    base = column & (s - 1)
    step = (2 * block + 1) & (s - 1)
    return sorted((base, (base + step) & (s - 1), (base + 3 * step) & (s - 1)))


def ldpc_row(k, row):
    s = ldpc_rows(k)
    shift = s.bit_length() - 1
    result = []
    for block in range((k + s - 1) >> shift):
        step = (2 * block + 1) & (s - 1)
        for base in sorted((row & (s - 1), (row - step) & (s - 1), (row - 3 * step) & (s - 1))):
            column = (block << shift) | base
            if column < k:
                result.append(column)
    result.append(k + row)
    return result


# -----------------------------------------------------------------------------
# Dense rows
# -----------------------------------------------------------------------------

def dense_row(k, row):
    span = k + ldpc_rows(k)
    result = []
    for segment in range(DENSE_WEIGHT):
        start = (segment * span) >> DENSE_WEIGHT_LOG
        length = ((segment + 1) * span >> DENSE_WEIGHT_LOG) - start
        if length == 0:
            continue
        word = hash_word(row, DENSE_DOMAIN, 0, segment)
        result.append(start + scale(word, length))
    result.append(span + row)
    return result


# -----------------------------------------------------------------------------
# Systematic index
# -----------------------------------------------------------------------------

SYSTEMATIC_INDEX = (
     0,  # K = 0 is unused
     0,  0, 12,  6,  0, 25, 12, 42,  4,  4,  5, 34,  4,  0,  9,  6,  # K = 1 to 16
     6,  5,  2,  4,  2,  1,  5,  7,  0,  0,  0,  3,  6,  0,  3,  0,  # K = 17 to 32
     7,  3,  4, 11,  9,  1,  3,  8,  2, 13,  4,  1,  2,  3,  3,  4,  # K = 33 to 48
     0,  6,  6,  9,  0,  2,  0,  4,  2,  3,  0,  2,  4,  0, 22, 13,  # K = 49 to 64
     0,  0, 10,  1,  4,  0,  4, 11,  0, 13,  0,  0,  2,  0,  2, 13,  # K = 65 to 80
     9, 14,  0,  3,  6,  0,  2,  8,  2, 10,  2,  2,  6,  4,  4, 11,  # K = 81 to 96
    12,  2,  0,  2,  4,  2,  1,  8,  6,  2,  4,  0,  0,  1,  2,  4,  # K = 97 to 112
     8, 12,  4,  2, 10,  0,  2, 13,  4,  1,  4, 17, 17,  4, 23,  1,  # K = 113 to 128
     6,  2,  7,  4, 18,  4,  4,  5,  1,  1,  4,  1,  4,  6,  4,  1,  # K = 129 to 144
     5,  2,  4,  4,  0, 31,  4,  4,  8, 20, 21,  2, 15,  8,  2,  5,  # K = 145 to 160
     5,  2,  5,  4,  4,  5,  5, 11,  4,  6,  4,  0,  2,  6,  6,  6,  # K = 161 to 176
     6,  3,  2,  5,  1,  3,  2,  0,  2,  4,  0,  1,  2,  0,  2,  0,  # K = 177 to 192
     0,  3,  1, 11,  6,  1, 10,  2, 10,  2,  8, 12,  6,  0,  6,  4,  # K = 193 to 208
     1, 17,  0,  2,  5,  2, 11,  6, 18, 10,  4,  0, 40,  6, 11,  8,  # K = 209 to 224
    34,  6,  2,  2,  6,  2,  0,  2,  4,  1, 14,  0,  3,  1, 21,  2,  # K = 225 to 240
     0, 10,  1, 10,  8,  6,  3, 10,  6,  0,  2, 18, 34, 15, 13,  0,  # K = 241 to 256
     5,  1, 20,  6, 11,  1,  0, 10,  6,  6,  6,  7,  2, 10,  2, 20,  # K = 257 to 272
     2, 16, 21,  2, 20, 13, 25, 17,  2,  8,  1, 21, 34, 15,  8,  2,  # K = 273 to 288
     8,  5, 34, 39,  0, 14, 14,  2,  8,  0, 10, 14, 25,  0, 22,  1,  # K = 289 to 304
    12, 17,  1, 35,  2, 26, 33,  0,  2, 11, 77, 13, 17, 27,  2, 38,  # K = 305 to 320
)
