"""Reference model tests"""

import os
import random
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gre_model as m  # noqa: E402


def as_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def as_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def round_float32(value):
    """Nearest FP32 of a Python float, ties to even, through struct."""
    return as_bits(value)


def test_dr3_range_ends():
    assert m.bf16_mul(0x7F00, 0x7F00) == 0x7F800000
    assert m.bf16_mul(0x0080, 0x0080) == 0x00000000
    assert m.bf16_mul(0xFF00, 0x7F00) == 0xFF800000
    assert m.bf16_mul(0x8080, 0x0080) == 0x80000000
    assert m.fp32_to_bf16(m.bf16_mul(0x7F00, 0x7F00)) == 0x7F80
    assert m.fp32_to_bf16(m.bf16_mul(0x0080, 0x0080)) == 0x0000


def test_mul_specials():
    assert m.bf16_mul(0x7F80, 0x0000) == m.CANONICAL_NAN32
    assert m.bf16_mul(0x0001, 0xFF80) == m.CANONICAL_NAN32
    assert m.bf16_mul(0x7F80, 0xBF80) == 0xFF800000
    assert m.bf16_mul(0x7F81, 0x3F80) == m.CANONICAL_NAN32
    assert m.bf16_mul(0x0001, 0x7F7F) == 0x00000000
    assert m.bf16_mul(0x807F, 0x3F80) == 0x80000000
    assert m.bf16_mul(0x3F80, 0x3F80) == 0x3F800000
    assert m.bf16_mul(0x3FFF, 0x3FFF) == as_bits(as_float(0x3FFF0000) ** 2)


def test_mul_matches_ieee_in_range():
    rng = random.Random(1)
    for _ in range(20000):
        a = rng.getrandbits(16)
        b = rng.getrandbits(16)
        exp_a = (a >> 7) & 0xFF
        exp_b = (b >> 7) & 0xFF
        if exp_a in (0, 0xFF) or exp_b in (0, 0xFF):
            continue
        exact = as_float(a << 16) * as_float(b << 16)
        magnitude = abs(exact)
        if magnitude < 2.0 ** -126 or magnitude >= 2.0 ** 128:
            continue
        assert m.bf16_mul(a, b) == round_float32(exact), (hex(a), hex(b))


def test_add_matches_ieee_in_range():
    rng = random.Random(2)
    for _ in range(20000):
        a = (rng.getrandbits(1) << 31) | (rng.randint(1, 254) << 23) | rng.getrandbits(23)
        if rng.random() < 0.5:
            b = (a ^ 0x80000000) ^ rng.getrandbits(rng.randint(1, 23))
        else:
            b = (rng.getrandbits(1) << 31) | (rng.randint(1, 254) << 23) | rng.getrandbits(23)
        exact = as_float(a) + as_float(b)
        try:
            expected = round_float32(exact)
        except OverflowError:
            continue
        if expected & 0x7F800000 in (0, 0x7F800000):
            continue
        assert m.fp32_add(a, b) == expected, (hex(a), hex(b))


def test_add_rules():
    assert m.fp32_add(0x7F800000, 0xFF800000) == m.CANONICAL_NAN32
    assert m.fp32_add(0x7F7FFFFF, 0x7F7FFFFF) == 0x7F800000
    assert m.fp32_add(0x3F800000, 0xBF800000) == 0x00000000
    assert m.fp32_add(0x80000000, 0x80000000) == 0x80000000
    assert m.fp32_add(0x80000000, 0x00000000) == 0x00000000
    assert m.fp32_add(0x00C00000, 0x80A00000) == 0x00000000
    assert m.fp32_add(0x80C00000, 0x00A00000) == 0x80000000
    assert m.fp32_add(0x3F800000, 0x33800000) == 0x3F800000
    assert m.fp32_add(0x3F800001, 0x33800000) == 0x3F800002
    assert m.fp32_add(0x7FC00000, 0x3F800000) == m.CANONICAL_NAN32


def test_round_rules():
    assert m.fp32_to_bf16(0x3F808000) == 0x3F80
    assert m.fp32_to_bf16(0x3F818000) == 0x3F82
    assert m.fp32_to_bf16(0x3F808001) == 0x3F81
    assert m.fp32_to_bf16(0x7F7FFFFF) == 0x7F80
    assert m.fp32_to_bf16(0x7FC12345) == 0x7FC0
    assert m.fp32_to_bf16(0x80000000) == 0x8000


def test_untouched_word_is_positive_zero():
    word = m.Word()
    assert word.evict() == 0
    word.accumulate(0x80000000)
    assert word.evict() == 0x8000


def test_job_small_graph():
    memory = m.Memory()
    job = m.Job(0x1000, 0x2000, 0x3000, 0x10000, 0x20000, 0, 3)
    for d, pointer in enumerate([0, 0, 1, 3]):
        memory.write_word32(0x1000 + 4 * d, pointer)
    for e, (index, weight) in enumerate([(5, 0x3F80), (7, 0x4000), (9, 0xBF80)]):
        memory.write_word32(0x2000 + 4 * e, index)
        memory.write_bf16(0x3000 + 2 * e, weight)
    for index in (5, 7, 9):
        for k in range(64):
            memory.write_bf16(job.feature_address(index) + 2 * k, 0x3F80 + index)
    rows, status = m.run_job(memory, job)
    assert status == 0
    assert rows[0] == [0] * 64
    assert rows[1] == [0x3F85] * 64
    expected = m.fp32_to_bf16(m.fp32_add(m.bf16_mul(0x4000, 0x3F87), m.bf16_mul(0xBF80, 0x3F89)))
    assert rows[2] == [expected] * 64


def test_decreasing_pointer():
    memory = m.Memory()
    job = m.Job(0x1000, 0x2000, 0x3000, 0x10000, 0x20000, 0, 2)
    for d, pointer in enumerate([2, 1, 3]):
        memory.write_word32(0x1000 + 4 * d, pointer)
    rows, status = m.run_job(memory, job)
    assert status == 7
    assert rows[0] == [0] * 64


def test_chain_pieces_exact():
    import make_cases
    rng = random.Random(11)
    for _ in range(2000):
        value = (rng.getrandbits(1) << 31) | (rng.randint(40, 200) << 23) | rng.getrandbits(23)
        high, middle, low = make_cases.split24(value)
        total = m.bf16_mul(make_cases.ONE, high)
        for piece in (middle, low):
            total = m.fp32_add(total, m.bf16_mul(make_cases.ONE, piece))
        assert total == value
        rest = m.fp32_add(m.fp32_add(value, m.bf16_mul(make_cases.MINUS_ONE, high)),
                          m.bf16_mul(make_cases.MINUS_ONE, middle))
        assert rest == (m.bf16_to_fp32(low) if low else 0), hex(value)


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"PASS {test.__name__}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
