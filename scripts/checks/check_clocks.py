#!/usr/bin/env python3
# ==============================================================================
# check_clocks.py : clock insertion and skew through both levels
# ==============================================================================

import argparse

from checklib import FLAT_SESSIONS, Verdict, load_targets, main_guard, read_flat

DIVIDED = ("clk_media", "clk_ca", "clk_reg")


def main():
    parser = argparse.ArgumentParser(description="clock insertion and skew through the hierarchy")
    parser.add_argument("--targets", required=True)
    parser.add_argument("figures", nargs="+", help="figures from check_flat_timing.tcl")
    args = parser.parse_args()

    targets = load_targets(args.targets)["clocks"]
    verdict = Verdict()
    sessions = read_flat(args.figures, verdict)
    if sessions is None:
        return verdict.finish()

    # Shift mode runs every register on clk_core at 100 MHz, so its tree is
    # listed but held to no target.
    for mode, corner in FLAT_SESSIONS:
        session = sessions[(mode, corner)]
        judged = mode == "func"
        latency = session["latency"]
        name = f"{mode}/{corner}"

        # --------------------------------------------------------------------
        # Insertion from the top's clock port
        # --------------------------------------------------------------------

        for family in sorted({row[0] for row in latency}):
            rows = [row for row in latency if row[0] == family]
            worst = max(rows, key=lambda row: row[5])
            text = f"{name} {family} insertion {worst[5]:.1f} ps at {worst[1]} ({sum(row[2] for row in rows)} registers)"
            if family == "clk_core":
                limit = targets["core_insertion_max_ps"]
            elif family in DIVIDED:
                limit = targets["divided_insertion_max_ps"]
            else:
                limit = None
            if judged and limit is not None:
                verdict.check(worst[5] <= limit, f"{text}, at most {limit}")
            else:
                verdict.note(text)

        # --------------------------------------------------------------------
        # Skew within each partition and through the hierarchy
        # --------------------------------------------------------------------

        limit = targets["partition_skew_max_ps"]
        partitions = sorted({row[1] for row in latency if row[1] != "top"})
        if not partitions:
            verdict.fail(f"{name}: no partition registers in the figures")
        for partition in partitions:
            rows = [row for row in latency if row[1] == partition]
            worst = max(rows, key=lambda row: row[5] - row[3])
            skew = worst[5] - worst[3]
            text = (f"{name} {partition} skew {skew:.1f} ps on {worst[0]} ("
                    + ", ".join(f"{row[0]} {row[5] - row[3]:.1f}" for row in rows) + ")")
            if judged:
                verdict.check(skew <= limit, f"{text}, at most {limit}")
            else:
                verdict.note(text)

        rows = [row for row in latency if row[0] == "clk_core"]
        if not rows:
            verdict.fail(f"{name}: no clk_core registers in the figures")
            continue
        skew = max(row[5] for row in rows) - min(row[3] for row in rows)
        early = min(rows, key=lambda row: row[3])[1]
        late = max(rows, key=lambda row: row[5])[1]
        text = f"{name} clk_core skew through the hierarchy {skew:.1f} ps (earliest in {early}, latest in {late})"
        if judged:
            limit = targets["hierarchy_skew_max_ps"]
            verdict.check(skew <= limit, f"{text}, at most {limit}")
        else:
            verdict.note(text)

    return verdict.finish()


if __name__ == "__main__":
    main_guard(main)
