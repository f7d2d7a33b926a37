#!/usr/bin/env python3
# ==============================================================================
# check_crossing_skew.py : crossing skew per partition, forwarded clock phase
# ==============================================================================

import argparse
import os
import textwrap

from checklib import Verdict, load_targets, main_guard, read_flat

PARTITIONS = [f"u_chan{index}" for index in range(8)]
DIVIDED    = ("clk_media", "clk_ca")
CORNERS    = ("slow", "fast")
CORNER_TAG = {"slow": "SS", "fast": "FF"}
LEVELS     = ("partition", "hierarchy")
DIRECTIONS = (("clk_core", "clk_reg"), ("clk_reg", "clk_core"))


def worst_pair(rows):
    """Row of largest skew magnitude, or None."""
    rows = [row for row in rows if row["pairs"] > 0]
    return max(rows, key=lambda row: abs(row["skew"])) if rows else None


def check_pair(verdict, text, group, worst, limit):
    """Judge the worst pair of a group against one limit."""
    pairs = sum(row["pairs"] for row in group)
    verdict.check(abs(worst["skew"]) <= limit,
                  f"{text} {worst['skew']:.1f} ps over {pairs} pairs, {worst['launch']} -> "
                  f"{worst['capture']}, at most {limit}")


def short(name):
    """Register name for a table, without the cell-type suffix that synthesis adds."""
    return name.split("$")[0]


def main():
    parser = argparse.ArgumentParser(description="crossing skew per partition and forwarded clock phase")
    parser.add_argument("--targets", required=True)
    parser.add_argument("--tables", help="folder for the reStructuredText tables")
    parser.add_argument("--run", default="", help="run of the top that the figures come from")
    parser.add_argument("--chan-run", default="", help="run of the partition that the figures come from")
    parser.add_argument("figures", nargs="+", help="functional figures from check_flat_timing.tcl")
    args = parser.parse_args()

    targets = load_targets(args.targets)["clocks"]
    limits = {"partition": targets["partition_skew_max_ps"], "hierarchy": targets["hierarchy_skew_max_ps"]}
    verdict = Verdict()
    sessions = read_flat(args.figures, verdict, [("func", corner) for corner in CORNERS])
    if sessions is None:
        return verdict.finish()

    # ------------------------------------------------------------------------
    # Crossing skew
    # ------------------------------------------------------------------------

    # Partition pairs have both registers in one partition, behind its clock
    # pin, so the partition's skew limit binds them. Hierarchy pairs have the
    # clk_core register at the top and are held to the limit through the
    # hierarchy.
    figures = {}
    for corner in CORNERS:
        rows = sessions[("func", corner)]["crossing_skew"]
        for partition in PARTITIONS:
            mine = [row for row in rows if row["partition"] == partition]
            if not mine:
                verdict.fail(f"func/{corner} {partition}: no crossing skew figures")
                continue
            for divided in DIVIDED:
                for level in LEVELS:
                    group = [row for row in mine if row["level"] == level and divided in (row["from"], row["to"])]
                    worst = worst_pair(group)
                    figures[(corner, partition, divided, level)] = worst
                    text = f"func/{corner} {partition} clk_core and {divided} skew {'in the partition' if level == 'partition' else 'through the hierarchy'}"
                    if worst is None:
                        if level == "partition":
                            verdict.fail(f"{text}: no register pair")
                        else:
                            verdict.note(f"{text}: no register pair")
                        continue
                    check_pair(verdict, text, group, worst, limits[level])

    # The register front end on clk_reg and the register file on clk_core
    # exchange data both ways at the top, so each direction must have pairs.
    # They span the top's clk_core and clk_reg trees from the clk_core port,
    # and the limit through the hierarchy binds them.
    for corner in CORNERS:
        rows = [row for row in sessions[("func", corner)]["crossing_skew"]
                if row["partition"] == "top" and "clk_reg" in (row["from"], row["to"])]
        if not rows:
            verdict.fail(f"func/{corner} top: no clk_reg crossing skew figures")
            continue
        for source, target in DIRECTIONS:
            group = [row for row in rows if (row["from"], row["to"]) == (source, target)]
            worst = worst_pair(group)
            text = f"func/{corner} top {source} -> {target} skew"
            if worst is None:
                verdict.fail(f"{text}: no register pair")
                continue
            check_pair(verdict, text, group, worst, limits["hierarchy"])
        figures[(corner, "top", "clk_reg", "hierarchy")] = worst_pair(rows)

    # ------------------------------------------------------------------------
    # Forwarded clocks at the ports
    # ------------------------------------------------------------------------

    ports = [f"phy{index}_clk_{kind}" for index in range(8) for kind in ("media", "ca")] + ["reg_clk"]
    arrivals = {}
    for corner in CORNERS:
        session = sessions[("func", corner)]
        means = {(row[0], row[1]): row[4] for row in session["latency"]}
        found = {row["port"]: row for row in session["forward"]}
        for port in ports:
            if port not in found:
                verdict.fail(f"func/{corner} forwarded clock {port}: no arrival at its port")
                continue
            row = found[port]
            if ("clk_core", row["level"]) not in means:
                verdict.fail(f"func/{corner} forwarded clock {port}: no clk_core registers in {row['level']}")
                continue
            offset = row["arrival"] - means[("clk_core", row["level"])]
            arrivals[(corner, port)] = (row["arrival"], offset, row["level"])
            verdict.note(f"func/{corner} {port} ({row['clock']}) rises at its port {row['arrival']:.1f} ps, "
                         f"{offset:+.1f} ps from the mean clk_core register of {row['level']}")
        for kind in ("media", "ca"):
            times = [arrivals[(corner, port)][0] for port in ports
                     if port.endswith(kind) and (corner, port) in arrivals]
            if times:
                verdict.note(f"func/{corner} the eight phy*_clk_{kind} ports rise within {max(times) - min(times):.1f} ps")

    if args.tables:
        write_tables(args, sessions, figures, arrivals, ports, limits)
    return verdict.finish()


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def runs(args):
    return f"the top of run {args.run or 'unnamed'} and the partitions of run {args.chan_run or 'unnamed'}"


def paragraph(text):
    return textwrap.fill(text, 79).split("\n")


def source_line(args, sessions, name):
    """Comment naming the generator, the runs and the parasitics of each level."""
    parasitics = []
    for corner in CORNERS:
        top, partition = (os.path.basename(path) for path in sessions[("func", corner)]["parasitics"])
        parasitics.append(f"{CORNER_TAG[corner]} top {top}, partition {partition}")
    text = (f"{name} is written by make doc-tables (scripts/checks/check_crossing_skew.py) from the flat timing "
            f"figures of {runs(args)}. Parasitics: {'; '.join(parasitics)}.")
    return [".. " + line for line in textwrap.fill(text, 76).split("\n")] + [""]


def cell(worst):
    if worst is None:
        return "none", "none"
    return f"{worst['skew']:.1f}", f"``{short(worst['launch'])}`` to ``{short(worst['capture'])}``"


def write_tables(args, sessions, figures, arrivals, ports, limits):
    os.makedirs(args.tables, exist_ok=True)

    lines = source_line(args, sessions, "crossing_skew.rst")
    for corner in CORNERS:
        tag = CORNER_TAG[corner]
        lines += paragraph(f"The crossing skew at {tag} in functional mode, with {runs(args)}, is given in the "
                           "following table as capture latency minus launch latency of the worst register pair. "
                           "The top's ``clk_reg`` pairs lie at the top and are held to the limit through the "
                           "hierarchy.")
        lines += ["", f".. list-table:: Crossing skew at {tag} (ps)",
                  "   :header-rows: 1",
                  "   :widths: 10 10 10 30 10 30", "",
                  "   * - Partition",
                  "     - Clocks",
                  f"     - In the partition (at most {limits['partition']:.0f})",
                  "     - Register pair",
                  f"     - Through the hierarchy (at most {limits['hierarchy']:.0f})",
                  "     - Register pair"]
        for partition in PARTITIONS:
            for divided in DIVIDED:
                inner, inner_pair = cell(figures.get((corner, partition, divided, "partition")))
                outer, outer_pair = cell(figures.get((corner, partition, divided, "hierarchy")))
                lines += [f"   * - ``{partition}``",
                          f"     - ``clk_core``, ``{divided}``",
                          f"     - {inner}",
                          f"     - {inner_pair}",
                          f"     - {outer}",
                          f"     - {outer_pair}"]
        outer, outer_pair = cell(figures.get((corner, "top", "clk_reg", "hierarchy")))
        lines += ["   * - Top",
                  "     - ``clk_core``, ``clk_reg``",
                  "     - none",
                  "     - none",
                  f"     - {outer}",
                  f"     - {outer_pair}"]
        lines.append("")
    with open(os.path.join(args.tables, "crossing_skew.rst"), "w") as handle:
        handle.write("\n".join(lines))

    lines = source_line(args, sessions, "forwarded_clocks.rst")
    lines += paragraph(f"The rising edge of each forwarded clock at its port, with {runs(args)}, is given in the "
                       "following table in ps after the ``clk_core`` port edge that it follows, and against the "
                       "mean ``clk_core`` register arrival of the level that drives the port.")
    lines += ["", ".. list-table:: Forwarded clocks at the ports (ps)",
             "   :header-rows: 1", "",
             "   * - Port",
             "     - Level",
             "     - SS, at the port",
             "     - SS, from the level's registers",
             "     - FF, at the port",
             "     - FF, from the level's registers"]
    for port in ports:
        row = [f"   * - ``{port}``"]
        level = next((arrivals[(corner, port)][2] for corner in CORNERS if (corner, port) in arrivals), "none")
        row.append(f"     - ``{level}``" if level != "none" else "     - none")
        for corner in CORNERS:
            if (corner, port) in arrivals:
                arrival, offset, _ = arrivals[(corner, port)]
                row += [f"     - {arrival:.1f}", f"     - {offset:+.1f}"]
            else:
                row += ["     - none", "     - none"]
        lines += row
    lines.append("")
    with open(os.path.join(args.tables, "forwarded_clocks.rst"), "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main_guard(main)
