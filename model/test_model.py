#!/usr/bin/env python3
"""Reference model self-checks"""

import os
import sys
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ldpc_code
from ldpc_code import DEGREE, N, RANK, Code, check_difference_set, gf2_rank, polynomial_is_primitive
from ldpc_model import RESET_CONFIG, Decoder, channel, noise_sigma
from gen_vectors import CASES, pack_config, pack_input, pack_output

CODE = Code()
DECODER = Decoder(CODE)


def read_hex(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("//")]


def unpack_config(lines):
    values = [int(line, 16) for line in lines]
    return {"limit": values[0], "B": values[1], "T1": values[2], "T2": values[3], "T3": values[4],
            "L": values[5:12]}


def unpack_input(lines):
    llr = []
    for line in lines:
        llr += [int(digit, 16) for digit in reversed(line)]
    return np.array(llr[:N], dtype=np.int64)


def case_mismatches(inputs, outputs, config_lines):
    config = unpack_config(config_lines)
    frames = len(inputs) // 34
    if len(inputs) != 34 * frames or len(outputs) != 35 * frames or frames == 0:
        return ["file lengths do not match"]
    mismatches = []
    for frame in range(frames):
        result = DECODER.decode(unpack_input(inputs[34 * frame:34 * frame + 34]), config)
        if pack_output(result) != outputs[35 * frame:35 * frame + 35]:
            mismatches.append("frame %d" % frame)
    return mismatches


# code construction

def test_polynomial_primitive():
    assert polynomial_is_primitive(ldpc_code.POLYNOMIAL, 15)
    assert not polynomial_is_primitive((1 << 15) | 1, 15)
    assert not polynomial_is_primitive((1 << 15) | (1 << 5) | 1, 15)


def test_difference_set():
    diffset = CODE.diffset
    assert len(diffset) == DEGREE
    assert diffset == sorted(diffset)
    differences = {(a - b) % N for a in diffset for b in diffset if a != b}
    assert len(differences) == DEGREE * (DEGREE - 1) and 0 not in differences


def test_corrupted_difference_set_rejected():
    broken = list(CODE.diffset)
    broken[5] += 1
    try:
        check_difference_set(broken)
    except ValueError:
        return
    raise AssertionError("corrupted difference set was accepted")


def test_rank():
    assert gf2_rank(CODE.rows()) == RANK


def test_codewords_have_zero_syndrome():
    generator = CODE.generator()
    assert generator.shape == (N - RANK, N)
    rng = np.random.default_rng(3)
    for _ in range(5):
        assert not CODE.syndrome(CODE.encode(rng)).any()
    damaged = CODE.encode(rng)
    damaged[100] ^= 1
    assert CODE.syndrome(damaged).sum() == DEGREE


def test_package_matches_code():
    path = os.path.join(ldpc_code.REPOSITORY, "rtl", "ldpc_code_pkg.sv")
    with open(path) as handle:
        text = handle.read()
    assert "'{%s}" % ", ".join(str(d) for d in CODE.diffset) in text


# decoder sequence

def test_clean_frame_one_pass():
    rng = np.random.default_rng(4)
    codeword = CODE.encode(rng)
    result = DECODER.decode((codeword.astype(np.int64) << 3) | 5)
    assert (result.fail, result.iterations, result.passes) == (0, 0, 1)
    assert np.array_equal(result.bits, codeword)


def test_limit_zero_one_pass():
    rng = np.random.default_rng(5)
    llr = channel(CODE.encode(rng), noise_sigma(3.0), rng)
    result = DECODER.decode(llr, dict(RESET_CONFIG, limit=0))
    assert (result.fail, result.iterations, result.passes) == (1, 0, 1)
    assert np.array_equal(result.bits, (llr >> 3) & 1)


def test_limit_sequence():
    rng = np.random.default_rng(6)
    llr = channel(CODE.encode(rng), noise_sigma(2.5), rng)
    expected = {1: (1, 3), 4: (4, 9), 5: (5, 12), 40: (40, 82), 63: (40, 82)}
    for limit, (iterations, passes) in expected.items():
        result = DECODER.decode(llr, dict(RESET_CONFIG, limit=limit))
        assert (result.fail, result.iterations, result.passes) == (1, iterations, passes), limit


def test_decoder_corrects_noise():
    rng = np.random.default_rng(7)
    for _ in range(3):
        codeword = CODE.encode(rng)
        result = DECODER.decode(channel(codeword, noise_sigma(4.5), rng))
        assert not result.fail and np.array_equal(result.bits, codeword)


# generated vectors

def test_config_packing():
    lines = pack_config(dict(RESET_CONFIG, T3=-1))
    assert lines[4] == "000003ff" and len(lines) == 12


def test_input_packing():
    llr = np.arange(N, dtype=np.int64) % 16
    lines = pack_input(llr)
    assert len(lines) == 34 and all(len(line) == 32 for line in lines)
    assert lines[33] == "0" * 31 + "%x" % (1056 % 16)
    assert np.array_equal(unpack_input(lines), llr)


def test_cases_match_model():
    for name in ("iter15", "limit_5", "alt_cfg"):
        base = os.path.join(CASES, name)
        inputs = read_hex(base + "_in.hex")
        outputs = read_hex(base + "_out.hex")
        config = read_hex(base + "_cfg.hex")
        assert case_mismatches(inputs, outputs, config) == [], name


def test_corrupted_case_detected():
    base = os.path.join(CASES, "iter15")
    inputs = read_hex(base + "_in.hex")
    outputs = read_hex(base + "_out.hex")
    config = read_hex(base + "_cfg.hex")
    outputs[35 + 7] = "%08x" % (int(outputs[35 + 7], 16) ^ 0x10)
    assert case_mismatches(inputs, outputs, config) == ["frame 1"]


def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print("FAIL %s" % name)
            traceback.print_exc()
        else:
            passed += 1
            print("ok   %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
