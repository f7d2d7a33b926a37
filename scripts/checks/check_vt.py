#!/usr/bin/env python3
# ==============================================================================
# check_vt.py : SLVT share of the standard cells of each level
# ==============================================================================

import argparse

from checklib import Verdict, load_targets, main_guard, read_areas


def main():
    parser = argparse.ArgumentParser(description="SLVT share of each level")
    parser.add_argument("--targets", required=True)
    parser.add_argument("areas", nargs="+", help="figures from check_areas.tcl, one file a level")
    args = parser.parse_args()

    limit = load_targets(args.targets)["vt"]["slvt_max_pct"]
    verdict = Verdict()
    for path in args.areas:
        areas = read_areas(path, verdict)
        if areas is None:
            continue
        total_count = sum(count for count, _ in areas["cells"].values())
        total_area = sum(area for _, area in areas["cells"].values())
        for flavour, (count, area) in sorted(areas["cells"].items()):
            verdict.note(f"{areas['design']} {flavour:4s} {count:7d} cells {area:10.1f} um2 "
                         f"{100.0 * area / total_area:5.1f}% of area {100.0 * count / total_count:5.1f}% of cells")
        slvt_count, slvt_area = areas["cells"].get("SL", (0, 0.0))
        share = 100.0 * slvt_count / total_count
        verdict.check(share <= limit,
                      f"{areas['design']} SLVT {share:.1f}% of standard cells "
                      f"({slvt_count} of {total_count}, {100.0 * slvt_area / total_area:.1f}% of their area), "
                      f"at most {limit}%")
    return verdict.finish()


if __name__ == "__main__":
    main_guard(main)
