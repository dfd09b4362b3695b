#!/usr/bin/env python3
# ==============================================================================
# spacing_cases.py : limit cases of codewords that never converge
# ==============================================================================

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import make_cases  # noqa: E402

FRAMES = 8
MAX_ITERS = (1, 2, 3)

# The codewords are those of the limit case (5 dB), with its offsets.
OFFSET_V = 7
OFFSET_C = 2


def main(argv):
    if len(argv) != 2:
        sys.exit("usage: spacing_cases.py OUT")
    out = Path(argv[1])

    frames = [make_cases.beats_of(make_cases.codeword_frame(200 + k, 1200 + k, 5.0)) for k in range(FRAMES)]
    for max_iter in MAX_ITERS:
        summary = make_cases.write_case(out / f"iter{max_iter}", "limit", frames,
                                        max_iter=max_iter, offset_v=OFFSET_V, offset_c=OFFSET_C)

        # A frame that converges stops early and shortens the spacing.
        unconverged = max_iter << 3
        statuses = " ".join(f"{status:02x}" for status in summary["statuses"])
        if summary["frames"] != FRAMES or any(status != unconverged for status in summary["statuses"]):
            sys.exit(f"spacing_cases.py: MAX_ITER {max_iter} gives status {statuses}, "
                     f"not {FRAMES} frames of {unconverged:02x}")
        print(f"iter{max_iter}: {summary['frames']} frames, status {statuses}")


if __name__ == "__main__":
    main(sys.argv)
