#!/usr/bin/env python3
# ==============================================================================
# sim_scan.py : scan shift flush through every chain of a netlist
# ==============================================================================

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import simlib
from simlib import CheckError

TESTBENCH = os.path.join(simlib.ROOT, "tb", "check", "sim_scan_tb.sv")

# Bits compared after a chain's delay. With random data, a wrong delay
# matches by chance with a probability of 2 to the power of minus this.
OVERLAP = 128


# ------------------------------------------------------------------------------
# Netlist edit of a bad case
# ------------------------------------------------------------------------------

def edit_netlist(source, target, instance, pin, value):
    """Copy a netlist with one pin of one instance tied to a constant."""
    text = open(source).read()
    found = 0

    def tie(match):
        nonlocal found
        if simlib.clean_name(match.group(2)) != instance:
            return match.group(0)
        found += 1
        return re.sub(rf"\.{pin}\s*\([^()]*\)", f".{pin}({value})", match.group(0), count=1)

    text = re.sub(r"^(\s*\w+\s+)(\\\S+|\w+)\s*\(.*?\);", tie, text, flags=re.M | re.S)
    if found != 1:
        raise CheckError(f"bad case: instance {instance} found {found} times in {source}")
    with open(target, "w") as handle:
        handle.write(text)


# ------------------------------------------------------------------------------
# Delay and polarity of one chain
# ------------------------------------------------------------------------------

def measure(inputs, outputs):
    """Delay and inversion at which outputs repeat inputs; None when none fits."""
    cycles = len(inputs)
    inverted_inputs = inputs.translate(str.maketrans("01", "10"))
    found = []
    for delay in range(0, cycles - OVERLAP + 1):
        seen = outputs[delay:]
        if seen == inputs[:cycles - delay]:
            found.append((delay, False))
        if seen == inverted_inputs[:cycles - delay]:
            found.append((delay, True))
    return found


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["chan", "top"], required=True)
    simlib.add_netlist_arguments(parser)
    parser.add_argument("--sim", choices=["icarus", "verilator"])
    parser.add_argument("--case", help="bad case: a JSON file naming a pin to tie")
    parser.add_argument("--work", default=os.path.join(simlib.ROOT, "build", "sim"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    verdict = simlib.Verdict(f"scan flush, {args.level}")
    try:
        run_check(args, verdict)
    except CheckError as error:
        verdict.check(False, str(error))
    verdict.finish()


def run_check(args, verdict):
    simulator = args.sim or ("icarus" if args.level == "chan" else "verilator")
    top = "msch_chan" if args.level == "chan" else "yuma_msch"
    chains_wanted = 8 if args.level == "chan" else 73
    work = os.path.join(args.work, f"scan_{args.level}" + ("_bad" if args.case else ""))
    os.makedirs(work, exist_ok=True)
    simlib.resolve_netlists(args, work)

    chan_netlist = simlib.need_file(args.chan_netlist, "partition netlist")
    netlists = [chan_netlist]
    if args.level == "top":
        netlists.insert(0, simlib.need_file(args.top_netlist, "top netlist"))

    # cell models
    flavour = "four_state" if simulator == "icarus" else "two_state"
    cells = os.path.join(work, f"cells_{flavour}.v")
    simlib.build_cells(cells, flavour)

    # chains from the netlist
    chains, graphs = simlib.trace_chains(netlists, top, cells, chains_wanted)
    scan_flops = graphs[top].scan_flops
    if args.level == "top":
        partitions = sum(1 for cell, _, _ in graphs[top].module.instances if cell == "msch_chan")
        verdict.check(partitions == 8, f"partition instances: {partitions}, 8 wanted")
        scan_flops += partitions * graphs["msch_chan"].scan_flops
    chained = sum(chain["flops"] for chain in chains)
    verdict.check(chained == scan_flops, f"scan flops in chains: {chained} of {scan_flops}")
    for chain in chains:
        wanted = f"scan_out[{chain['chain']}]"
        verdict.check(chain["port"] == wanted,
                      f"chain {chain['chain']} traced from scan_in to {chain['port']} ({wanted} wanted)")

    # bad case, an edit of the partition netlist
    if args.case:
        if args.level != "chan":
            raise CheckError("bad cases edit the partition netlist, at --level chan")
        case = json.load(open(simlib.need_file(args.case, "bad case")))
        chain = chains[case["chain"]]
        instance = chain["names"][case["position"]]
        edited = os.path.join(work, "chan_edited.v")
        edit_netlist(chan_netlist, edited, instance, case["pin"], case["value"])
        netlists[netlists.index(chan_netlist)] = edited
        verdict.note(f"bad case {os.path.basename(args.case)}: {case['pin']} of {instance} tied to {case['value']}")

    # simulation
    longest = max(chain["flops"] for chain in chains)
    cycles = longest + OVERLAP + 16
    sources = [TESTBENCH] + netlists + [cells]
    if args.level == "top":
        sources.append(simlib.need_file(simlib.SRAM_MODEL, "SRAM model"))
    defines = ["SCAN_CHAN"] if args.level == "chan" else []
    if simulator == "icarus":
        command, build_seconds = simlib.build_icarus(sources, "sim_scan_tb", defines, work, "scan", args.timeout)
        plusargs = []
    else:
        command, build_seconds = simlib.build_verilator(sources, "sim_scan_tb", defines, work, "scan", args.timeout)
        plusargs = simlib.verilator_seed(args.seed)
    plusargs += [f"+cycles={cycles}", f"+seed={args.seed}"]
    lines, run_seconds = simlib.simulate(command, plusargs, os.path.join(work, "scan.log"), args.timeout, ["SCAN"])
    verdict.note(f"{simulator}: build {build_seconds:.0f} s, {cycles} shift cycles in {run_seconds:.0f} s")

    # output lines
    inputs = [""] * chains_wanted
    outputs = [""] * chains_wanted
    done = False
    for line in lines:
        fields = line.split()
        if len(fields) == 4 and fields[1].isdigit() and len(fields[2]) == chains_wanted and len(fields[3]) == chains_wanted:
            for k in range(chains_wanted):
                inputs[k] += fields[2][chains_wanted - 1 - k]
                outputs[k] += fields[3][chains_wanted - 1 - k]
        elif fields[:2] == ["SCAN", "DONE"] and len(fields) == 3 and int(fields[2]) == cycles:
            done = True
        else:
            raise CheckError(f"unparsed line: {line[:100]}")
    if not done or len(inputs[0]) != cycles:
        raise CheckError(f"simulation ended early: {len(inputs[0])} of {cycles} cycles")

    # arrival of each chain's pattern
    for chain in chains:
        k = chain["chain"]
        found = measure(inputs[k], outputs[k].lower())
        polarity = "inverted" if chain["inversions"] % 2 else "true"
        expected = (chain["flops"], chain["inversions"] % 2 == 1)
        figure = (f"chain {k}: {chain['flops']} flops, {chain['inversions']} inversions, "
                  f"expected after {chain['flops']} cycles {polarity}")
        if found == [expected]:
            verdict.check(True, f"{figure}, arrived so")
        elif found:
            seen = ", ".join(f"{delay} cycles {'inverted' if inverted else 'true'}" for delay, inverted in found)
            verdict.check(False, f"{figure}, arrived after {seen}")
        else:
            unknown = outputs[k].lower().count("x") + outputs[k].lower().count("z")
            verdict.check(False, f"{figure}, pattern never arrived ({unknown} unknown output bits)")


if __name__ == "__main__":
    main()
