#!/usr/bin/env python3
# ==============================================================================
# stage_agreement.py : stage timing estimates against sign-off, per endpoint
# ==============================================================================
"""Compare the endpoint slacks of each layout stage with the sign-off's.

Stage tables are those of flow/stage_slack.tcl, named after their stage.
Sign-off slacks come from the sta.tsv of the functional mode, SS for setup
and FF for hold. Endpoints are matched by name without backslashes, and
differences are sign-off minus stage, in ps. Exit 0 when every file is read
whole, 1 when a file is missing or unreadable, holds a line that can't be
parsed, or a stage matches no endpoint of the sign-off.
"""

import argparse
import os
import statistics
import sys

STAGE_HEADER = ["endpoint", "setup_slow_ps", "hold_fast_ps"]
CHECK_ROLES = {"max": ("setup", "output setup"), "min": ("hold", "output hold")}
QUANTILES = (1, 5, 50, 95, 99)
STAGE_WIDTH = 13
CRITICAL_COUNT = 500


class InputError(Exception):
    pass


def normalise(name):
    return name.replace("\\", "")


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: {error}")


def slack_value(text, path, number):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{path}:{number}: '{text}' is not a slack")


def read_stage(path):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != STAGE_HEADER:
        raise InputError(f"{path}:1: header is not {' '.join(STAGE_HEADER)}")
    setup, hold = {}, {}
    names = set()
    count = None
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if count is not None:
            raise InputError(f"{path}:{number}: line after the end line")
        if fields[0] == "end" and len(fields) == 2 and fields[1].isdigit():
            count = int(fields[1])
            continue
        if len(fields) != 3 or not fields[0]:
            raise InputError(f"{path}:{number}: cannot parse '{line}'")
        name = normalise(fields[0])
        if name in names:
            raise InputError(f"{path}:{number}: {name} appears twice")
        names.add(name)
        for table, text in ((setup, fields[1]), (hold, fields[2])):
            if text != "-":
                table[name] = slack_value(text, path, number)
    if count is None:
        raise InputError(f"{path}: no end line, the table is cut off")
    if count != len(names):
        raise InputError(f"{path}: end line counts {count} endpoints, the table has {len(names)}")
    return setup, hold


# The sign-off lists one row per endpoint and path group, so an endpoint
# may appear more than once; its least slack is kept.
def read_signoff(path, side):
    slacks = {}
    worst = None
    ended = False
    for number, line in enumerate(read_lines(path), start=1):
        fields = line.split("\t")
        if ended:
            raise InputError(f"{path}:{number}: line after the end line")
        if line == "end":
            ended = True
        elif fields[0] == "worst":
            if len(fields) != 3 or fields[1] not in CHECK_ROLES:
                raise InputError(f"{path}:{number}: cannot parse '{line}'")
            if fields[1] == side:
                worst = slack_value(fields[2], path, number) * 1000
        elif fields[0] == "slack":
            roles = CHECK_ROLES.get(fields[1], ()) if len(fields) == 7 else ()
            if fields[2] not in roles or not fields[5]:
                raise InputError(f"{path}:{number}: cannot parse '{line}'")
            slack = slack_value(fields[4], path, number) * 1000
            if fields[1] == side:
                name = normalise(fields[5])
                slacks[name] = min(slack, slacks.get(name, slack))
    if not ended:
        raise InputError(f"{path}: no end line, the file is cut off")
    if not slacks or worst is None:
        raise InputError(f"{path}: no {side} slacks or no worst {side} slack")
    if abs(min(slacks.values()) - worst) > 0.001:
        raise InputError(f"{path}: worst {side} slack {worst:.3f} ps is not the least endpoint slack "
                         f"{min(slacks.values()):.3f} ps")
    return slacks, worst


def quantiles(values):
    if len(values) == 1:
        return [values[0]] * len(QUANTILES)
    cuts = statistics.quantiles(values, n=100, method="inclusive")
    return [cuts[percent - 1] for percent in QUANTILES]


HEADER = (f"{'stage':{STAGE_WIDTH}s} {'check':5s} {'endpoints':10s} {'matched':>7s}"
          + f" {'stage only':>10s} {'sign-off only':>13s}"
          + "".join(f"{f'{percent}%':>8s}" for percent in QUANTILES)
          + f" {'stage worst':>11s} {'sign-off worst':>14s}")


def compare(stage, check, stage_slacks, signoff_slacks, signoff_worst):
    matched = sorted(set(stage_slacks) & set(signoff_slacks))
    stage_only = len(set(stage_slacks) - set(signoff_slacks))
    signoff_only = len(set(signoff_slacks) - set(stage_slacks))
    if not matched:
        return [f"{stage:{STAGE_WIDTH}s} {check:5s} {'all':10s} {0:7d} {stage_only:10d} {signoff_only:13d}"]

    critical = sorted(matched, key=lambda name: (signoff_slacks[name], name))[:CRITICAL_COUNT]
    rows = []
    for label, names in (("all", matched), (f"least {CRITICAL_COUNT}", critical)):
        differences = [signoff_slacks[name] - stage_slacks[name] for name in names]
        row = f"{stage:{STAGE_WIDTH}s} {check:5s} {label:10s} {len(names):7d} "
        row += f"{stage_only:10d} {signoff_only:13d}" if label == "all" else " " * 24
        row += "".join(f"{value:8.1f}" for value in quantiles(differences))
        if label == "all":
            row += f" {min(stage_slacks.values()):11.1f} {signoff_worst:14.1f}"
        rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--setup", required=True, help="sign-off sta.tsv of the func mode at SS")
    parser.add_argument("--hold", required=True, help="sign-off sta.tsv of the func mode at FF")
    parser.add_argument("stages", nargs="+", help="stage tables, named STAGE.tsv")
    args = parser.parse_args()

    try:
        signoff_setup, worst_setup = read_signoff(args.setup, "max")
        signoff_hold, worst_hold = read_signoff(args.hold, "min")
        stages = [(os.path.splitext(os.path.basename(path))[0], read_stage(path)) for path in args.stages]
    except InputError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    print(f"sign-off: {len(signoff_setup)} setup endpoints at SS, "
          f"{len(signoff_hold)} hold endpoints at FF")
    print("difference = sign-off minus stage slack, ps; least = endpoints of least sign-off slack")
    print(HEADER)
    status = 0
    for stage, (setup, hold) in stages:
        for check, stage_slacks, signoff_slacks, worst in (
                ("setup", setup, signoff_setup, worst_setup),
                ("hold", hold, signoff_hold, worst_hold)):
            print("\n".join(compare(stage, check, stage_slacks, signoff_slacks, worst)))
            if not set(stage_slacks) & set(signoff_slacks):
                print(f"error: {stage} matches no {check} endpoint of the sign-off", file=sys.stderr)
                status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
