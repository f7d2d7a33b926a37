#!/usr/bin/env python3
# ==============================================================================
# check_utilization.py : utilization of both levels by the plan's definitions
# ==============================================================================

import argparse

from checklib import Verdict, load_targets, main_guard, read_areas


def main():
    parser = argparse.ArgumentParser(description="utilization of the partition and the top")
    parser.add_argument("--partition", required=True, help="partition figures from check_areas.tcl")
    parser.add_argument("--top", required=True, help="top figures from check_areas.tcl")
    parser.add_argument("--targets", required=True)
    args = parser.parse_args()

    targets = load_targets(args.targets)["utilization"]
    verdict = Verdict()

    # A partition counts its cells alone. The top counts what the tools
    # report there: cells, taps, SRAMs and the partitions' outlines.
    for level, path in (("partition", args.partition), ("top", args.top)):
        areas = read_areas(path, verdict)
        if areas is None:
            continue
        core = areas["core_um2"]
        cells = sum(area for _, area in areas["cells"].values())
        taps = areas["taps"][1]
        macros = sum(area for _, area in areas["macros"].values())
        verdict.note(f"{areas['design']}: core {core:.1f} um2, cells {cells:.1f}, taps {taps:.1f}, "
                     f"macros and partitions {macros:.1f}")
        for name, (count, area) in sorted(areas["macros"].items()):
            verdict.note(f"{areas['design']}: {count} x {name}, {area:.1f} um2")
        if level == "partition":
            used = cells
            limit = targets["partition_max_pct"]
            parts = "cells"
        else:
            used = cells + taps + macros
            limit = targets["top_max_pct"]
            parts = "cells, taps, SRAMs and partitions"
        utilization = 100.0 * used / core
        verdict.check(utilization <= limit,
                      f"{areas['design']} utilization {utilization:.1f}% ({parts} over the core), at most {limit}%")
    return verdict.finish()


if __name__ == "__main__":
    main_guard(main)
