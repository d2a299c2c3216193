#!/usr/bin/env python3
"""Bit-exact LDPC decoder model"""

import numpy as np

from ldpc_code import DEGREE, N, Code

# design constants
ALPHA = 1
DELTA = 2
BF_ITERATIONS = 4
MAX_LIMIT = 40

# register reset values
RESET_CONFIG = {
    "limit": 40,
    "B": 21,
    "T1": 30,
    "T2": 10,
    "T3": -30,
    "L": [151, 161, 166, 171, 175, 179, 184],
}

# channel quantizer step
CHANNEL_STEP = 0.15


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Result:
    def __init__(self, bits, fail, iterations, passes, restored, adaptations):
        self.bits = bits
        self.adaptations = adaptations
        self.fail = fail
        self.iterations = iterations
        self.passes = passes
        self.restored = restored

    def __repr__(self):
        return "Result(fail=%d, iterations=%d, passes=%d, restored=%d, adaptations=%d)" % (
            self.fail, self.iterations, self.passes, self.restored, self.adaptations)


class Decoder:
    def __init__(self, code=None, alpha=ALPHA, delta=DELTA, bf_iterations=BF_ITERATIONS):
        self.code = code if code is not None else Code()
        self.alpha = alpha
        self.delta = delta
        self.bf_iterations = bf_iterations

    def check_pass(self, sign, reliability, soft, levels):
        parity = np.bitwise_xor.reduce(sign[self.code.variables_of_check], axis=1)
        if not soft:
            return parity, np.where(parity == 1, 1, -1)
        weight = reliability[self.code.variables_of_check].sum(axis=1)
        quantized = (levels[None, :] <= weight[:, None]).sum(axis=1)
        effective = np.where(parity == 1, quantized + 1, -(quantized + 1))
        return parity, effective

    def decode(self, llr, config=None, probe=None):
        config = dict(RESET_CONFIG if config is None else config)
        llr = np.asarray(llr, dtype=np.int64)
        if llr.shape != (N,) or llr.min() < 0 or llr.max() > 15:
            raise ValueError("expected %d 4-bit LLRs" % N)

        # copy the frame configuration
        limit = min(int(config["limit"]), MAX_LIMIT)
        threshold_bf = int(config["B"])
        levels = np.array(config["L"], dtype=np.int64)
        thresholds = [to_signed(int(config[name]), 10) for name in ("T1", "T2", "T3")]

        channel_sign = (llr >> 3) & 1
        channel_reliability = llr & 7
        sign = channel_sign.copy()
        reliability = channel_reliability.copy()

        soft = False
        adaptations = 0
        iterations = 0
        passes = 0
        while True:
            parity, effective = self.check_pass(sign, reliability, soft, levels)
            passes += 1

            # decide after every check pass
            if not parity.any():
                return Result(sign.astype(np.uint8), 0, iterations, passes, soft, adaptations)
            if iterations >= limit:
                return Result(sign.astype(np.uint8), 1, iterations, passes, soft, adaptations)
            if iterations == self.bf_iterations and not soft:
                sign = channel_sign.copy()
                reliability = channel_reliability.copy()
                soft = True
                continue

            # variable pass
            total = effective[self.code.checks_of_variable].sum(axis=1)
            if soft:
                sign, reliability, thresholds, adapted = self.soft_update(
                    sign, reliability, total, thresholds, probe)
                adaptations += adapted
            else:
                unsatisfied = (total + DEGREE) // 2
                sign = sign ^ (unsatisfied >= threshold_bf).astype(sign.dtype)
            passes += 1
            iterations += 1

    def soft_update(self, sign, reliability, total, thresholds, probe=None):
        t1, t2, t3 = thresholds
        flipping = total - self.alpha * reliability
        if probe is not None:
            probe.append(flipping)
        level = np.where(sign == 1, -(reliability + 1), reliability)
        positive = level >= 0

        strong = flipping >= t1
        weak = ~strong & (flipping >= t2)
        keep = ~strong & ~weak & (flipping >= t3)
        stronger = ~strong & ~weak & ~keep

        toward = np.where(positive, -1, 1)
        new_level = level.copy()
        new_level[strong] += 2 * toward[strong]
        new_level[weak] += toward[weak]
        new_level[stronger] = np.where(positive[stronger],
                                       np.minimum(level[stronger] + 1, 7),
                                       np.maximum(level[stronger] - 1, -8))

        # adapt the thresholds when nothing flipped
        adapted = not strong.any() and not weak.any()
        if adapted:
            t1 = int(flipping.max())
            t2 = t1 - self.delta

        new_sign = (new_level < 0).astype(sign.dtype)
        new_reliability = np.where(new_level < 0, -new_level - 1, new_level)
        return new_sign, new_reliability, (t1, t2, t3), adapted


def quantize(received, step=CHANNEL_STEP):
    sign = (received < 0).astype(np.int64)
    reliability = np.minimum(7, np.floor(np.abs(received) / step)).astype(np.int64)
    return (sign << 3) | reliability


def noise_sigma(ebn0_db, rate=813 / 1057):
    return float(np.sqrt(1.0 / (2.0 * rate * 10.0 ** (ebn0_db / 10.0))))


def channel(codeword, sigma, rng, step=CHANNEL_STEP):
    received = 1.0 - 2.0 * codeword + sigma * rng.standard_normal(codeword.shape[0])
    return quantize(received, step)
