# ==============================================================================
# simlib.py : shared parts of the simulation checks
# ==============================================================================

import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

FLOW_HOME    = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_FOLDER  = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
CELL_FILES   = ["asap7sc7p5t_AO_RVT_TT_201020.v",
                "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                "asap7sc7p5t_OA_RVT_TT_201020.v",
                "asap7sc7p5t_SEQ_RVT_TT_220101.v",
                "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
                "empty.v"]
CELL_SUFFIXES = ["R", "L", "SL"]
SRAM_MODEL    = os.path.join(ROOT, "tb", "models", "fakeram7_64x256.sv")

# Flop outputs change 20 ps after the clock edge, so that zero-delay clock
# trees and clock gates settle before any data moves.
Q_DELAY_NS = 0.02


# ------------------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------------------

class Verdict:
    def __init__(self, name):
        self.name = name
        self.failures = 0
        self.passes = 0
        self.start = time.time()

    def check(self, ok, text):
        if ok:
            self.passes += 1
            print(f"PASS  {text}", flush=True)
        else:
            self.failures += 1
            print(f"FAIL  {text}", flush=True)
        return ok

    def note(self, text):
        print(f"INFO  {text}", flush=True)

    def finish(self):
        seconds = time.time() - self.start
        if self.passes == 0 and self.failures == 0:
            self.failures += 1
            print("FAIL  no check ran", flush=True)
        result = "PASS" if self.failures == 0 else "FAIL"
        print(f"{result}  {self.name}: {self.passes} passed, {self.failures} failed, {seconds:.0f} s", flush=True)
        sys.exit(0 if self.failures == 0 else 1)


class CheckError(Exception):
    pass


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"{what} not found: {path}")
    return path


def need_tool(name):
    path = shutil.which(name)
    if path is None:
        raise CheckError(f"tool not found: {name}")
    return path


# ------------------------------------------------------------------------------
# Tool runs
# ------------------------------------------------------------------------------

def run(command, log_path, timeout, cwd=ROOT):
    """Run a command with its output in a log; a non-zero exit or a time-out raises."""
    started = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{os.path.basename(command[0])} timed out after {timeout} s (log {log_path})")
    seconds = time.time() - started
    if result.returncode != 0:
        tail = open(log_path).read().splitlines()[-15:]
        for line in tail:
            print(f"      {line}")
        raise CheckError(f"{os.path.basename(command[0])} exited with {result.returncode} (log {log_path})")
    return seconds


def design_files(design):
    """RTL files of a design description, as absolute paths."""
    with open(os.path.join(ROOT, "designs", f"{design}.json")) as handle:
        data = json.load(handle)
    return [os.path.join(ROOT, path) for path in data["files"]]


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

UDP_CALL = re.compile(r"^\s*(altos_\w+)\s*\(([^;]*)\);\s*$", re.M)


def two_state(match):
    """Behavioural stand-in for one UDP instance, for Verilator."""
    kind = match.group(1)
    pins = [pin.strip() for pin in match.group(2).split(",")]
    if kind.endswith("_err"):
        return ""
    out = pins[0]
    if kind == "altos_dff":
        clk, data = pins[2], pins[3]
        return (f"\treg {out}_q;\n\talways @(posedge {clk}) {out}_q <= {data};\n"
                f"\tassign {out} = {out}_q;\n")
    if kind == "altos_dff_sr_0":
        clk, data, set_, reset = pins[2], pins[3], pins[4], pins[5]
        return (f"\treg {out}_q;\n"
                f"\talways @(posedge {clk} or posedge {set_} or posedge {reset})\n"
                f"\t\tif ({reset}) {out}_q <= 1'b0;\n\t\telse if ({set_}) {out}_q <= 1'b1;\n"
                f"\t\telse {out}_q <= {data};\n\tassign {out} = {out}_q;\n")
    if kind == "altos_latch":
        enable, data = pins[2], pins[3]
        return (f"\treg {out}_q;\n\talways_latch if ({enable}) {out}_q = {data};\n"
                f"\tassign {out} = {out}_q;\n")
    raise ValueError(kind)


def keep_wires(match, ports):
    names = [name.strip() for name in match.group(2).split(",") if name.strip() not in ports]
    return f"{match.group(1)}wire {', '.join(names)};" if names else ""


def build_cells(out_path, flavour="four_state"):
    """Write the kit's cell models in every threshold flavour, without timing.

    four_state keeps the kit's UDPs, for Icarus. two_state replaces them by
    plain processes, for Verilator, and drops cells it cannot express.
    """
    modules = []
    primitives = {}

    for name in CELL_FILES:
        text = open(need_file(os.path.join(CELL_FOLDER, name), "cell model")).read()

        for match in re.finditer(r"`ifdef (_udp_def_\w+)\s*`else.*?`endif", text, re.S):
            primitives.setdefault(match.group(1), match.group(0))

        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b(.*?)^endmodule", text, re.S | re.M):
            cell = match.group(1)
            body = match.group(2)

            # The timing section only feeds specify blocks.
            body = body.split("// Timing")[0].rstrip() + "\n"

            # Timing-check delayed copies stand for the pins themselves.
            ports = set(re.findall(r"\w+", body.split(";")[0]))
            body = re.sub(r"\bdelayed_(\w+)", r"\1", body)
            body = re.sub(r"^(\s*)wire ([^;]*);", lambda wire: keep_wires(wire, ports), body, flags=re.M)

            sequential = "altos_dff" in body or "altos_latch" in body
            if flavour == "two_state":
                try:
                    body = UDP_CALL.sub(two_state, body)
                except ValueError:
                    continue
                body = re.sub(r"^\s*reg notifier;\s*$", "", body, flags=re.M)
            elif sequential:
                body = re.sub(r"^(\s*)buf \((Q|QN), ", rf"\1buf #({Q_DELAY_NS}) (\2, ", body, flags=re.M)
            modules.append((cell, body))

    if not modules:
        raise CheckError("no cell models read")

    text = "`timescale 1ns/1ps\n\n"
    if flavour == "four_state":
        for primitive in primitives.values():
            text += primitive + "\n\n"
    for cell, body in modules:
        for suffix in CELL_SUFFIXES:
            text += f"`celldefine\nmodule {cell}_ASAP7_75t_{suffix}{body}endmodule\n`endcelldefine\n\n"

    # An unchanged file keeps its date, so that a Verilator build is reused.
    if not os.path.isfile(out_path) or open(out_path).read() != text:
        with open(out_path, "w") as out:
            out.write(text)
    return len(modules)


# ------------------------------------------------------------------------------
# Structural netlists
# ------------------------------------------------------------------------------

IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def clean_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def expand(expr, ranges):
    """Bits of a connection, most significant first."""
    expr = expr.strip()
    if not expr:
        return []
    if expr.startswith("{"):
        bits = []
        for part in split_top(expr[1:-1]):
            bits.extend(expand(part, ranges))
        return bits
    constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ]+)", expr)
    if constant:
        return [f"1'b{bit}" for bit in constant.group(2)]
    select = re.fullmatch(rf"({IDENT})\s*\[(\d+)\]", expr)
    if select:
        return [f"{clean_name(select.group(1))}[{select.group(2)}]"]
    part = re.fullmatch(rf"({IDENT})\s*\[(\d+):(\d+)\]", expr)
    if part:
        name = clean_name(part.group(1))
        high, low = int(part.group(2)), int(part.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    name = clean_name(expr)
    if name in ranges:
        high, low = ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    return [name]


def split_top(text):
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def read_netlist(path):
    """Modules of a structural netlist as OpenROAD writes it."""
    text = open(need_file(path, "netlist")).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}

    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(clean_name(match.group(1)))
        statements = match.group(3).split(";")

        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            if declaration and not re.match(r"(input|output|inout|wire)\w", statement):
                kind = declaration.group(1)
                names = [clean_name(name) for name in re.split(r",\s*", declaration.group(5).strip()) if name.strip()]
                for name in names:
                    if declaration.group(2):
                        module.ranges[name] = (int(declaration.group(3)), int(declaration.group(4)))
                    if kind != "wire":
                        module.ports[name] = kind
                continue
            assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)", statement, re.S)
            if assign:
                module.assigns.append((assign.group(1), assign.group(2)))
                continue
            instance = re.match(rf"({IDENT})\s+({IDENT})\s*\((.*)\)\s*$", statement, re.S)
            if instance:
                pins = {}
                for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\{[^}]*\}|[^()])*?)\s*\)", instance.group(3), re.S):
                    pins[pin.group(1)] = pin.group(2)
                module.instances.append((clean_name(instance.group(1)), clean_name(instance.group(2)), pins))
                continue
            raise CheckError(f"{path}: unparsed statement: {statement[:80]}")

        modules[module.name] = module
    if not modules:
        raise CheckError(f"{path}: no module found")
    return modules


def cell_pins(cells_path):
    """Output pins of each cell model."""
    outputs = {}
    text = open(cells_path).read()
    for match in re.finditer(r"^module (\w+)\b(.*?)^endmodule", text, re.S | re.M):
        names = []
        for declaration in re.finditer(r"^\s*output\s+([^;]+);", match.group(2), re.M):
            names.extend(name.strip() for name in declaration.group(1).split(","))
        outputs[match.group(1)] = set(names)

    # SRAM model, with ports declared in its header
    text = open(need_file(SRAM_MODEL, "SRAM model")).read()
    header = re.search(r"module (\w+)\s*\((.*?)\);", text, re.S)
    outputs[header.group(1)] = set(re.findall(r"output\s+(?:reg\s+|logic\s+)?(?:\[[^\]]+\]\s*)?(\w+)", header.group(2)))
    return outputs


# ------------------------------------------------------------------------------
# Scan chain tracing
# ------------------------------------------------------------------------------

SCAN_FLOP = re.compile(r"SDF[HL]x\d_ASAP7_75t_\w+$")
PASS_CELL = re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+$")
INV_CELL  = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_\w+$")


class Graph:
    """Net loads of one module, with scan flops, buffers and inverters."""

    def __init__(self, module, outputs, blocks):
        self.module = module
        self.loads = {}
        self.alias = {}
        self.scan_flops = 0
        ranges = module.ranges

        for left, right in module.assigns:
            for target, source in zip(expand(left, ranges), expand(right, ranges)):
                self.loads.setdefault(source, []).append(("assign", target, None))

        for cell, name, pins in module.instances:
            if SCAN_FLOP.match(cell):
                self.scan_flops += 1
            if cell in blocks:
                block = blocks[cell]
                for pin, expr in pins.items():
                    if block.ports.get(pin) == "input":
                        for index, bit in enumerate(expand(expr, ranges)):
                            width = len(expand(pin, block.ranges))
                            port_bit = expand(pin, block.ranges)[index] if width > 1 else pin
                            self.loads.setdefault(bit, []).append(("block", name, (cell, port_bit, pins)))
                continue
            cell_outputs = outputs.get(cell)
            if cell_outputs is None:
                raise CheckError(f"no model for cell {cell}")
            for pin, expr in pins.items():
                if pin in cell_outputs:
                    continue
                for bit in expand(expr, ranges):
                    self.loads.setdefault(bit, []).append(("cell", name, (cell, pin, pins)))

    def output_net(self, pins, pin):
        return expand(pins[pin], self.module.ranges)[0]


def trace_chain(graph, start_net, graphs, stop_prefix="scan_out", names=None):
    """Follow a chain from a net to an output port. Returns flops, inversions and the port.

    names, when given, collects the chain's flops of this module in order.
    """
    flops = 0
    inversions = 0
    net = start_net
    visited = set()

    while True:
        if net in visited:
            raise CheckError(f"{graph.module.name}: chain loops at net {net}")
        visited.add(net)

        # Candidates: scan inputs, buffers, inverters, scan ports and blocks.
        steps = find_next(graph, net, stop_prefix)
        if len(steps) != 1:
            found = ", ".join(f"{kind} {name}" for kind, name, _ in steps) or "nothing"
            raise CheckError(f"{graph.module.name}: chain from {start_net} is ambiguous or broken at net {net} ({found})")
        kind, name, data = steps[0]

        if kind == "port":
            return flops, inversions, name
        if kind == "flop":
            flops += 1
            inversions += 1
            net = data
            if names is not None:
                names.append(name)
        elif kind == "block":
            cell, port_bit, pins = data
            inner = graphs[cell]
            inner_flops, inner_inversions, inner_port = trace_chain(inner, port_bit, graphs)
            flops += inner_flops
            inversions += inner_inversions
            pin, index = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", inner_port).groups()
            bits = expand(pins[pin], graph.module.ranges)
            width = len(bits)
            if index is None:
                net = bits[0]
            else:
                high, low = inner.module.ranges[pin]
                position = (high - int(index)) if high >= low else (int(index) - high)
                net = bits[position] if width > 1 else bits[0]
        elif kind == "buffer":
            net = data
        elif kind == "inverter":
            inversions += 1
            net = data


def find_next(graph, net, stop_prefix, depth=0):
    """Chain steps reachable from a net, through buffers and inverters alone."""
    steps = []
    ranges = graph.module.ranges
    if net.split("[")[0] == stop_prefix and graph.module.ports.get(stop_prefix) == "output":
        steps.append(("port", net, None))

    for kind, name, data in graph.loads.get(net, []):
        if kind == "assign":
            if depth < 40 and find_next(graph, name, stop_prefix, depth + 1):
                steps.append(("buffer", name, name))
            continue
        if kind == "block":
            cell, port_bit, pins = data
            if port_bit.split("[")[0] == "scan_in":
                steps.append(("block", name, data))
            continue
        cell, pin, pins = data
        if SCAN_FLOP.match(cell) and pin == "SI":
            steps.append(("flop", name, expand(pins["QN"], ranges)[0]))
        elif PASS_CELL.match(cell) and pin == "A":
            out = expand(pins["Y"], ranges)[0]
            if depth < 40 and find_next(graph, out, stop_prefix, depth + 1):
                steps.append(("buffer", name, out))
        elif INV_CELL.match(cell) and pin == "A":
            out = expand(pins["Y"], ranges)[0]
            if depth < 40 and find_next(graph, out, stop_prefix, depth + 1):
                steps.append(("inverter", name, out))
    return steps


def trace_chains(netlists, top, cells_path, chain_count):
    """Length and inversion count of every chain of a netlist set."""
    modules = {}
    for path in netlists:
        modules.update(read_netlist(path))
    if top not in modules:
        raise CheckError(f"module {top} not in {', '.join(netlists)}")
    outputs = cell_pins(cells_path)
    graphs = {}
    for name, module in modules.items():
        blocks = {other: modules[other] for other in modules if other != name}
        graphs[name] = Graph(module, outputs, blocks)

    chains = []
    for k in range(chain_count):
        names = []
        flops, inversions, port = trace_chain(graphs[top], f"scan_in[{k}]", graphs, names=names)
        chains.append({"chain": k, "flops": flops, "inversions": inversions, "port": port, "names": names})
    return chains, graphs


# ------------------------------------------------------------------------------
# RTL for Icarus
# ------------------------------------------------------------------------------

def blank_assertion_processes(text):
    """Blank every always_ff block that holds assertions and no assignment."""
    result = text
    code = re.sub(r"//[^\n]*", lambda comment: " " * len(comment.group(0)), text)
    for match in re.finditer(r"always_ff\s*@\([^)]*\)\s*begin\b", code):
        depth = 0
        position = match.start()
        for token in re.finditer(r"\bbegin\b|\bend\b", code[match.start():]):
            depth += 1 if token.group(0) == "begin" else -1
            if depth == 0:
                position = match.start() + token.end()
                break
        block = code[match.start():position]
        if "assert" in block and "<=" not in block:
            blank = re.sub(r"[^\n]", " ", block)
            result = result[:match.start()] + blank + result[position:]
    return result


def icarus_rtl(files, out_dir):
    """Copies of the RTL with two rewrites that Icarus needs; the logic is unchanged.

    An unpacked array with some elements driven by assign and others by an
    always_ff gets always_comb for the assigned ones, and an enum value chosen
    by ?: gets a cast to its type. Processes that only hold assertions are
    blanked, because Icarus has no $past.
    """
    os.makedirs(out_dir, exist_ok=True)
    copies = []
    rewrites = 0
    for path in files:
        text = open(need_file(path, "RTL file")).read()

        def comb(match):
            name = match.group(2)
            if re.search(rf"\b{name}\[[^\]]*\]\s*<=", text):
                return f"{match.group(1)}always_comb {name}{match.group(3)}"
            return match.group(0)

        new = re.sub(r"^(\s*)assign\s+(\w+)(\[[^\]]+\]\s*=)", comb, text, flags=re.M)

        def cast(match):
            name = match.group(2)
            declaration = re.search(rf"\b(\w+_t)\s+{name}\b", text)
            if not declaration:
                return match.group(0)
            return f"{match.group(1)}{declaration.group(1)}'({match.group(4)});"

        new = re.sub(r"^(\s*(\w+)(\[\w+\])?\s*<=\s*)((?:[^;?]+)\?\s*[A-Z]\w*\s*:\s*[A-Z]\w*)\s*;", cast, new, flags=re.M)
        new = blank_assertion_processes(new)
        rewrites += sum(1 for old_line, new_line in zip(text.splitlines(), new.splitlines()) if old_line != new_line)
        copy = os.path.join(out_dir, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(new)
        copies.append(copy)
    return copies, rewrites


# ------------------------------------------------------------------------------
# Simulators
# ------------------------------------------------------------------------------

THREADS = int(os.environ.get("SIM_THREADS", "4"))

# Lines that the simulators print themselves
TOOL_LINES = [re.compile(pattern) for pattern in (
    r"^\S+:\d+: \$finish called at \d+",
    r"^- Verilator: ",
    r"^- \S+:\d+: Verilog \$finish$",
    r"^- V e r i l a t i o n",
    r"^- S i m u l a t i o n",
    r"^\s*$",
)]


def build_icarus(sources, top, defines, work, name, timeout):
    need_tool("iverilog")
    need_tool("vvp")
    output = os.path.join(work, f"{name}.vvp")
    command = ["iverilog", "-g2012", "-gno-assertions", "-o", output, "-s", top]
    command += [f"-D{define}" for define in defines]
    command += sources
    seconds = run(command, os.path.join(work, f"{name}.build.log"), timeout)
    return ["vvp", "-n", output], seconds


def build_verilator(sources, top, defines, work, name, timeout):
    """Verilator build with random starts. The RTL's own assertions are left
    out, as in the Icarus builds, because they hold only once a reset has acted."""
    need_tool("verilator")
    folder = os.path.join(work, f"{name}.obj")
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--build-jobs", str(THREADS),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique", "--no-assert",
               "--top-module", top, "-Mdir", folder]
    command += [f"-D{define}" for define in defines]
    command += sources
    seconds = run(command, os.path.join(work, f"{name}.build.log"), timeout)
    return [os.path.join(folder, f"V{top}")], seconds


def simulate(command, plusargs, log_path, timeout, prefixes):
    """Run a built simulation; every line must be the bench's or the tool's own."""
    seconds = run(command + plusargs, log_path, timeout)
    lines = []
    for line in open(log_path).read().splitlines():
        if any(line.startswith(prefix) for prefix in prefixes):
            lines.append(line)
        elif not any(pattern.match(line) for pattern in TOOL_LINES):
            raise CheckError(f"unparsed simulator line in {log_path}: {line[:100]}")
    return lines, seconds


def verilator_seed(seed):
    """Random start of every flop and memory in a Verilator run."""
    return ["+verilator+rand+reset+2", f"+verilator+seed+{seed}"]


# ------------------------------------------------------------------------------
# Sources of a top-level run
# ------------------------------------------------------------------------------

def edit_source(path, work, old, new):
    """Copy of one source file with one text replaced; the text must occur once."""
    text = open(need_file(path, "source")).read()
    if text.count(old) != 1:
        raise CheckError(f"bad case: '{old}' occurs {text.count(old)} times in {path}")
    folder = os.path.join(work, "edited")
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(text.replace(old, new))
    return copy


def top_sources(design, simulator, work, chan_netlist=None, top_netlist=None, edit=None):
    """Design files, cell models and SRAM model of yuma_msch, RTL or netlists."""
    flavour = "four_state" if simulator == "icarus" else "two_state"
    cells = os.path.join(work, f"cells_{flavour}.v")
    build_cells(cells, flavour)

    if design == "rtl":
        files = design_files("yuma_msch")
        if edit:
            target = os.path.join(ROOT, edit["file"])
            if target not in files:
                raise CheckError(f"bad case: {edit['file']} is not a design file")
            files[files.index(target)] = edit_source(target, work, edit["old"], edit["new"])
        if simulator == "icarus":
            files, _ = icarus_rtl(files, os.path.join(work, "rtl_icarus"))
    else:
        if edit:
            raise CheckError("bad case edits apply to the RTL only")
        files = [need_file(top_netlist, "top netlist"), need_file(chan_netlist, "partition netlist")]
    return files + [need_file(SRAM_MODEL, "SRAM model"), cells], cells


# ------------------------------------------------------------------------------
# Netlists from databases
# ------------------------------------------------------------------------------

def netlist_from_odb(odb_path, work, name, timeout=600):
    """Write the netlist of a database. Tap and filler cells stay, with empty models."""
    need_tool("openroad")
    need_file(odb_path, "database")
    script = os.path.join(work, f"{name}_write.tcl")
    netlist = os.path.join(work, f"{name}.v")
    with open(script, "w") as handle:
        handle.write(f"read_db {odb_path}\n")
        handle.write(f"write_verilog {netlist}\n")
    run(["openroad", "-exit", "-no_init", "-threads", str(THREADS), script], os.path.join(work, f"{name}_write.log"), timeout)
    return need_file(netlist, "written netlist")


def add_netlist_arguments(parser):
    parser.add_argument("--chan-netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--chan-odb", help="write the partition netlist from this database instead")
    parser.add_argument("--top-odb", help="write the top netlist from this database instead")


def resolve_netlists(args, work):
    """Netlist paths of the arguments, written from databases where given."""
    os.makedirs(work, exist_ok=True)
    if args.chan_odb:
        args.chan_netlist = netlist_from_odb(args.chan_odb, work, "chan_from_odb")
    if args.top_odb:
        args.top_netlist = netlist_from_odb(args.top_odb, work, "top_from_odb")
