#!/usr/bin/env python3
# ==============================================================================
# check_views.py : hand-off views present, whole and of their design
# ==============================================================================

import argparse
import filecmp
import re
from pathlib import Path

from checklib import Verdict, main_guard

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")

GDS_HEADER = b"\x00\x06\x00\x02"
GDS_END = b"\x00\x04\x04\x00"

# ------------------------------------------------------------------------------
# Views of one level
# ------------------------------------------------------------------------------


def expected_views(design):
    """{file name: kind} of the views that a level hands over."""
    views = {f"{design}.gds": "gds", f"{design}.lef": "lef", f"{design}.v": "netlist"}
    for corner in CORNERS:
        views[f"{design}_{corner}.lib"] = "liberty"
        views[f"{design}_{corner}.spef"] = "spef"
    for mode in MODES:
        views[f"{design}_{mode}.sdc"] = "sdc"
        views[f"constraints/{design}_{mode}.sdc"] = "source"
    views[f"constraints/{design}_flow.sdc"] = "source"
    if design == "yuma_msch":
        views[f"{design}_pin_order.txt"] = "pins"
        views["runs/index.rst"] = "source"
    return views


def last_line(path):
    """The file's last line that is not blank, read from its end."""
    with open(path, "rb") as handle:
        handle.seek(0, 2)
        size = handle.tell()
        handle.seek(max(0, size - 4096))
        lines = [line.strip() for line in handle.read().decode(errors="replace").splitlines()]
    lines = [line for line in lines if line]
    return lines[-1] if lines else ""


def head(path, size=65536):
    with open(path, "rb") as handle:
        return handle.read(size).decode(errors="replace")


def check_gds(path, design):
    with open(path, "rb") as handle:
        start = handle.read(4)
        handle.seek(0, 2)
        size = handle.tell()
        handle.seek(max(0, size - 4096))
        tail = handle.read()
    if start != GDS_HEADER:
        return "no GDS header record"
    end = tail.rfind(GDS_END)
    if end < 0 or tail[end + len(GDS_END):].strip(b"\x00"):
        return "cut short, no end-of-library record"
    return None


def check_text(path, design, kind, corner=None):
    text = head(path)
    last = last_line(path)
    if kind == "lef":
        if not re.search(rf"^MACRO {design}\s*$", text, re.M):
            return f"no MACRO {design}"
        if last != "END LIBRARY":
            return "cut short, no END LIBRARY"
    elif kind == "liberty":
        if not re.search(rf"library\s*\(\s*\"?{design}_{corner}\"?\s*\)", text):
            return f"not the library {design}_{corner}"
        if not re.search(rf"cell\s*\(\s*\"?{design}\"?\s*\)", text):
            return f"no cell {design}"
        if last != "}":
            return "cut short, the library group is not closed"
    elif kind == "netlist":
        if not re.search(rf"^module {design}\b", Path(path).read_text(errors="replace"), re.M):
            return f"no module {design}"
        if last != "endmodule":
            return "cut short, no endmodule"
    elif kind == "spef":
        if not text.startswith("*SPEF"):
            return "no *SPEF header"
        if not re.search(rf"^\*DESIGN \"?{design}\"?\s*$", text, re.M):
            return f"not the design {design}"
        if last != "*END":
            return "cut short, the last net has no *END"
    elif kind == "sdc":
        if not re.search(rf"^current_design {design}\s*$", text, re.M):
            return f"not written for {design}"
        if "create_clock" not in text:
            return "no clock"
    return None


def check_pins(path, verdict):
    """The PHY pin table: 156 pins a channel, channels 0 to 3 north, 4 to 7 south."""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        return "cut short, no end line"
    channels = {}
    for line in lines[2:-1]:
        fields = line.split()
        if len(fields) != 7:
            return f"unparsed line '{line[:80]}'"
        channel, side, order, pin = int(fields[0]), fields[1], int(fields[2]), fields[3]
        channels.setdefault(channel, []).append((side, order, pin))
    if sorted(channels) != list(range(8)):
        return f"channels {sorted(channels)}, 0 to 7 wanted"
    for channel, pins in sorted(channels.items()):
        sides = {side for side, _, _ in pins}
        wanted = "north" if channel < 4 else "south"
        if len(pins) != 156 or sides != {wanted}:
            return f"channel {channel} has {len(pins)} pins on {', '.join(sorted(sides))}, 156 on the {wanted} edge wanted"
        if [order for _, order, _ in pins] != list(range(1, 157)):
            return f"channel {channel} is not numbered 1 to 156"
        verdict.note(f"{path.name}: channel {channel}, 156 pins on the {wanted} edge")
    return None


def check_level(folder, design, verdict):
    for name, kind in expected_views(design).items():
        path = folder / name
        if not path.is_file():
            verdict.fail(f"{design} {name}: missing")
            continue
        if path.stat().st_size == 0:
            verdict.fail(f"{design} {name}: empty")
            continue
        if kind == "gds":
            problem = check_gds(path, design)
        elif kind == "pins":
            problem = check_pins(path, verdict)
        elif kind == "source":
            problem = None
        else:
            corner = next((corner for corner in CORNERS if name.endswith(f"_{corner}.lib")), None)
            problem = check_text(path, design, kind, corner)
        verdict.check(problem is None, f"{design} {name}: {problem or 'present and whole'}")

    if design == "yuma_msch":
        records = [path for path in (folder / "runs").glob("*.rst") if path.name != "index.rst"]
        verdict.check(len(records) > 0, f"{design} runs: {len(records)} run records")


# The top reads the partition through its views, so the handed-over partition
# views must be the very files that the top was built with.
def check_built_with(folder, built_with, verdict):
    for name in ["msch_chan.lef"] + [f"msch_chan_{corner}.lib" for corner in CORNERS]:
        handed = folder / name
        used = built_with / name
        if not (handed.is_file() and used.is_file()):
            verdict.fail(f"msch_chan {name}: not in both {folder} and {built_with}")
            continue
        same = filecmp.cmp(handed, used, shallow=False)
        verdict.check(same, f"msch_chan {name}: {'the same as' if same else 'differs from'}"
                            f" the view the top was built with ({used})")


def main():
    parser = argparse.ArgumentParser(description="hand-off views of one level")
    parser.add_argument("--design", required=True, choices=["msch_chan", "yuma_msch"])
    parser.add_argument("--built-with", type=Path, help="the partition views that the top's flow read")
    parser.add_argument("folder", type=Path)
    args = parser.parse_args()

    verdict = Verdict()
    check_level(args.folder, args.design, verdict)
    if args.built_with is not None:
        check_built_with(args.folder, args.built_with, verdict)
    return verdict.finish()


if __name__ == "__main__":
    main_guard(main)
