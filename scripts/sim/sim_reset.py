#!/usr/bin/env python3
# ==============================================================================
# sim_reset.py : four-state check of the top's control outputs after reset
# ==============================================================================

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import simlib
from simlib import CheckError

TESTBENCH = os.path.join(simlib.ROOT, "tb", "check", "sim_top_tb.sv")

# Power-on from time zero, and after four clk_core cycles with the reset
# ports high. Every flop and memory starts unknown in both.
SCENARIOS = {"time_zero": 0, "after_clocks": 4}

CONTROLS = ["host_in_ready", "host_out_valid", "host_rd_credit", "host_wr_credit", "host_in_reset",
            "reg_clk", "reg_ack", "phy_clk_media_ca", "phy_wvalid", "phy_cmd"]

# the ABORT wait and the initial credits fit in this many cycles
CHECK_CYCLES = 800


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", choices=["rtl", "netlist"], required=True)
    simlib.add_netlist_arguments(parser)
    parser.add_argument("--case", help="bad case: a JSON file with a shorter power-on reset")
    parser.add_argument("--work", default=os.path.join(simlib.ROOT, "build", "sim"))
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    verdict = simlib.Verdict(f"four-state reset, {args.design}")
    try:
        run_check(args, verdict)
    except CheckError as error:
        verdict.check(False, str(error))
    verdict.finish()


def run_check(args, verdict):
    work = os.path.join(args.work, f"reset_{args.design}" + ("_bad" if args.case else ""))
    os.makedirs(work, exist_ok=True)
    if args.design == "netlist":
        simlib.resolve_netlists(args, work)

    power_on_cycles = 16
    if args.case:
        case = json.load(open(simlib.need_file(args.case, "bad case")))
        power_on_cycles = case["power_on_cycles"]
        verdict.note(f"bad case {os.path.basename(args.case)}: power-on reset of {power_on_cycles} clk_core cycles")

    sources, _ = simlib.top_sources(args.design, "icarus", work, args.chan_netlist, args.top_netlist)
    command, seconds = simlib.build_icarus([TESTBENCH] + sources, "sim_top_tb", [], work, "reset", args.timeout)
    verdict.note(f"icarus build {seconds:.0f} s")

    for scenario, lead_cycles in SCENARIOS.items():
        plusargs = ["+test=reset", f"+lead_cycles={lead_cycles}", f"+power_on_cycles={power_on_cycles}",
                    f"+check_cycles={CHECK_CYCLES}"]
        log = os.path.join(work, f"reset_{scenario}.log")
        lines, seconds = simlib.simulate(command, plusargs, log, args.timeout, ["RESET", "RUN"])
        verdict.note(f"{scenario}: {seconds:.0f} s, log {log}")
        judge(scenario, lines, verdict)


def judge(scenario, lines, verdict):
    unknown = {}
    fall_edge = None
    from_edge = None
    done = False

    for line in lines:
        control = re.fullmatch(r"RESET control (\w+) unknown (\d+) first (\d+)", line)
        fall = re.fullmatch(r"RESET figure host_in_reset_fall_edge (\d+)", line)
        window = re.fullmatch(r"RESET figure checked_cycles (\d+) from_edge (\d+)", line)
        data = re.fullmatch(r"RESET data( \w+ [01])+", line)
        if control:
            unknown[control.group(1)] = (int(control.group(2)), int(control.group(3)))
        elif fall:
            fall_edge = int(fall.group(1))
        elif window and int(window.group(1)) == CHECK_CYCLES:
            from_edge = int(window.group(2))
        elif data:
            verdict.note(f"{scenario}: data outputs unknown (1) or known (0):{line[len('RESET data'):]}")
        elif line == "RUN DONE reset":
            done = True
        else:
            raise CheckError(f"unparsed line: {line[:100]}")

    if not done or from_edge is None or fall_edge is None or sorted(unknown) != sorted(CONTROLS):
        raise CheckError(f"{scenario}: run ended without its report")

    for name in CONTROLS:
        count, first = unknown[name]
        if count == 0:
            verdict.check(True, f"{scenario}: {name} known in all {CHECK_CYCLES} cycles from edge {from_edge}")
        else:
            verdict.check(False, f"{scenario}: {name} unknown in {count} of {CHECK_CYCLES} cycles, first at edge {first}")
    verdict.check(fall_edge > 0, f"{scenario}: host_in_reset falls at edge {fall_edge} (0 = never)")


if __name__ == "__main__":
    main()
