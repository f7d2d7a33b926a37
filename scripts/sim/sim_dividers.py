#!/usr/bin/env python3
# ==============================================================================
# sim_dividers.py : phase of the nine dividers after reset and scan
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

# Edge after which every counter leaves 0 (cnt is 1, clk_media rises). At
# power-on, edge 1 is the first clk_core rising edge after both port resets
# rise, and the release table gives edge 6. After scan, edge 1 is the first
# one after scan_en falls, and the three div_clear registers give edge 4.
RESTARTS = {"power_on": 6, "scan_exit": 4, "power_on_after_scan": 6}
SAMPLES  = 200

# Each port reset alone, during which the count runs on from the power-on.
RESETS = {"core_reset": "rst_core_n", "reg_reset": "rst_reg_n", "pass_reset": "rst_pass_n"}

# Bypass mux of each internal divided clock, by design. The netlists keep
# the RTL hierarchy in escaped instance names.
PROBES = {
    "rtl": {
        "media": "u_chan{channel}.u_clkdiv.u_mux_media.u_ao",
        "ca":    "u_chan{channel}.u_clkdiv.u_mux_ca.u_ao",
        "reg":   "u_clk_top.u_clkdiv.u_clk_mux.u_ao",
    },
    "netlist": {
        "media": "u_chan{channel}.\\u_clkdiv.u_mux_media.u_ao ",
        "ca":    "u_chan{channel}.\\u_clkdiv.u_mux_ca.u_ao ",
        "reg":   "\\u_clk_top.u_clkdiv.u_clk_mux.u_ao ",
    },
}
CHANNELS = 8

# On RTL there are no chains, so a short shift serves.
RTL_SHIFT_CYCLES = 64


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", choices=["rtl", "netlist"], required=True)
    simlib.add_netlist_arguments(parser)
    parser.add_argument("--sim", choices=["icarus", "verilator"], default="verilator")
    parser.add_argument("--seeds", default="1,2,3")
    parser.add_argument("--case", help="bad case: a JSON file with an RTL edit")
    parser.add_argument("--work", default=os.path.join(simlib.ROOT, "build", "sim"))
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    verdict = simlib.Verdict(f"divider phase, {args.design}")
    try:
        run_check(args, verdict)
    except CheckError as error:
        verdict.check(False, str(error))
    verdict.finish()


def run_check(args, verdict):
    work = os.path.join(args.work, f"dividers_{args.design}_{args.sim}" + ("_bad" if args.case else ""))
    os.makedirs(work, exist_ok=True)
    if args.design == "netlist":
        simlib.resolve_netlists(args, work)

    edit = None
    if args.case:
        edit = json.load(open(simlib.need_file(args.case, "bad case")))
        verdict.note(f"bad case {os.path.basename(args.case)}: {edit['file']}: '{edit['old']}' made '{edit['new']}'")
    sources, cells = simlib.top_sources(args.design, args.sim, work, args.chan_netlist, args.top_netlist, edit)
    sources.append(write_probes(args, work))

    # The random load fills the longest chain.
    shift_cycles = RTL_SHIFT_CYCLES
    if args.design == "netlist":
        chains, _ = simlib.trace_chains([args.top_netlist, args.chan_netlist], "yuma_msch", cells, 73)
        shift_cycles = max(chain["flops"] for chain in chains) + 16
        verdict.note(f"random scan load of {shift_cycles} cycles, longest chain {shift_cycles - 16} flops")

    if args.sim == "icarus":
        command, seconds = simlib.build_icarus([TESTBENCH] + sources, "sim_top_tb", ["DIVIDER_PROBES"], work,
                                               "dividers", args.timeout)
    else:
        command, seconds = simlib.build_verilator([TESTBENCH] + sources, "sim_top_tb", ["DIVIDER_PROBES"], work,
                                                  "dividers", args.timeout)
    verdict.note(f"{args.sim} build {seconds:.0f} s")

    for seed in [int(seed) for seed in args.seeds.split(",")]:
        plusargs = ["+test=dividers", f"+shift_cycles={shift_cycles}", f"+seed={seed}"]
        if args.sim == "verilator":
            plusargs = simlib.verilator_seed(seed) + plusargs
        log = os.path.join(work, f"dividers_seed{seed}.log")
        lines, seconds = simlib.simulate(command, plusargs, log, args.timeout, ["DIVIDER", "RUN"])
        verdict.note(f"seed {seed}: {seconds:.0f} s, log {log}")
        judge(f"seed {seed}", lines, verdict)


def write_probes(args, work):
    """Module that reads the nine internal divided clocks by hierarchical name."""
    paths = PROBES[args.design]
    if args.design == "netlist":
        chan_text = open(args.chan_netlist).read()
        top_text = open(args.top_netlist).read()
        for kind in ("media", "ca"):
            instance = paths[kind].split(".", 1)[1]
            if instance not in chan_text:
                raise CheckError(f"partition netlist has no instance {instance.strip()}")
        if paths["reg"] not in top_text:
            raise CheckError(f"top netlist has no instance {paths['reg'].strip()}")

    lines = ["// sim_divider_probes.sv : internal divided clocks of sim_top_tb.dut", "",
             "module sim_divider_probes (",
             f"  output wire [{CHANNELS - 1}:0] media,",
             f"  output wire [{CHANNELS - 1}:0] ca,",
             "  output wire       reg_pulse",
             ");", ""]
    for channel in range(CHANNELS):
        for kind in ("media", "ca"):
            path = paths[kind].format(channel=channel)
            lines.append(f"  assign {kind}[{channel}] = sim_top_tb.dut.{path}.Y;")
    lines.append(f"  assign reg_pulse = sim_top_tb.dut.{paths['reg']}.Y;")
    lines += ["", "endmodule", ""]
    path = os.path.join(work, "sim_divider_probes.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path


def judge(run, lines, verdict):
    phases = {}
    resets = {}
    test_errors = None
    late = None
    done = False

    for line in lines:
        phase = re.fullmatch(r"DIVIDER phase (\w+) edges (\d+) errors (\d+) internal_errors (\d+) "
                             r"first_media_rise_edge (-?\d+) clear_edges (\d+) clear_media_pulses (\d+)", line)
        reset = re.fullmatch(r"DIVIDER reset (\w+) from_edge (\d+) (clk_core|clk_pass)_cycles (\d+)", line)
        test = re.fullmatch(r"DIVIDER test_clocks cycles (\d+) errors (\d+)", line)
        edges = re.fullmatch(r"DIVIDER edges checked (\d+) late (\d+)", line)
        if phase:
            phases[phase.group(1)] = tuple(int(value) for value in phase.groups()[1:])
        elif reset:
            resets[reset.group(1)] = (int(reset.group(2)), reset.group(3), int(reset.group(4)))
        elif test:
            test_errors = (int(test.group(1)), int(test.group(2)))
        elif edges:
            late = (int(edges.group(1)), int(edges.group(2)))
        elif line.startswith("DIVIDER mismatch "):
            verdict.note(f"{run}: {line[len('DIVIDER '):]}")
        elif re.fullmatch(r"DIVIDER step \w+( \d+)?", line) or re.fullmatch(r"DIVIDER total errors \d+ samples \d+", line):
            continue
        elif line == "RUN DONE dividers":
            done = True
        else:
            raise CheckError(f"unparsed line: {line[:100]}")

    if (not done or sorted(phases) != sorted([*RESTARTS, *RESETS]) or sorted(resets) != sorted(RESETS)
            or test_errors is None or late is None):
        raise CheckError(f"{run}: run ended without its report")

    # ------------------------------------------------------------------------
    # Release from a clear: power-on and scan exit
    # ------------------------------------------------------------------------

    for where, restart in RESTARTS.items():
        samples, errors, internal_errors, first_rise, clear_edges, clear_pulses = phases[where]
        verdict.check(samples == SAMPLES and errors == 0,
                      f"{run}, {where}: nine dividers at the expected count before {samples} clk_core edges, "
                      f"{errors} mismatches")
        verdict.check(first_rise == restart,
                      f"{run}, {where}: clk_media first rises at edge {first_rise} ({restart} expected)")
        verdict.check(internal_errors == 0,
                      f"{run}, {where}: internal clk_media, clk_ca and clk_reg pulse on the expected clk_core "
                      f"edges, {internal_errors} mismatches")
        verdict.note(f"{run}, {where}: internal clk_media pulsed {clear_pulses} times in 8 partitions over "
                     f"{clear_edges} edges while the counters were held cleared")

    # ------------------------------------------------------------------------
    # Each port reset alone
    # ------------------------------------------------------------------------

    for where, port in RESETS.items():
        samples, errors, internal_errors, _, _, _ = phases[where]
        start, clock, cycles = resets[where]
        verdict.check(samples == SAMPLES and errors == 0 and internal_errors == 0,
                      f"{run}, {where}: {port} low for {cycles} {clock} cycles from edge {start}, nine dividers "
                      f"run on in phase over {samples} clk_core edges, {errors} mismatches at the pins, "
                      f"{internal_errors} inside")

    verdict.check(test_errors[1] == 0,
                  f"{run}: forwarded and internal clocks equal clk_core in test mode over {test_errors[0]} cycles, "
                  f"{test_errors[1]} mismatches")
    verdict.check(late[0] > 0 and late[1] == 0,
                  f"{run}: {late[0]} rising edges of forwarded and internal clocks, {late[1]} off a clk_core "
                  f"rising edge")


if __name__ == "__main__":
    main()
