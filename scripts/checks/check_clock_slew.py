#!/usr/bin/env python3
# ==============================================================================
# check_clock_slew.py : clock-tree slew against the SDC's clock-path limit
# ==============================================================================

import argparse
import os
import re

from checklib import FLAT_SESSIONS, Verdict, load_targets, main_guard, read_flat

SOURCE = re.compile(r"^\s*source\s+(.*)$")
LIMIT = re.compile(r"^\s*set_max_transition\s+(.*)$")
SCRIPT_NAME = re.compile(r"(\w+\.sdc)\]?\s*$")


def clock_path_limits(path, seen=None):
    """Clock-path slew limits in ps that an SDC sets, following its own sources."""
    seen = set() if seen is None else seen
    if path in seen:
        return []
    seen.add(path)
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise RuntimeError(f"{path}: cannot be read ({error.strerror})")

    limits = []
    for number, line in enumerate(lines, 1):
        source = SOURCE.match(line)
        if source:
            # Only the project's SDCs beside this one can set a limit; the
            # sign-off helpers set none.
            name = SCRIPT_NAME.search(source.group(1))
            if name:
                limits += clock_path_limits(os.path.join(os.path.dirname(path), name.group(1)), seen)
            continue
        limit = LIMIT.match(line)
        if not limit or "-clock_path" not in line:
            continue
        words = [word for word in limit.group(1).split() if not word.startswith("-")]
        try:
            limits.append(float(words[0]))
        except (IndexError, ValueError):
            raise RuntimeError(f"{path}:{number}: clock-path limit not a plain number: '{line.strip()}'")
    return limits


def main():
    parser = argparse.ArgumentParser(description="clock-tree slew at every clock pin of both levels")
    parser.add_argument("--targets", required=True)
    parser.add_argument("--top-sdc", required=True, help="top SDC with MODE in place of the mode's name")
    parser.add_argument("--partition-sdc", required=True, help="partition SDC with MODE in place of the mode's name")
    parser.add_argument("figures", nargs="+", help="figures from check_flat_timing.tcl")
    args = parser.parse_args()

    specified = load_targets(args.targets).get("clock_slew", {}).get("max_ps")
    verdict = Verdict()
    sessions = read_flat(args.figures, verdict)
    if sessions is None:
        return verdict.finish()
    if specified is None:
        verdict.note("the specification gives no clock slew figure")
    held = False

    for mode, corner in FLAT_SESSIONS:
        session = sessions[(mode, corner)]
        name = f"{mode}/{corner}"
        top_limits = clock_path_limits(args.top_sdc.replace("MODE", mode))
        partition_limits = clock_path_limits(args.partition_sdc.replace("MODE", mode))
        if not session["slew_pins"]:
            verdict.fail(f"{name}: no clock-tree slew in the figures")
            continue

        for level, pins in sorted(session["slew_pins"].items()):
            limits = list(top_limits)
            if level != "top":
                limits += partition_limits
            sources = "SDC" if limits else ""
            if specified is not None:
                limits.append(float(specified))
                sources = f"{sources} and specification" if sources else "specification"
            worst = sorted((row for row in session["slew"] if row[0] == level), key=lambda row: -row[1])
            if not worst:
                verdict.fail(f"{name} {level}: {pins} clock-tree pins but no slew listed")
                continue
            text = f"{name} {level} clock-tree slew {worst[0][1]:.1f} ps at {worst[0][2]} ({pins} pins)"
            if not limits:
                verdict.note(f"{text}; no set_max_transition -clock_path in the {mode} SDCs, nothing to hold it to")
                continue
            held = True
            limit = min(limits)
            over = [row for row in worst if row[1] > limit]
            verdict.check(not over, f"{text}, at most {limit} ps ({sources})")
            for row in over:
                verdict.note(f"{name} {level} over the limit: {row[1]:.1f} ps at {row[2]}")
            if over and len(over) == len(worst):
                verdict.note(f"{name} {level}: only the {len(worst)} worst pins are listed, more may be over")
    if not held and not verdict.failures:
        print("N/A   no clock-path slew limit in any mode's SDC or in the specification, so none was held")
    return verdict.finish()


if __name__ == "__main__":
    main_guard(main)
