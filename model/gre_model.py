"""Giau-GRE reference model"""

CANONICAL_NAN32 = 0x7FC00000
CANONICAL_NAN16 = 0x7FC0
FEATURE_ELEMENTS = 64
BEAT_ELEMENTS = 16
ROW_BYTES = 128
BEAT_BYTES = 32
MASK32 = 0xFFFFFFFF


# Field access

def fields32(bits):
    return (bits >> 31) & 1, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def pack32(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def is_nan32(bits):
    return (bits >> 23) & 0xFF == 0xFF and bits & 0x7FFFFF != 0


def is_inf32(bits):
    return bits & 0x7FFFFFFF == 0x7F800000


def is_zero32(bits):
    return (bits >> 23) & 0xFF == 0


def bf16_to_fp32(bits16):
    return (bits16 & 0xFFFF) << 16


# Rules 1 to 3: product of two BF16 values

def bf16_mul(weight, element):
    a = bf16_to_fp32(weight)
    b = bf16_to_fp32(element)
    sign_a, exp_a, frac_a = fields32(a)
    sign_b, exp_b, frac_b = fields32(b)
    sign = sign_a ^ sign_b

    if is_nan32(a) or is_nan32(b):
        return CANONICAL_NAN32
    zero_a = exp_a == 0
    zero_b = exp_b == 0
    inf_a = is_inf32(a)
    inf_b = is_inf32(b)
    if (inf_a and zero_b) or (inf_b and zero_a):
        return CANONICAL_NAN32
    if inf_a or inf_b:
        return pack32(sign, 0xFF, 0)
    if zero_a or zero_b:
        return pack32(sign, 0, 0)

    # Multiply exactly, 8 x 8 significand bits fit in 24
    significand = ((1 << 23) | frac_a) * ((1 << 23) | frac_b)
    exponent = exp_a + exp_b - 127
    if significand >> 47:
        significand >>= 1
        exponent += 1
    significand >>= 23
    if exponent >= 0xFF:
        return pack32(sign, 0xFF, 0)
    if exponent <= 0:
        return pack32(sign, 0, 0)
    return pack32(sign, exponent, significand & 0x7FFFFF)


# Rule 5: FP32 addition, round to nearest even, flush below normal

def _exact(bits):
    """Value as (sign, integer) in units of 2^-149."""
    sign, exponent, fraction = fields32(bits)
    if exponent == 0:
        return sign, 0
    return sign, ((1 << 23) | fraction) << (exponent - 1)


def fp32_add(a, b):
    if is_nan32(a) or is_nan32(b):
        return CANONICAL_NAN32
    if is_inf32(a) and is_inf32(b):
        if a != b:
            return CANONICAL_NAN32
        return a
    if is_inf32(a):
        return a
    if is_inf32(b):
        return b

    sign_a, value_a = _exact(a)
    sign_b, value_b = _exact(b)
    if value_a == 0 and value_b == 0:
        return pack32(sign_a & sign_b, 0, 0)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    magnitude = abs(total)

    # Round to 24 significant bits, ties to even
    shift = magnitude.bit_length() - 24
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept >> 24:
            kept >>= 1
            shift += 1
        magnitude = kept << shift

    # Encode, with overflow to infinity and flush below normal
    if magnitude < (1 << 23):
        return pack32(sign, 0, 0)
    length = magnitude.bit_length()
    exponent = length - 24 + 1
    if exponent >= 0xFF:
        return pack32(sign, 0xFF, 0)
    fraction = (magnitude >> (length - 24)) & 0x7FFFFF
    return pack32(sign, exponent, fraction)


# Rule 6: eviction rounding

def fp32_to_bf16(bits):
    if is_nan32(bits):
        return CANONICAL_NAN16
    upper = bits >> 16
    lower = bits & 0xFFFF
    if lower > 0x8000 or (lower == 0x8000 and upper & 1):
        upper += 1
    return upper & 0xFFFF


# Rule 4: one accumulator word

class Word:
    def __init__(self):
        self.touched = False
        self.value = 0

    def accumulate(self, product):
        if self.touched:
            self.value = fp32_add(self.value, product)
        else:
            self.value = product
            self.touched = True

    def evict(self):
        if not self.touched:
            return 0
        return fp32_to_bf16(self.value)


def mac(weight, element, running, first):
    product = bf16_mul(weight, element)
    if first:
        return product
    return fp32_add(running, product)


# Memory of 32-bit byte addresses

class Memory:
    def __init__(self):
        self.bytes = {}

    def write(self, address, data):
        for offset, value in enumerate(data):
            self.bytes[(address + offset) & MASK32] = value

    def read(self, address, length):
        return bytes(self.bytes.get((address + k) & MASK32, 0) for k in range(length))

    def write_word32(self, address, value):
        self.write(address, value.to_bytes(4, "little"))

    def read_word32(self, address):
        return int.from_bytes(self.read(address, 4), "little")

    def write_bf16(self, address, value):
        self.write(address, value.to_bytes(2, "little"))

    def read_bf16(self, address):
        return int.from_bytes(self.read(address, 2), "little")


# Job level

class Job:
    def __init__(self, rowptr_base, index_base, weight_base, feature_base, output_base, first, count):
        self.rowptr_base = rowptr_base
        self.index_base = index_base
        self.weight_base = weight_base
        self.feature_base = feature_base
        self.output_base = output_base
        self.first = first
        self.count = count

    def edges(self, memory):
        """Edge list of each destination and the decreasing-pointer flag."""
        pointers = [memory.read_word32(self.rowptr_base + 4 * (self.first + k)) for k in range(self.count + 1)]
        result = {}
        bad_pointer = False
        for k in range(self.count):
            destination = (self.first + k) & MASK32
            start, end = pointers[k], pointers[k + 1]
            if end < start:
                bad_pointer = True
                end = start
            result[destination] = [
                (memory.read_word32(self.index_base + 4 * e), memory.read_bf16(self.weight_base + 2 * e))
                for e in range(start, end)
            ]
        return result, bad_pointer

    def feature_address(self, index):
        return (self.feature_base + ROW_BYTES * index) & MASK32

    def output_address(self, destination):
        return (self.output_base + ROW_BYTES * destination) & MASK32


def run_job(memory, job, order=None):
    """Output rows of a job and its status.

    order lists (destination, edge number, beat) in the order the beats are
    accepted on R. Without it, every row arrives whole in edge order.
    """
    edges, bad_pointer = job.edges(memory)
    if order is None:
        order = [(d, e, b) for d, edge_list in edges.items() for e in range(len(edge_list)) for b in range(4)]

    words = {d: [Word() for _ in range(FEATURE_ELEMENTS)] for d in edges}
    for destination, edge, beat in order:
        index, weight = edges[destination][edge]
        row = memory.read(job.feature_address(index) + BEAT_BYTES * beat, BEAT_BYTES)
        for k in range(BEAT_ELEMENTS):
            element = int.from_bytes(row[2 * k:2 * k + 2], "little")
            words[destination][BEAT_ELEMENTS * beat + k].accumulate(bf16_mul(weight, element))

    rows = {d: [w.evict() for w in words[d]] for d in edges}
    return rows, (7 if bad_pointer else 0)


def write_rows(memory, job, rows):
    for destination, values in rows.items():
        address = job.output_address(destination)
        for k, value in enumerate(values):
            memory.write_bf16(address + 2 * k, value)
