# ==============================================================================
# checklib.py : verdicts and strict figure files for the own checks
# ==============================================================================

import re
import sys
import tomllib


class Verdict:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("PASS  " if passed else "FAIL  ") + text)
        if not passed:
            self.failures += 1

    def fail(self, text):
        self.check(False, text)

    def note(self, text):
        print("INFO  " + text)

    def finish(self):
        print(f"{'FAILED' if self.failures else 'PASSED'}: {self.failures} failures")
        return 1 if self.failures else 0


def load_targets(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def read_figures(path, patterns, verdict):
    """Lines of a figure file as (kind, match) pairs, or None if unreadable.

    Every line must match one pattern, and the file must end with 'end', so
    that a truncated or foreign file fails instead of passing with less.
    """
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        verdict.fail(f"{path}: cannot be read ({error.strerror})")
        return None

    compiled = [(kind, re.compile(pattern + r"\s*$")) for kind, pattern in patterns.items()]
    found = []
    complete = False
    for number, line in enumerate(lines, 1):
        if complete:
            verdict.fail(f"{path}:{number}: text after the end line")
            return None
        if line == "end":
            complete = True
            continue
        for kind, pattern in compiled:
            match = pattern.match(line)
            if match:
                found.append((kind, match))
                break
        else:
            verdict.fail(f"{path}:{number}: unparsed line '{line[:80]}'")
            return None
    if not complete:
        verdict.fail(f"{path}: no end line, the run stopped early")
        return None
    return found


NUMBER = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"


def main_guard(main):
    """Run main; a crash counts as a failure with exit status 1."""
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL  the check stopped: {type(error).__name__}: {error}")
        print("FAILED: 1 failures")
        sys.exit(1)


# ------------------------------------------------------------------------------
# Area figures of one level
# ------------------------------------------------------------------------------

AREA_PATTERNS = {
    "design":  r"design (\S+)",
    "core":    rf"core {NUMBER} {NUMBER}",
    "die":     rf"die {NUMBER} {NUMBER}",
    "cells":   rf"cells (L|R|SL|SRAM) (\d+) {NUMBER}",
    "taps":    rf"taps (\d+) {NUMBER}",
    "spacers": rf"spacers (\d+) {NUMBER}",
    "macro":   rf"macro (\S+) (\d+) {NUMBER}",
}


def read_areas(path, verdict):
    """{'design', 'core_um2', 'cells': {flavour: (count, um2)}, 'taps', 'macros'}, or None."""
    lines = read_figures(path, AREA_PATTERNS, verdict)
    if lines is None:
        return None
    areas = {"cells": {}, "macros": {}, "taps": (0, 0.0), "spacers": (0, 0.0)}
    for kind, match in lines:
        if kind == "design":
            areas["design"] = match.group(1)
        elif kind == "core":
            areas["core_um2"] = float(match.group(1)) * float(match.group(2))
        elif kind == "cells":
            areas["cells"][match.group(1)] = (int(match.group(2)), float(match.group(3)))
        elif kind == "macro":
            areas["macros"][match.group(1)] = (int(match.group(2)), float(match.group(3)))
        elif kind in ("taps", "spacers"):
            areas[kind] = (int(match.group(1)), float(match.group(2)))
    for key in ("design", "core_um2"):
        if key not in areas:
            verdict.fail(f"{path}: no {key.split('_')[0]} line")
            return None
    if not areas["cells"]:
        verdict.fail(f"{path}: no standard cells listed")
        return None
    return areas


# ------------------------------------------------------------------------------
# Flat timing figures, one file for each mode and corner
# ------------------------------------------------------------------------------

FLAT_PATTERNS = {
    "mode":          r"mode (func|shift)",
    "corner":        r"corner (slow|fast)",
    "parasitics":    r"parasitics (\S+) (\S+)",
    "worst":         rf"worst (setup|hold) {NUMBER} {NUMBER} (\S+)",
    "latency":       rf"latency (\S+) (\S+) (\d+) {NUMBER} {NUMBER} {NUMBER}",
    "crossing":      rf"crossing (\S+) (\S+) (\S+) (\d+) {NUMBER}",
    "crossing_skew": rf"crossing_skew (\S+) (\S+) (\S+) (partition|hierarchy|top) (\d+) {NUMBER} (\S+) (\S+)",
    "forward":       rf"forward (\S+) (\S+) (\S+) {NUMBER}",
    "unclocked":     r"unclocked (\S+) (\d+) (\S+)",
    "slew_pins":     r"slew_pins (\S+) (\d+)",
    "slew":          rf"slew (\S+) {NUMBER} (\S+)",
}

FLAT_SESSIONS = [(mode, corner) for mode in ("func", "shift") for corner in ("slow", "fast")]


def read_flat(paths, verdict, wanted=FLAT_SESSIONS):
    """{(mode, corner): session} for every figure file, or None if one is unusable.

    A session holds 'worst' {check: (slack, tns, endpoint)}, 'latency'
    [(clock, level, sinks, min, mean, max)], 'crossing' [(partition, from, to,
    endpoints, hold)], 'crossing_skew' and 'forward' (dicts, named as in
    check_flat_timing.tcl), 'unclocked' [(level, count, first register)],
    'slew_pins' {level: count} and 'slew' [(level, ps, pin)]. Every mode and
    corner of wanted must be present, and no other.
    """
    sessions = {}
    for path in paths:
        lines = read_figures(path, FLAT_PATTERNS, verdict)
        if lines is None:
            return None
        session = {"worst": {}, "latency": [], "crossing": [], "crossing_skew": [], "forward": [], "unclocked": [],
                   "slew_pins": {}, "slew": [], "path": path}
        for kind, match in lines:
            values = match.groups()
            if kind in ("mode", "corner"):
                session[kind] = values[0]
            elif kind == "parasitics":
                session["parasitics"] = values
            elif kind == "worst":
                session["worst"][values[0]] = (float(values[1]), float(values[2]), values[3])
            elif kind == "latency":
                session["latency"].append((values[0], values[1], int(values[2]), *map(float, values[3:6])))
            elif kind == "crossing":
                session["crossing"].append((*values[0:3], int(values[3]), float(values[4])))
            elif kind == "crossing_skew":
                session["crossing_skew"].append(dict(zip(("partition", "from", "to", "level"), values[0:4]),
                                                     pairs=int(values[4]), skew=float(values[5]),
                                                     launch=values[6], capture=values[7]))
            elif kind == "forward":
                session["forward"].append(dict(port=values[0], clock=values[1], level=values[2],
                                               arrival=float(values[3])))
            elif kind == "unclocked":
                session["unclocked"].append((values[0], int(values[1]), values[2]))
            elif kind == "slew_pins":
                session["slew_pins"][values[0]] = int(values[1])
            elif kind == "slew":
                session["slew"].append((values[0], float(values[1]), values[2]))
        key = (session.get("mode"), session.get("corner"))
        if None in key:
            verdict.fail(f"{path}: no mode or corner line")
            return None
        if key not in wanted:
            verdict.fail(f"{path}: mode {key[0]}, corner {key[1]} is not read by this check")
            return None
        if key in sessions:
            verdict.fail(f"{path}: a second file for mode {key[0]}, corner {key[1]}")
            return None
        for check in ("setup", "hold"):
            if check not in session["worst"]:
                verdict.fail(f"{path}: no worst {check} line")
                return None
        if not session["latency"]:
            verdict.fail(f"{path}: no clock latency lines")
            return None
        sessions[key] = session
    missing = [f"{mode}/{corner}" for mode, corner in wanted if (mode, corner) not in sessions]
    if missing:
        verdict.fail(f"no flat timing for {', '.join(missing)}")
        return None
    return sessions
