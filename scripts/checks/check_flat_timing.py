#!/usr/bin/env python3
# ==============================================================================
# check_flat_timing.py : flat setup, hold and crossing hold of both levels
# ==============================================================================

import argparse

from checklib import FLAT_SESSIONS, Verdict, load_targets, main_guard, read_flat


def main():
    parser = argparse.ArgumentParser(description="flat timing across the hierarchy")
    parser.add_argument("--targets", required=True)
    parser.add_argument("figures", nargs="+", help="figures from check_flat_timing.tcl")
    args = parser.parse_args()

    targets = load_targets(args.targets)["timing"]
    verdict = Verdict()
    sessions = read_flat(args.figures, verdict)
    if sessions is None:
        return verdict.finish()

    # ------------------------------------------------------------------------
    # Worst slack in every mode and corner
    # ------------------------------------------------------------------------

    for mode, corner in FLAT_SESSIONS:
        session = sessions[(mode, corner)]
        verdict.note(f"{mode}/{corner} parasitics {' '.join(session['parasitics'])}")
        unclocked = session["unclocked"]
        verdict.check(not unclocked, f"{mode}/{corner} every register has a clock" + "".join(
            f", {level}: {count} without, such as {first}" for level, count, first in unclocked))
        for check, limit in (("setup", targets["setup_slack_min_ps"]), ("hold", targets["hold_slack_min_ps"])):
            slack, tns, endpoint = session["worst"][check]
            verdict.check(slack >= limit, f"{mode}/{corner} worst {check} {slack:.1f} ps (at least {limit}), "
                                          f"total {tns:.1f} ps, at {endpoint}")

    # ------------------------------------------------------------------------
    # Hold between the divided clocks of each level and clk_core
    # ------------------------------------------------------------------------

    limit = targets["crossing_hold_slack_min_ps"]
    for corner in ("fast", "slow"):
        crossings = sessions[("func", corner)]["crossing"]
        partitions = sorted({crossing[0] for crossing in crossings})
        if not partitions:
            verdict.fail(f"func/{corner}: no partition crossings in the figures")
            continue
        for partition in partitions:
            mine = [crossing for crossing in crossings if crossing[0] == partition]
            timed = [crossing for crossing in mine if crossing[3] > 0]
            if not timed:
                verdict.fail(f"func/{corner} {partition}: no path between its divided clocks and clk_core")
                continue
            for _, source, target, endpoints, hold in mine:
                if endpoints == 0:
                    verdict.note(f"func/{corner} {partition} {source} -> {target}: no paths")
                    continue
                verdict.check(hold >= limit, f"func/{corner} {partition} {source} -> {target} hold {hold:.1f} ps "
                                             f"(at least {limit}) over {endpoints} endpoints")
    return verdict.finish()


if __name__ == "__main__":
    main_guard(main)
