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

# Registers on each internal divided clock in the RTL, with their widths. The
# netlist runs take every flop that the clock's tree reaches instead, and
# their count must equal these widths.
RTL_REGISTERS = {
    "media": [("u_chan{channel}.u_phy_rd.beat_valid", 1),
              ("u_chan{channel}.u_phy_rd.beat_count", 3),
              ("u_chan{channel}.u_phy_rd.beat_data", 64),
              ("u_chan{channel}.u_phy_rd.gather[2]", 64),
              ("u_chan{channel}.u_phy_rd.gather[1]", 64),
              ("u_chan{channel}.u_phy_rd.gather[0]", 64),
              ("u_chan{channel}.u_phy_wr.phy_wvalid", 1),
              ("u_chan{channel}.u_phy_wr.phy_wdata", 64)],
    "ca":    [("u_chan{channel}.u_phy_cmd.phy_cmd", 24)],
    "reg":   [("u_regs.fe_wait", 1),
              ("u_regs.ack_q", 1),
              ("u_regs.fe_write", 1),
              ("u_regs.fe_addr", 8),
              ("u_regs.fe_wdata", 12),
              ("u_regs.reg_rdata", 32),
              ("u_regs.u_sync_front.stage_q", 1),
              ("u_regs.u_sync_front.rst_out_n", 1)],
}

# Each divider's clear register and the reset of its clocks' registers. In
# the netlists the clear and reg_rst are flops found by name, read at QN.
CLEAR_RTL = {"chan": "u_chan{channel}.u_clkdiv.div_clear", "reg": "u_clk_top.u_clkdiv.div_clear_q"}
RESET_RTL = {"chan": "!u_chan{channel}.rst_n", "reg": "reg_rst"}
CLEAR_FLOPS = {"chan": r"div_clear_q\$", "reg": r"u_clk_top\.(u_clkdiv\.)?div_clear_q\$"}
RESET_FLOP = r"(u_clk_top\.)?reg_rst\$"

# Clock tree cells pass a clock from pin A to pin Y.
TREE_CELL = re.compile(r"(BUF|HB|INV|CKINV)\w*_ASAP7_75t_\w+$")
FLOP_CELL = re.compile(r"(DFF|SDF)\w*_ASAP7_75t_\w+$")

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
    probes, widths = write_probes(args, work, cells)
    sources.append(probes)
    defines = ["DIVIDER_PROBES"] + [f"{kind.upper()}_REGISTERS={width}" for kind, width in widths.items()]
    verdict.note("registers on the internal divided clocks: " +
                 ", ".join(f"clk_{kind} {width}" for kind, width in widths.items()))

    # The random load fills the longest chain.
    shift_cycles = RTL_SHIFT_CYCLES
    if args.design == "netlist":
        chains, _ = simlib.trace_chains([args.top_netlist, args.chan_netlist], "yuma_msch", cells, 73)
        shift_cycles = max(chain["flops"] for chain in chains) + 16
        verdict.note(f"random scan load of {shift_cycles} cycles, longest chain {shift_cycles - 16} flops")

    if args.sim == "icarus":
        command, seconds = simlib.build_icarus([TESTBENCH] + sources, "sim_top_tb", defines, work,
                                               "dividers", args.timeout)
    else:
        command, seconds = simlib.build_verilator([TESTBENCH] + sources, "sim_top_tb", defines, work,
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


def clock_flops(module, outputs, net):
    """Flops clocked from a net through buffers and inverters, by instance name."""
    loads = {}
    for cell, name, pins in module.instances:
        for pin, expr in pins.items():
            if pin not in outputs.get(cell, ()):
                for bit in simlib.expand(expr, module.ranges):
                    loads.setdefault(bit, []).append((cell, name, pin, pins))

    flops = []
    nets = [net]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, name, pin, pins in loads.get(net, []):
            if FLOP_CELL.match(cell) and pin == "CLK":
                flops.append(name)
            elif TREE_CELL.match(cell) and pin == "A":
                # The tree's balancing loads have no output.
                if pins.get("Y"):
                    nets.append(simlib.expand(pins["Y"], module.ranges)[0])
            else:
                raise CheckError(f"{module.name}: clock net {net} reaches {cell} {name} pin {pin}")
    return sorted(flops)


def one_flop(module, pattern):
    names = [name for cell, name, _ in module.instances if FLOP_CELL.match(cell) and re.match(pattern, name)]
    if len(names) != 1:
        raise CheckError(f"{module.name}: {len(names)} flops match {pattern}")
    return names[0]


def mux_output(module, instance):
    for cell, name, pins in module.instances:
        if name == instance:
            return simlib.expand(pins["Y"], module.ranges)[0]
    raise CheckError(f"{module.name} has no instance {instance}")


def netlist_names(args, cells):
    """Register, clear and reset references of the netlists, below sim_top_tb.dut."""
    outputs = simlib.cell_pins(cells)
    chan = simlib.read_netlist(args.chan_netlist)["msch_chan"]
    top = simlib.read_netlist(args.top_netlist)["yuma_msch"]
    paths = PROBES["netlist"]

    def flop(prefix, name):
        return f"~{prefix}\\{name} .QN"

    registers = {}
    for kind in ("media", "ca"):
        instance = paths[kind].split(".", 1)[1].lstrip("\\").strip()
        names = clock_flops(chan, outputs, mux_output(chan, instance))
        registers[kind] = [(flop("u_chan{channel}.", name), 1) for name in names]
    names = clock_flops(top, outputs, mux_output(top, paths["reg"].lstrip("\\").strip()))
    registers["reg"] = [(flop("", name), 1) for name in names]

    clears = {"chan": flop("u_chan{channel}.", one_flop(chan, CLEAR_FLOPS["chan"])),
              "reg":  flop("", one_flop(top, CLEAR_FLOPS["reg"]))}
    if "rst_n" not in chan.ports:
        raise CheckError("partition netlist has no port rst_n")
    resets = {"chan": "!u_chan{channel}.rst_n", "reg": flop("", one_flop(top, RESET_FLOP))}
    return registers, clears, resets


def write_probes(args, work, cells):
    """Module that reads the nine internal divided clocks by hierarchical name,
    with the clear of each divider and the reset and registers of each clock."""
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
        registers, clears, resets = netlist_names(args, cells)
    else:
        registers, clears, resets = RTL_REGISTERS, CLEAR_RTL, RESET_RTL

    widths = {kind: sum(width for _, width in names) for kind, names in registers.items()}
    for kind, names in RTL_REGISTERS.items():
        if widths[kind] != sum(width for _, width in names):
            raise CheckError(f"clk_{kind} reaches {widths[kind]} flops in the netlist, "
                             f"{sum(width for _, width in names)} registers in the RTL")

    def ref(path, channel=0):
        path = path.format(channel=channel)
        if path[0] in "!~":
            return f"{path[0]}sim_top_tb.dut.{path[1:]}"
        return f"sim_top_tb.dut.{path}"

    lines = ["// sim_divider_probes.sv : internal divided clocks of sim_top_tb.dut", "",
             "module sim_divider_probes (",
             f"  output wire [{CHANNELS - 1}:0] media,",
             f"  output wire [{CHANNELS - 1}:0] ca,",
             "  output wire       reg_pulse,",
             f"  output wire [{CHANNELS - 1}:0] chan_clear,",
             f"  output wire [{CHANNELS - 1}:0] chan_reset,",
             "  output wire       reg_clear,",
             "  output wire       reg_reset,",
             f"  output wire [{CHANNELS - 1}:0][{widths['media'] - 1}:0] media_state,",
             f"  output wire [{CHANNELS - 1}:0][{widths['ca'] - 1}:0] ca_state,",
             f"  output wire [{widths['reg'] - 1}:0] reg_state",
             ");", ""]
    for channel in range(CHANNELS):
        for kind in ("media", "ca"):
            path = paths[kind].format(channel=channel)
            lines.append(f"  assign {kind}[{channel}] = sim_top_tb.dut.{path}.Y;")
            state = ", ".join(ref(name, channel) for name, _ in registers[kind])
            lines.append(f"  assign {kind}_state[{channel}] = {{{state}}};")
        lines.append(f"  assign chan_clear[{channel}] = {ref(clears['chan'], channel)};")
        lines.append(f"  assign chan_reset[{channel}] = {ref(resets['chan'], channel)};")
    lines.append(f"  assign reg_pulse = sim_top_tb.dut.{paths['reg']}.Y;")
    lines.append(f"  assign reg_clear = {ref(clears['reg'])};")
    lines.append(f"  assign reg_reset = {ref(resets['reg'])};")
    lines.append(f"  assign reg_state = {{{', '.join(ref(name) for name, _ in registers['reg'])}}};")

    # A register list that does not fill its width would be padded silently.
    if args.design == "rtl":
        lines += ["", "  initial begin"]
        for kind, names in registers.items():
            concat = ", ".join(ref(name) for name, _ in names)
            lines.append(f"    if ($bits({{{concat}}}) != {widths[kind]}) begin")
            lines.append(f'      $display("RUN ERROR clk_{kind} registers are %0d bits wide", $bits({{{concat}}}));')
            lines.append("    end")
        lines.append("  end")
    lines += ["", "endmodule", ""]
    path = os.path.join(work, "sim_divider_probes.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path, widths


def judge(run, lines, verdict):
    phases = {}
    clears = {}
    resets = {}
    test_errors = None
    late = None
    done = False

    for line in lines:
        phase = re.fullmatch(r"DIVIDER phase (\w+) edges (\d+) errors (\d+) internal_errors (\d+) "
                             r"first_media_rise_edge (-?\d+)", line)
        clear = re.fullmatch(r"DIVIDER clear (\w+) edges (\d+) media_pulses (\d+) ca_pulses (\d+) reg_pulses (\d+) "
                             r"outside_reset (\d+) changed_bits (\d+)", line)
        reset = re.fullmatch(r"DIVIDER reset (\w+) from_edge (\d+) (clk_core|clk_pass)_cycles (\d+)", line)
        test = re.fullmatch(r"DIVIDER test_clocks cycles (\d+) errors (\d+)", line)
        edges = re.fullmatch(r"DIVIDER edges checked (\d+) late (\d+)", line)
        if phase:
            phases[phase.group(1)] = tuple(int(value) for value in phase.groups()[1:])
        elif clear:
            clears[clear.group(1)] = tuple(int(value) for value in clear.groups()[1:])
        elif reset:
            resets[reset.group(1)] = (int(reset.group(2)), reset.group(3), int(reset.group(4)))
        elif test:
            test_errors = (int(test.group(1)), int(test.group(2)))
        elif edges:
            late = (int(edges.group(1)), int(edges.group(2)))
        elif line.startswith("DIVIDER mismatch ") or line.startswith("DIVIDER clear_pulse "):
            verdict.note(f"{run}: {line[len('DIVIDER '):]}")
        elif re.fullmatch(r"DIVIDER step \w+( \d+)?", line) or re.fullmatch(r"DIVIDER total errors \d+ samples \d+", line):
            continue
        elif line == "RUN DONE dividers":
            done = True
        else:
            raise CheckError(f"unparsed line: {line[:100]}")

    if (not done or sorted(phases) != sorted([*RESTARTS, *RESETS]) or sorted(clears) != sorted(phases)
            or sorted(resets) != sorted(RESETS)
            or test_errors is None or late is None):
        raise CheckError(f"{run}: run ended without its report")

    # ------------------------------------------------------------------------
    # Release from a clear: power-on and scan exit
    # ------------------------------------------------------------------------

    for where, restart in RESTARTS.items():
        samples, errors, internal_errors, first_rise = phases[where]
        verdict.check(samples == SAMPLES and errors == 0,
                      f"{run}, {where}: nine dividers at the expected count before {samples} clk_core edges, "
                      f"{errors} mismatches")
        verdict.check(first_rise == restart,
                      f"{run}, {where}: clk_media first rises at edge {first_rise} ({restart} expected)")
        verdict.check(internal_errors == 0,
                      f"{run}, {where}: internal clk_media, clk_ca and clk_reg pulse on the expected clk_core "
                      f"edges, {internal_errors} mismatches")

    # ------------------------------------------------------------------------
    # Each port reset alone
    # ------------------------------------------------------------------------

    for where, port in RESETS.items():
        samples, errors, internal_errors, _ = phases[where]
        start, clock, cycles = resets[where]
        verdict.check(samples == SAMPLES and errors == 0 and internal_errors == 0,
                      f"{run}, {where}: {port} low for {cycles} {clock} cycles from edge {start}, nine dividers "
                      f"run on in phase over {samples} clk_core edges, {errors} mismatches at the pins, "
                      f"{internal_errors} inside")

    # ------------------------------------------------------------------------
    # Pulses while div_clear holds a counter
    # ------------------------------------------------------------------------

    # At power-on every such pulse must fall in reset and change no register.
    # After scan exit the registers hold the scan load, which the power-on
    # reset after scan test clears, so there only the pulses are bounded:
    # clk_media once on each edge before the counters leave 0, the others
    # never. A reset alone must not clear the dividers at all.
    for where in [*RESTARTS, *RESETS]:
        edges, media, ca, reg, outside, changed = clears[where]
        pulses = f"{media} clk_media, {ca} clk_ca and {reg} clk_reg pulses"
        if where in RESETS:
            verdict.check(edges == 0,
                          f"{run}, {where}: div_clear held no counter, {edges} divider edges under a clear")
        elif where == "scan_exit":
            expected = CHANNELS * (RESTARTS[where] - 1)
            verdict.check(media == expected and ca == 0 and reg == 0,
                          f"{run}, {where}: {pulses} while div_clear held the counters "
                          f"({expected}, 0 and 0 expected)")
            verdict.note(f"{run}, {where}: {outside} of those pulses outside reset, {changed} register bits "
                         f"changed, in the scan load")
        else:
            verdict.check(media > 0 and outside == 0,
                          f"{run}, {where}: {pulses} while div_clear held the counters, {outside} outside reset")
            verdict.check(changed == 0,
                          f"{run}, {where}: those pulses changed {changed} register bits on their clocks")

    verdict.check(test_errors[1] == 0,
                  f"{run}: forwarded and internal clocks equal clk_core in test mode over {test_errors[0]} cycles, "
                  f"{test_errors[1]} mismatches")
    verdict.check(late[0] > 0 and late[1] == 0,
                  f"{run}: {late[0]} rising edges of forwarded and internal clocks, {late[1]} off a clk_core "
                  f"rising edge")


if __name__ == "__main__":
    main()
