from dataclasses import dataclass, field
from decimal import Decimal, ROUND_HALF_UP, localcontext
from math import isqrt

import numpy as np

USERS = 4
ANTENNAS = 4
TONES = 512
LANES = 4
ELEMENT_BITS = 12
PART_BITS = 20
PART_MAX = (1 << (PART_BITS - 1)) - 1
PART_MIN = -(1 << (PART_BITS - 1))
LOADING_MAX = (1 << PART_BITS) - 1
ZERO_ENTRY = 31
SLOT_ENTRIES = 30

CMAC_WRITE = 5
RSQRT_WRITE = 7
READ_OFFSET = 2

STATUS_SATURATED = 0x02
STATUS_RSQRT_RANGE = 0x08


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return min(max(value, low), high)


# tables

def loading_table():
    table = []
    with localcontext() as context:
        context.prec = 50
        for code in range(16):
            exact = Decimal(1 << 14) * Decimal(10) ** (Decimal(8 - code) / Decimal(10))
            table.append(int(exact.to_integral_value(rounding=ROUND_HALF_UP)))
    return table


def rsqrt_base_table():
    # round(2^16 sqrt(128/i)) = round(sqrt(2^39/i)); no exact tie is possible
    table = {}
    for index in range(32, 129):
        value = isqrt((1 << 39) // index)
        while (2 * value + 1) ** 2 * index <= (1 << 41):
            value += 1
        while (2 * value - 1) ** 2 * index > (1 << 41):
            value -= 1
        table[index] = value
    return table


LOADING = loading_table()
RSQRT_BASE = rsqrt_base_table()
RSQRT_DIFF = {index: RSQRT_BASE[index] - RSQRT_BASE[index + 1] for index in range(32, 128)}


def noise_loading(noise, code):
    return min((noise * LOADING[code]) >> 14, LOADING_MAX)


# register entries

def tri(i, j):
    return i * (i + 1) // 2 + j


def channel_entry(user, antenna):
    return 4 * user + antenna


def lower_entry(i, j):
    return 16 + tri(i, j)


def norm_entry(user):
    return 26 + user


# lane program

@dataclass(frozen=True)
class Cmac:
    step: str
    a: int
    b: int
    c: int
    d: int
    conj: int
    neg: int
    shift: int

    kind = 'cmac'

    def reads(self):
        return (self.a, self.b, self.c)

    def writes(self):
        return (self.d,)

    def write_end(self):
        return CMAC_WRITE


@dataclass(frozen=True)
class Rsqrt:
    step: str
    x: int
    d: int
    norm: int

    kind = 'rsqrt'

    def reads(self):
        return (self.x,)

    def writes(self):
        return (self.d,)

    def write_end(self):
        return RSQRT_WRITE


@dataclass(frozen=True)
class Store:
    step: str = 'store'

    kind = 'store'

    def reads(self):
        return tuple(range(16))

    def writes(self):
        return ()

    def write_end(self):
        return None


def tone_program():
    program = []

    # gram
    for i in range(USERS):
        for j in range(i + 1):
            for k in range(ANTENNAS):
                first_off_diagonal = i > j and k == 0
                accumulator = ZERO_ENTRY if first_off_diagonal else lower_entry(i, j)
                program.append(Cmac('gram', channel_entry(i, k), channel_entry(j, k),
                                    accumulator, lower_entry(i, j), 1, 0, 19))

    # cholesky
    for j in range(USERS):
        for k in range(j):
            program.append(Cmac('pivot', lower_entry(j, k), lower_entry(j, k),
                                lower_entry(j, j), lower_entry(j, j), 1, 1, 15))
        program.append(Rsqrt('pivot', lower_entry(j, j), lower_entry(j, j), 0))
        for i in range(j + 1, USERS):
            for k in range(j):
                program.append(Cmac('column', lower_entry(i, k), lower_entry(j, k),
                                    lower_entry(i, j), lower_entry(i, j), 1, 1, 15))
        for i in range(j + 1, USERS):
            program.append(Cmac('column', lower_entry(i, j), lower_entry(j, j),
                                ZERO_ENTRY, lower_entry(i, j), 0, 0, 14))

    # forward substitution
    for k in range(ANTENNAS):
        for i in range(USERS):
            for j in range(i):
                program.append(Cmac('forward', lower_entry(i, j), channel_entry(j, k),
                                    channel_entry(i, k), channel_entry(i, k), 0, 1, 12))
            program.append(Cmac('forward', channel_entry(i, k), lower_entry(i, i),
                                ZERO_ENTRY, channel_entry(i, k), 0, 0, 17))

    # back substitution
    for k in range(ANTENNAS):
        for i in reversed(range(USERS)):
            for j in range(i + 1, USERS):
                program.append(Cmac('back', channel_entry(j, k), lower_entry(j, i),
                                    channel_entry(i, k), channel_entry(i, k), 1, 1, 15))
            program.append(Cmac('back', channel_entry(i, k), lower_entry(i, i),
                                ZERO_ENTRY, channel_entry(i, k), 0, 0, 14))

    # column norms
    for u in range(USERS):
        for k in range(ANTENNAS):
            accumulator = ZERO_ENTRY if k == 0 else norm_entry(u)
            program.append(Cmac('norm', channel_entry(u, k), channel_entry(u, k),
                                accumulator, norm_entry(u), 1, 0, 17))
        program.append(Rsqrt('norm', norm_entry(u), norm_entry(u), 1))
        for k in range(ANTENNAS):
            program.append(Cmac('norm', channel_entry(u, k), norm_entry(u),
                                ZERO_ENTRY, channel_entry(u, k), 0, 0, 11))

    program.append(Store())
    return program


# arithmetic

def sat20(value):
    limited = clamp(value, PART_MIN, PART_MAX)
    return limited, limited != value


def accumulate(a, b, c, conj, neg, shift):
    a_i, a_q = a
    b_i, b_q = b
    if conj:
        b_q = -b_q
    product_i = a_i * b_i - a_q * b_q
    product_q = a_i * b_q + a_q * b_i
    half = 1 << (shift - 1)
    product_i = (product_i + half) >> shift
    product_q = (product_q + half) >> shift
    if neg:
        product_i = -product_i
        product_q = -product_q
    return c[0] + product_i, c[1] + product_q


def multiply_accumulate(a, b, c, conj, neg, shift):
    total_i, total_q = accumulate(a, b, c, conj, neg, shift)
    result_i, saturated_i = sat20(total_i)
    result_q, saturated_q = sat20(total_q)
    return (result_i, result_q), saturated_i or saturated_q


def reciprocal_sqrt(x, norm, pivot_floor=None):
    clamped = False
    if not norm and pivot_floor is not None and x < pivot_floor:
        x = pivot_floor
        clamped = True
    if x <= 0:
        return PART_MAX, True, clamped
    zeros = 19 - x.bit_length()
    shift = zeros & ~1
    mantissa = x << shift
    index = mantissa >> 12
    fraction = (mantissa >> 2) & 0x3FF
    estimate = RSQRT_BASE[index] - ((RSQRT_DIFF[index] * fraction + 512) >> 10)
    input_fraction = 11 if norm else 15
    exponent = (shift + input_fraction - 23) // 2
    if exponent < 0:
        y = (estimate + (1 << (-exponent - 1))) >> -exponent
    else:
        y = min(estimate << exponent, PART_MAX)
    return y, False, clamped


def sat12(value):
    return clamp(value, -(1 << (ELEMENT_BITS - 1)), (1 << (ELEMENT_BITS - 1)) - 1)


def store_element(entry):
    # the 21-bit negate keeps -(-2^19) exact ahead of the rounding
    return sat12((entry[0] + 32) >> 6), sat12((-entry[1] + 32) >> 6)


def store_outputs(entries):
    precoder = [[None] * USERS for _ in range(ANTENNAS)]
    for u in range(USERS):
        for k in range(ANTENNAS):
            precoder[k][u] = store_element(entries[channel_entry(u, k)])
    return precoder


# tone execution

def load_image(channel, loading, image=None):
    if image is None:
        image = [(0, 0)] * 32
    image = list(image)
    for u in range(USERS):
        for k in range(ANTENNAS):
            element_i, element_q = channel[u][k]
            image[channel_entry(u, k)] = (element_i << 6, element_q << 6)
        image[lower_entry(u, u)] = (to_signed(loading[u], PART_BITS), 0)
    image[ZERO_ENTRY] = (0, 0)
    return image


@dataclass
class ToneResult:
    precoder: list
    saturated: bool = False
    rsqrt_range: bool = False
    clamped: bool = False
    pivots: list = field(default_factory=list)
    norms: list = field(default_factory=list)

    def status(self):
        return (STATUS_SATURATED if self.saturated else 0) | (STATUS_RSQRT_RANGE if self.rsqrt_range else 0)


PROGRAM = tone_program()


def execute_operation(operation, image, result, pivot_floor=None):
    if operation.kind == 'cmac':
        value, saturated = multiply_accumulate(image[operation.a], image[operation.b], image[operation.c],
                                               operation.conj, operation.neg, operation.shift)
        image[operation.d] = value
        result.saturated |= saturated
    elif operation.kind == 'rsqrt':
        x = image[operation.x][0]
        (result.norms if operation.norm else result.pivots).append(x)
        y, out_of_range, clamped = reciprocal_sqrt(x, operation.norm, pivot_floor)
        image[operation.d] = (y, 0)
        result.rsqrt_range |= out_of_range
        result.clamped |= clamped
    else:
        result.precoder = store_outputs(image)


def solve_tone(channel, loading, pivot_floor=None, program=PROGRAM):
    image = load_image(channel, loading)
    result = ToneResult(precoder=None)
    for operation in program:
        execute_operation(operation, image, result, pivot_floor)
    return result


# precoder and channel words

def pack_elements(elements):
    word = 0
    for index, (element_i, element_q) in enumerate(elements):
        word |= (element_i & 0xFFF) << (24 * index)
        word |= (element_q & 0xFFF) << (24 * index + 12)
    return word


def unpack_elements(word, count):
    elements = []
    for index in range(count):
        element_i = to_signed(word >> (24 * index), ELEMENT_BITS)
        element_q = to_signed(word >> (24 * index + 12), ELEMENT_BITS)
        elements.append((element_i, element_q))
    return elements


def precoder_word(precoder):
    return pack_elements([precoder[k][u] for k in range(ANTENNAS) for u in range(USERS)])


# sounding

@dataclass
class SoundingResult:
    tones: list
    loadings: list

    def words(self):
        return [precoder_word(tone.precoder) for tone in self.tones]

    def lane_status(self):
        status = [0] * LANES
        for tone_index, tone in enumerate(self.tones):
            status[tone_index % LANES] |= tone.status()
        return status


def solve_sounding(channels, codes, noise, pivot_floor=None):
    tones = []
    loadings = []
    for tone_index in range(TONES):
        loading = [noise_loading(noise, codes[tone_index][u]) for u in range(USERS)]
        loadings.append(loading)
        tones.append(solve_tone(channels[tone_index], loading, pivot_floor))
    return SoundingResult(tones, loadings)


# floating-point reference

def float_precoder(channel, loading):
    matrix = np.array([[complex(i, q) for (i, q) in row] for row in channel]) / 2.0 ** 11
    diagonal = np.diag(np.array(loading, dtype=float) / 2.0 ** 15)
    gram = matrix @ matrix.conj().T + diagonal
    solution = np.linalg.solve(gram, matrix)
    norms = np.sqrt(np.sum(np.abs(solution) ** 2, axis=1))
    norms[norms == 0] = 1.0
    return (solution / norms[:, None]).conj().T


def precoder_error(precoder, channel, loading):
    reference = float_precoder(channel, loading) * 2.0 ** 11
    fixed = np.array([[complex(*precoder[k][u]) for u in range(USERS)] for k in range(ANTENNAS)])
    difference = fixed - reference
    return float(max(np.max(np.abs(difference.real)), np.max(np.abs(difference.imag))))
