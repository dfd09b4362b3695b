#!/usr/bin/env python3
# ==============================================================================
# decoding_check.py : frame errors of the model against its variants
# ==============================================================================

import argparse
import os
import sys
from multiprocessing import Pool
from pathlib import Path

# one thread a worker
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "1"

_HERE = str(Path(__file__).resolve().parent)
if _HERE not in sys.path:
    sys.path.insert(0, _HERE)

import bp_reference  # noqa: E402
import channel  # noqa: E402
import encoder  # noqa: E402
import ldpc_model as model  # noqa: E402

# ------------------------------------------------------------------------------
# Frames and variants
# ------------------------------------------------------------------------------

POINTS = (4.0, 5.0, 6.0)
CODEWORD_SEED = 7000
NOISE_SEED = 8000
SCALE = 0.7
MAX_JOBS = 6

BEFORE = {"clipped_difference": True, "partial_on_rows": True}

# label, channel settings, decoder settings, also run with the arithmetic
# of before run 12
VARIANTS = [
    ("specified",                 {},                        {},                                          True),
    ("MAX_ITER 30",               {},                        {"max_iter": 30},                            True),
    ("OFFSET_V 8",                {},                        {"offset_v": 8},                             True),
    ("OFFSET_V 32",               {},                        {"offset_v": 32},                            True),
    ("OFFSET_C 4",                {},                        {"offset_c": 4},                             True),
    ("OFFSET_C 16",               {},                        {"offset_c": 16},                            True),
    ("scale 0.35",                {"scale": 0.35},           {},                                          True),
    ("scale 1.0",                 {"scale": 1.0},            {},                                          True),
    ("6-bit LLRs",                {"bits": 6},               {"llr_bits": 6},                             True),
    ("lists 16 and 12",           {},                        {"post_length": 16, "message_length": 12},  True),
    ("4 bubble rows",             {},                        {"bubble_rows": 4},                          True),
    ("8 bubble rows",             {},                        {"bubble_rows": 8},                          True),
    ("clipped difference",        {},                        {"clipped_difference": True},                False),
    ("partial list on the rows",  {},                        {"partial_on_rows": True},                   False),
]

REFERENCES = [
    ("BP, float LLRs",          {"bits": None, "scale": 1.0}),
    ("BP, 4-bit LLRs",          {}),
]

BP_ITERATIONS = 50

# lists of the first two iterations, first frames at one point
MECHANISM_POINT = 6.0
MECHANISM_FRAMES = 8
MECHANISM_VARIANTS = [
    ("before run 12",             BEFORE),
    ("partial list on the rows",  {"partial_on_rows": True}),
    ("clipped difference",        {"clipped_difference": True}),
    ("specified",                 {}),
    ("8 bubble rows",             {"bubble_rows": 8}),
]

ERROR_ITERATIONS = (1, 2, 3, 10)


# ------------------------------------------------------------------------------
# One frame
# ------------------------------------------------------------------------------

_BP = None


def frame(ebn0_db, index, settings):
    word = encoder.random_codeword(CODEWORD_SEED + index)
    options = {"scale": SCALE, **settings}
    return word, channel.transmit(word, NOISE_SEED + index, ebn0_db=ebn0_db, **options)


def run_model(job):
    ebn0_db, index, channel_settings, decoder_settings = job
    word, llrs = frame(ebn0_db, index, channel_settings)
    result = model.decode(llrs, **decoder_settings)
    return word, result["hard"], result["converged"], result["iterations"]


def run_reference(job):
    global _BP
    ebn0_db, index, channel_settings = job
    if _BP is None:
        _BP = bp_reference.BeliefPropagation()
    word, llrs = frame(ebn0_db, index, channel_settings)
    scale = channel_settings.get("scale", SCALE)
    hard, converged, iterations = _BP.decode([llr / scale for llr in llrs], BP_ITERATIONS)
    return word, hard, converged, iterations


def run_mechanism(job):
    settings, index = job
    word, llrs = frame(MECHANISM_POINT, index, {})
    rows = model._rows()
    counts = {(iteration, name): 0 for iteration in (0, 1) for name in ("lists", "tied", "missing")}
    calls = [0]

    # The trace comes in check and edge order, which gives the symbol.
    def trace(layers, to_variable, message):
        position = calls[0] % (model.CHECKS * model.DEGREE)
        calls[0] += 1
        iteration = layers // model.LAYERS
        check, edge = divmod(position, model.DEGREE)
        symbol = rows[(layers % model.LAYERS) * model.CHECKS + check][edge][0]
        counts[(iteration, "lists")] += 1
        counts[(iteration, "tied")] += sum(1 for key in to_variable if key >> 6 == 0) >= 2
        counts[(iteration, "missing")] += all(key & 63 != word[symbol] for key in message)

    model.decode(llrs, max_iter=2, trace=trace, **settings)
    errors = [sum(a != b for a, b in zip(model.decode(llrs, max_iter=n, **settings)["hard"], word))
              for n in ERROR_ITERATIONS]
    return counts, errors


def run(job):
    key, kind, arguments = job
    if kind == "mechanism":
        return key, run_mechanism(arguments)
    word, hard, converged, iterations = (run_model if kind == "model" else run_reference)(arguments)
    return key, {
        "error": not (converged and hard == word),
        "converged": converged,
        "codeword": encoder.is_codeword(hard),
        "wrong_codeword": converged and hard != word,
        "iterations": iterations,
    }


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

def jobs(frames):
    out = []
    for row, (label, channel_settings, decoder_settings, with_before) in enumerate(VARIANTS):
        for before in (True, False) if with_before else (False,):
            settings = {**decoder_settings, **(BEFORE if before else {})}
            for ebn0_db in POINTS:
                for index in range(frames):
                    out.append(((row, before, ebn0_db), "model", (ebn0_db, index, channel_settings, settings)))
    for row, (label, channel_settings) in enumerate(REFERENCES):
        for ebn0_db in POINTS:
            for index in range(frames):
                out.append(((len(VARIANTS) + row, False, ebn0_db), "reference", (ebn0_db, index, channel_settings)))
    return out


def mechanism_jobs():
    return [((row, index), "mechanism", (settings, index))
            for row, (_, settings) in enumerate(MECHANISM_VARIANTS) for index in range(MECHANISM_FRAMES)]


def mechanism_table(results):
    width = max(len(label) for label, _ in MECHANISM_VARIANTS)
    rule = "=" * width + "  " + "  ".join(["======="] * 4 + ["======"] * len(ERROR_ITERATIONS))
    lines = [
        f"Lists of iterations 1 and 2 at {MECHANISM_POINT:g} dB, frames k = 0 to {MECHANISM_FRAMES - 1}: "
        "share of V with two or more entries at 0 (tie), share of R_new without the sent symbol (miss), "
        "and symbol errors summed over the frames after the given iterations",
        "",
        rule,
        "variant".ljust(width) + "  " + "  ".join(f"{head:>7}" for head in ("tie 1", "miss 1", "tie 2", "miss 2"))
        + "".join(f"  {f'{n} it':>6}" for n in ERROR_ITERATIONS),
        rule,
    ]
    for row, (label, _) in enumerate(MECHANISM_VARIANTS):
        outcomes = [outcome for (key_row, _), outcome in results if key_row == row]
        cells = []
        for iteration in (0, 1):
            lists = sum(counts[(iteration, "lists")] for counts, _ in outcomes)
            for name in ("tied", "missing"):
                share = sum(counts[(iteration, name)] for counts, _ in outcomes) / lists if lists else 0.0
                cells.append(f"{100.0 * share:6.1f}%")
        cells += [f"{sum(errors[n] for _, errors in outcomes):>6}" for n in range(len(ERROR_ITERATIONS))]
        lines.append(label.ljust(width) + "  " + "  ".join(cells))
    lines.append(rule)
    return "\n".join(lines)


def table(results, frames):
    counts = {}
    for key, outcome in results:
        counts.setdefault(key, []).append(outcome)

    def cells(row, before):
        if (row, before, POINTS[0]) not in counts:
            return ["-"] * len(POINTS)
        return [str(sum(o["error"] for o in counts[(row, before, point)])) for point in POINTS]

    labels = [label for label, *_ in VARIANTS] + [label for label, _ in REFERENCES]
    width = max(len(label) for label in labels)
    heads = [f"{point:g} dB" for point in POINTS]
    rule = "=" * width + "  " + "  ".join(["======"] * (2 * len(POINTS)))
    lines = [
        f"Frame errors of {frames} frames a point, codeword seeds {CODEWORD_SEED} + k, "
        f"noise seeds {NOISE_SEED} + k, k = 0 to {frames - 1}",
        "",
        rule,
        " " * width + "  " + "before run 12".ljust(6 * len(POINTS) + 2 * (len(POINTS) - 1)) + "  as specified",
        "variant".ljust(width) + "  " + "  ".join(f"{head:>6}" for head in heads + heads),
        rule,
    ]
    for row, label in enumerate(labels):
        values = cells(row, True) + cells(row, False)
        lines.append(label.ljust(width) + "  " + "  ".join(f"{value:>6}" for value in values))
    lines.append(rule)

    outcomes = [o for _, o in results]
    false_stops = sum(o["converged"] and not o["codeword"] for o in outcomes)
    wrong = sum(o["wrong_codeword"] for o in outcomes)
    lines.append("")
    lines.append(f"decodes {len(outcomes)}, converged words failing H {false_stops}, "
                 f"converged to another codeword {wrong}")
    return "\n".join(lines), false_stops


def main(argv):
    parser = argparse.ArgumentParser(description="Frame errors of the reference model and its variants.")
    parser.add_argument("--frames", type=int, default=32)
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    args = parser.parse_args(argv[1:])
    if not 1 <= args.jobs <= MAX_JOBS:
        parser.error(f"--jobs must be 1 to {MAX_JOBS}")

    work = mechanism_jobs() + jobs(args.frames)
    with Pool(args.jobs) as pool:
        results = list(pool.imap_unordered(run, work, chunksize=1))
    if len(results) != len(work):
        print(f"ERROR: {len(results)} results for {len(work)} decodes")
        return 1

    traced = [(key, outcome) for key, outcome in results if len(key) == 2]
    decoded = [(key, outcome) for key, outcome in results if len(key) == 3]
    text, false_stops = table(decoded, args.frames)
    print(text)
    print()
    print(mechanism_table(traced))

    # a converged word must satisfy every check, whatever the variant
    if false_stops:
        print("ERROR: the stopping rule passed a word that is not a codeword")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
