import math

BINS = 32
TONES = 8
LANES = 4
BIN_BITS = 23
KERNEL_WORDS = 256
MAX_WINDOW_BLOCKS = 42
HEADER_MARK = 0xA5

WINDOW = [2694, 3270, 4401, 6043, 8132, 10589, 13319, 16217,
          19172, 22070, 24799, 27256, 29346, 30987, 32118, 32694]
WINDOW = WINDOW + WINDOW[::-1]

TWIDDLE = [
    (16384, 0), (16069, -3196), (15137, -6270), (13623, -9102),
    (11585, -11585), (9102, -13623), (6270, -15137), (3196, -16069),
    (0, -16384), (-3196, -16069), (-6270, -15137), (-9102, -13623),
    (-11585, -11585), (-13623, -9102), (-15137, -6270), (-16069, -3196),
]


def window_weight(n):
    return math.floor(32767 * (0.54 - 0.46 * math.cos(2 * math.pi * (n + 0.5) / 32)) + 0.5)


def twiddle_value(k):
    angle = 2 * math.pi * k / 32
    return (round(16384 * math.cos(angle)), round(-16384 * math.sin(angle)))


# two's complement fields

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << bits):
        raise ValueError(f"{value} does not fit in {bits} bits")
    return value & ((1 << bits) - 1)


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def bitrev5(k):
    return int(f"{k:05b}"[::-1], 2)


# complex helpers on (I, Q) pairs

def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cmul_exact(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul(d, t):
    product = cmul_exact(d, t)
    return (product[0] >> 14, product[1] >> 14)


def times_j(a, power):
    power %= 4
    if power == 0:
        return a
    if power == 1:
        return (-a[1], a[0])
    if power == 2:
        return (-a[0], -a[1])
    return (a[1], -a[0])


# lane words and samples

def word_samples(word):
    return [(signed(word, 16), signed(word >> 16, 16)),
            (signed(word >> 32, 16), signed(word >> 48, 16))]


def samples_word(first, second):
    word = 0
    for shift, part in ((0, first[0]), (16, first[1]), (32, second[0]), (48, second[1])):
        word |= unsigned(part, 16) << shift
    return word


# window and forward transform

def apply_window(samples):
    if len(samples) != BINS:
        raise ValueError("a block holds 32 samples")
    return [((x[0] * w) >> 15, (x[1] * w) >> 15) for x, w in zip(samples, WINDOW)]


def fft32(values, twiddle=TWIDDLE):
    a = list(values)
    for stage in range(5):
        half = 16 >> stage
        for group in range(0, BINS, 2 * half):
            for i in range(half):
                p = group + i
                q = p + half
                u, v = a[p], a[q]
                a[p] = cadd(u, v)
                a[q] = cmul(csub(u, v), twiddle[i << stage])
    return [a[bitrev5(k)] for k in range(BINS)]


def window_fft(samples, twiddle=TWIDDLE):
    bins = fft32(apply_window(samples), twiddle)
    for value in bins:
        if not (fits(value[0], BIN_BITS) and fits(value[1], BIN_BITS)):
            raise OverflowError(f"bin {value} exceeds {BIN_BITS} bits")
    return bins


# matrix

def matrix_bin(z, c):
    total = (0, 0)
    for operand, coefficient in zip(z, c):
        total = cadd(total, cmul_exact(operand, coefficient))
    return (sat(total[0] >> 14, 24), sat(total[1] >> 14, 24))


# inverse transforms and integration

def inverse_tones(y):
    tones = []
    for tone in range(TONES):
        samples = []
        for m in range(3):
            total = (0, 0)
            for i in range(4):
                total = cadd(total, times_j(y[4 * tone + i], i * m))
            samples.append((total[0] >> 2, total[1] >> 2))
        tones.append(samples)
    return tones


def kernel_weight(kernel, block, position):
    word = kernel[6 * block + position // 4]
    return signed(word >> (16 * (position % 4)), 16)


# blocks[j][t][m] are one lane's baseband samples for block j of the window
def integrate(blocks, kernel):
    if not 1 <= len(blocks) <= MAX_WINDOW_BLOCKS:
        raise ValueError("a window holds 1 to 42 blocks")
    accumulators = [(0, 0)] * TONES
    for block, tones in enumerate(blocks):
        for tone in range(TONES):
            acc = accumulators[tone]
            for m in range(3):
                weight = kernel_weight(kernel, block, 3 * tone + m)
                sample = tones[tone][m]
                acc = (acc[0] + sample[0] * weight, acc[1] + sample[1] * weight)
            accumulators[tone] = acc
    return [(acc[0] >> 15, acc[1] >> 15) for acc in accumulators]


# packing

def pack_bin(value):
    return unsigned(value[0], BIN_BITS) | (unsigned(value[1], BIN_BITS) << BIN_BITS)


def unpack_bin(word):
    return (signed(word, BIN_BITS), signed(word >> BIN_BITS, BIN_BITS))


def pack_coefficient(value):
    return unsigned(value[0], 16) | (unsigned(value[1], 16) << 16)


# coefficients[lane][bin][term], each an (I, Q) pair
def coefficient_word(coefficients, bin_index, half):
    word = 0
    for lane in range(LANES):
        terms = coefficients[lane][bin_index]
        word |= pack_coefficient(terms[2 * half]) << (64 * lane)
        word |= pack_coefficient(terms[2 * half + 1]) << (64 * lane + 32)
    return word


def coefficient_words(coefficients):
    return [coefficient_word(coefficients, address // 2, address % 2) for address in range(64)]


def unpack_coefficient_words(words):
    table = [[[None] * 4 for _ in range(BINS)] for _ in range(LANES)]
    for address, word in enumerate(words):
        bin_index, half = divmod(address, 2)
        for lane in range(LANES):
            for offset in range(2):
                part = word >> (64 * lane + 32 * offset)
                table[lane][bin_index][2 * half + offset] = (signed(part, 16), signed(part >> 16, 16))
    return table


def kernel_word(weights):
    word = 0
    for e, weight in enumerate(weights):
        word |= unsigned(weight, 16) << (16 * e)
    return word


# weights[j][p] for block j of a window and p = 3t + m
def kernel_words(weights):
    words = [0] * KERNEL_WORDS
    for block, row in enumerate(weights):
        for u in range(6):
            words[6 * block + u] = kernel_word(row[4 * u:4 * u + 4])
    return words


def result_word(value):
    return unsigned(value[0], 32) | (unsigned(value[1], 32) << 32)


def unpack_result_word(word):
    return (signed(word, 32), signed(word >> 32, 32))


def header_word(number, first_block, length, lane_flags, set_last, set_mixed, shadow_discarded, dropped):
    return ((number & 0xFFFF)
            | (first_block & 0xFFFF) << 16
            | (length & 0x3F) << 32
            | (lane_flags & 0xF) << 40
            | (set_last & 1) << 44
            | (set_mixed & 1) << 45
            | (shadow_discarded & 1) << 46
            | min(dropped, 255) << 48
            | HEADER_MARK << 56)


# command words

def window_command(first_block, length):
    return 0x10 << 56 | (length & 0x3F) << 16 | (first_block & 0xFFFF)


def coefficient_command(address, word):
    return [0x20 << 56 | (address & 0x3F)] + [(word >> (64 * i)) & (2**64 - 1) for i in range(4)]


def kernel_command(address, word):
    return [0x30 << 56 | (address & 0xFF), word & (2**64 - 1)]


def swap_command(first_block):
    return 0x40 << 56 | (first_block & 0xFFFF)


def enable_command(mask):
    return 0x50 << 56 | (mask & 0xF)
