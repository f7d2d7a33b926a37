# ============================================================================
# test_spef_drop_nets.py : the ECO's SPEF filter on a written case
# ============================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "scripts" / "spef_drop_nets.py"
CASE = ROOT / "tests" / "cases" / "spef_two_nets.spef"


def run(source, target, names, tmp_path):
    listing = tmp_path / "nets.txt"
    listing.write_text("\n".join(names) + "\n")
    return subprocess.run([sys.executable, str(SCRIPT), str(source), str(target), str(listing)],
                          capture_output=True, text=True)


def test_drops_named_net(tmp_path):
    target = tmp_path / "out.spef"
    result = run(CASE, target, ["dn_data\\[7\\]", "no_such_net"], tmp_path)
    assert result.returncode == 0, result.stderr
    assert "1 of 2 nets dropped, 2 named" in result.stdout
    text = target.read_text()
    assert "*D_NET *1 " in text
    assert "*D_NET *2 " not in text
    assert "*4:Y 0.002" not in text
    assert text.count("*END") == 1


def test_fails_without_name_map(tmp_path):
    bad = tmp_path / "bad.spef"
    bad.write_text("\n".join(line for line in CASE.read_text().splitlines()
                             if not line.startswith("*NAME_MAP")) + "\n")
    result = run(bad, tmp_path / "out.spef", ["kept_net"], tmp_path)
    assert result.returncode != 0
    assert "no name map or no nets" in result.stderr
