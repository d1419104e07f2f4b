"""flow/scripts/merge_views.py on a small functional and shift model pair, and on bad inputs made from it."""

import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "views" / "merge"
SCRIPT = ROOT / "flow" / "scripts" / "merge_views.py"


def merge(tmp_path, edits=None):
    """Runs the merge on copies of the case files, each edited by a (old, new) pair where given."""
    paths = []
    for name in ("func.lib", "func.checks", "shift.lib", "shift.checks"):
        text = (CASES / name).read_text()
        for old, new in (edits or {}).get(name, []):
            assert old in text, f"{old!r} not in {name}"
            text = text.replace(old, new)
        path = tmp_path / name
        path.write_text(text)
        paths.append(str(path))
    out = tmp_path / "merged.lib"
    result = subprocess.run([sys.executable, str(SCRIPT), *paths, str(out)], capture_output=True, text=True)
    return result, out


def group(text, pin):
    start = text.index(f'pin("{pin}")')
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start:index + 1]
    raise AssertionError("unbalanced")


def test_merge(tmp_path):
    result, out = merge(tmp_path)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    # The table template carries the offsets' slews
    assert re.search(r'lu_table_template\(check_slew\) \{\s*variable_1 : constrained_pin_transition;\s*'
                     r'index_1\("5, 20, 80"\);', text)
    # The functional setup margins become tables, margin plus offset, under !test_mode
    data_in = group(text, "data_in")
    assert 'when : "!test_mode";' in data_in
    assert 'values("-41.00000, -37.00000, -25.00000")' in data_in
    assert 'values("-15.50000, -11.00000, 4.00000")' in data_in
    # The shift hold arcs join the functional pin under test_mode
    scan_in = group(text, "scan_in")
    assert 'when : "test_mode";' in scan_in and 'related_pin : "scan_clk";' in scan_in
    assert 'values("170.00000, 165.00000, 145.00000")' in scan_in
    # scan_clk is the shift model's clock, with its tree; clock tree paths and output arcs keep their form
    scan_clk = group(text, "scan_clk")
    assert "clock : true;" in scan_clk and "max_clock_tree_path" in scan_clk
    assert "when" not in group(text, "core_clk")
    data_out = group(text, "data_out")
    assert 'when : "!test_mode";' in data_out and "cell_rise(template_1)" in data_out


@pytest.mark.parametrize("edits, message", [
    ({"func.checks": [("data_in\tsetup\tfall\t19.500\t24.000\t39.000\n", "")]}, "has no offset"),
    ({"shift.checks": [("scan_in\thold\tfall", "scan_in\thold\tedge")]}, "unparsed line"),
    ({"func.checks": [("data_in\tsetup\tfall", "data_in\thold\trise\t1.0\t2.0\t3.0\ndata_in\tsetup\tfall")]},
     "offsets without their check"),
    ({"shift.lib": [('pin("scan_in")', 'pin("scan_enable")')]}, "not in the functional model"),
    ({"shift.lib": [("      clock : true;\n", "")]}, "scan_clk is no clock"),
    ({"shift.checks": [("slews 5 20 80", "slews 5 20 40")]}, "different check slews"),
])
def test_merge_fails_on_bad_input(tmp_path, edits, message):
    result, out = merge(tmp_path, edits)
    assert result.returncode == 1
    assert message in result.stderr
    assert not out.exists()
