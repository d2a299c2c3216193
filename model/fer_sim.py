#!/usr/bin/env python3
"""Frame error rate simulation"""

import argparse
import multiprocessing
import sys
import time

import numpy as np

import ldpc_model
from ldpc_model import Decoder, channel, noise_sigma

CLASSES = ["clean", "bf1", "bf2", "bf3", "bf4", "later", "fail"]


def frame_class(result):
    if result.fail:
        return "fail"
    if result.iterations == 0:
        return "clean"
    if result.iterations <= 4:
        return "bf%d" % result.iterations
    return "later"


def build_config(args):
    config = dict(ldpc_model.RESET_CONFIG)
    for name in ("B", "T1", "T2", "T3"):
        value = getattr(args, name)
        if value is not None:
            config[name] = value
    if args.levels:
        config["L"] = [int(x) for x in args.levels.split(",")]
    config["limit"] = args.limit
    return config


def run_chunk(task):
    args, ebn0, seed, frames = task
    decoder = Decoder(alpha=args.alpha, delta=args.delta, bf_iterations=args.bf_iterations)
    config = build_config(args)
    rng = np.random.default_rng(seed)
    sigma = noise_sigma(ebn0)
    counts = dict.fromkeys(CLASSES, 0)
    bit_errors = 0
    iterations = 0
    undetected = 0
    flipping = {"correct": [], "wrong": []}
    for _ in range(frames):
        codeword = decoder.code.encode(rng)
        llr = channel(codeword, sigma, rng, args.step)
        probe = [] if args.flipping_stats else None
        result = decoder.decode(llr, config, probe=probe)
        errors = int((result.bits != codeword).sum())
        if not result.fail and errors:
            undetected += 1
            counts["fail"] += 1
        else:
            counts[frame_class(result)] += 1
        bit_errors += errors
        iterations += result.iterations
        if probe:
            wrong = ((llr >> 3) & 1) != codeword
            flipping["correct"].append(probe[0][~wrong])
            flipping["wrong"].append(probe[0][wrong])
    return ebn0, counts, bit_errors, iterations, undetected, flipping


def main():
    parser = argparse.ArgumentParser(description="Simulate the decoder over the model channel.")
    parser.add_argument("--ebn0", default="3.5,4.0,4.5,5.0", help="comma-separated Eb/N0 in dB")
    parser.add_argument("--frames", type=int, default=400)
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--step", type=float, default=ldpc_model.CHANNEL_STEP)
    parser.add_argument("--alpha", type=int, default=ldpc_model.ALPHA)
    parser.add_argument("--delta", type=int, default=ldpc_model.DELTA)
    parser.add_argument("--bf-iterations", type=int, default=ldpc_model.BF_ITERATIONS,
                        help="BF iterations before the restore (above the limit gives BF alone)")
    parser.add_argument("--limit", type=int, default=40)
    parser.add_argument("--B", type=int)
    parser.add_argument("--T1", type=int)
    parser.add_argument("--T2", type=int)
    parser.add_argument("--T3", type=int)
    parser.add_argument("--levels", help="L1..L7, comma-separated")
    parser.add_argument("--flipping-stats", action="store_true",
                        help="print percentiles of E at the first SBF pass")
    args = parser.parse_args()

    points = [float(x) for x in args.ebn0.split(",")]
    chunk = max(1, args.frames // (4 * args.workers))
    tasks = []
    for index, ebn0 in enumerate(points):
        remaining, part = args.frames, 0
        while remaining > 0:
            size = min(chunk, remaining)
            tasks.append((args, ebn0, args.seed * 100003 + index * 1009 + part, size))
            remaining -= size
            part += 1

    config = build_config(args)
    print("config %s, alpha %d, delta %d, step %.3f, bf iterations %d" % (
        config, args.alpha, args.delta, args.step, args.bf_iterations))
    start = time.time()
    totals = {}
    with multiprocessing.Pool(args.workers) as pool:
        for ebn0, counts, bit_errors, iterations, undetected, flipping in pool.imap_unordered(run_chunk, tasks):
            entry = totals.setdefault(ebn0, [dict.fromkeys(CLASSES, 0), 0, 0, 0, {"correct": [], "wrong": []}])
            for name in CLASSES:
                entry[0][name] += counts[name]
            entry[1] += bit_errors
            entry[2] += iterations
            entry[3] += undetected
            for key in flipping:
                entry[4][key].extend(flipping[key])

    print("%6s %6s %9s %9s %7s  %s" % ("Eb/N0", "sigma", "FER", "BER", "iter", " ".join("%5s" % c for c in CLASSES)))
    for ebn0 in points:
        counts, bit_errors, iterations, undetected, flipping = totals[ebn0]
        frames = sum(counts.values())
        print("%6.2f %6.3f %9.2e %9.2e %7.2f  %s%s" % (
            ebn0, noise_sigma(ebn0), counts["fail"] / frames, bit_errors / (frames * 1057.0),
            iterations / frames, " ".join("%5d" % counts[c] for c in CLASSES),
            "  (%d undetected)" % undetected if undetected else ""))
        if args.flipping_stats and flipping["correct"]:
            for key in ("correct", "wrong"):
                values = np.concatenate(flipping[key])
                print("       E %-7s n=%7d percentiles 1/5/25/50/75/95/99: %s" % (
                    key, values.size, np.percentile(values, [1, 5, 25, 50, 75, 95, 99]).round().astype(int)))
    print("elapsed %.1f s" % (time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
