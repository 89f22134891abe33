import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "read_views.sh"
VIEWS = Path(os.environ.get("READ_VIEWS_DIR", ROOT / "build" / "views"))
SIGNOFF = Path(os.environ.get("READ_VIEWS_SIGNOFF", ROOT / "build" / "signoff"))
LEVEL = "mlp_tile"
CORNERS = {"mlp_tile": ["slow", "typical", "fast"], "mlp_top": ["slow", "typical", "fast"]}
# A west-edge input of the tile, on M4
PIN = "stall"
LEVELS = ["mlp_tile", "mlp_top"]


# VIEWS
# The tests read the built views and sign-off reports (READ_VIEWS_DIR and
# READ_VIEWS_SIGNOFF move them), so that they run on what is handed over.
# Where no views are built, as in the landing checks, VIEWS_NOT_BUILT=1
# reports the tests as not run. Without it, missing views fail.
def copy_views(folder, level):
    if os.environ.get("VIEWS_NOT_BUILT") == "1":
        pytest.skip("not run: VIEWS_NOT_BUILT=1 says that no views are built")
    source = VIEWS / level
    names = [f"{level}.lef", f"{level}.v"] + [f"{level}_{corner}.lib" for corner in CORNERS[level]]
    missing = [name for name in names if not (source / name).is_file()]
    if missing:
        pytest.fail(f"no views to read in {source} ({', '.join(missing)} missing); "
                    "build them, or set VIEWS_NOT_BUILT=1 where they are not built")
    for name in names:
        (folder / level).mkdir(parents=True, exist_ok=True)
        shutil.copy(source / name, folder / level / name)
    if level == "mlp_top":
        (folder / "mlp_tile").mkdir(exist_ok=True)
        shutil.copy(VIEWS / "mlp_tile" / "mlp_tile.lef", folder / "mlp_tile" / "mlp_tile.lef")
    return folder


def run(folder, level=LEVEL):
    result = subprocess.run([str(SCRIPT), "-views", str(folder), "-signoff", str(SIGNOFF),
                             "-out", str(folder / "out"), level], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# EDITS
def group_span(text, start):
    """Start and end of the braced group whose header begins at start."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return start, index + 1
    raise ValueError(f"unbalanced group at {start}")


def lef_pin(text, name):
    match = re.search(rf"^\s*PIN {re.escape(name)}\s*$.*?^\s*END {re.escape(name)}\s*$", text, re.M | re.S)
    assert match, f"no PIN {name} in the LEF"
    return match


def west_m4_input(folder, level):
    """The tile's PIN, or the first data input of the level on the west edge on M4."""
    if level == LEVEL:
        return PIN
    text = (folder / level / f"{level}.lef").read_text()
    for match in re.finditer(r"^\s*PIN (\S+)\s*$.*?^\s*END \1\s*$", text, re.M | re.S):
        block = match.group(0)
        if ("DIRECTION INPUT" in block and "USE SIGNAL" in block and "LAYER M4 ;" in block
                and re.search(r"RECT\s+0(\.0+)?\s", block) and not match.group(1).startswith("scan")):
            return match.group(1)
    pytest.fail(f"no west-edge input on M4 in the {level} LEF")


def edit_lef(folder, edit, level=LEVEL, pin=PIN):
    path = folder / level / f"{level}.lef"
    text = path.read_text()
    match = lef_pin(text, pin)
    block = edit(text, match.group(0))
    assert block != match.group(0), f"the edit left PIN {pin} as it was"
    path.write_text(text[:match.start()] + block + text[match.end():])


# TESTS
@pytest.mark.parametrize("level", ["mlp_tile", "mlp_top"])
def test_built_views_pass(tmp_path, level):
    status, output = run(copy_views(tmp_path, level), level)
    assert status == 0, output
    assert output.strip().endswith("VIEWS PASS")


def test_pin_on_another_edge_fails(tmp_path):
    folder = copy_views(tmp_path, LEVEL)

    def to_east(text, block):
        width = float(re.search(r"SIZE ([0-9.]+) BY", text).group(1))

        def move(rect):
            left, bottom, right, top = map(float, rect.groups())
            assert left == 0.0, f"{PIN} is not on the west edge"
            return f"RECT {width - (right - left):.4f} {bottom} {width:.4f} {top}"
        return re.sub(r"RECT\s+([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+)", move, block)

    edit_lef(folder, to_east)
    status, output = run(folder)
    assert status == 1, output
    assert f"VIEWS FAIL {LEVEL}: pin {PIN} on east, not west" in output
    assert output.strip().endswith("VIEWS FAIL")


@pytest.mark.parametrize("level", LEVELS)
def test_pin_on_another_layer_fails(tmp_path, level):
    folder = copy_views(tmp_path, level)
    pin = west_m4_input(folder, level)
    edit_lef(folder, lambda text, block: re.sub(r"LAYER M[46] ;", "LAYER M5 ;", block), level, pin)
    status, output = run(folder, level)
    assert status == 1, output
    assert f"VIEWS FAIL {level}: pin {pin} on M5, not M4 or M6" in output


@pytest.mark.parametrize("level", LEVELS)
def test_missing_pin_fails(tmp_path, level):
    folder = copy_views(tmp_path, level)
    pin = west_m4_input(folder, level)
    edit_lef(folder, lambda text, block: "", level, pin)
    status, output = run(folder, level)
    assert status == 1, output
    assert f"VIEWS FAIL {level}: 1 netlist ports without a LEF pin: {pin}" in output


def test_removed_arc_fails(tmp_path):
    folder = copy_views(tmp_path, LEVEL)
    path = folder / LEVEL / f"{LEVEL}_fast.lib"
    text = path.read_text()
    start, end = group_span(text, text.index(f'pin("{PIN}")'))
    pin = text[start:end]
    for timing in re.finditer(r"timing\(\)", pin):
        group_start, group_end = group_span(pin, timing.start())
        if re.search(r"timing_type\s*:\s*hold_rising", pin[group_start:group_end]):
            pin = pin[:group_start] + pin[group_end:]
            break
    else:
        pytest.fail(f"no hold arc of {PIN} in the fast view")
    path.write_text(text[:start] + pin + text[end:])
    status, output = run(folder)
    assert status == 1, output
    assert f"VIEWS FAIL {LEVEL}: {PIN} has no hold arc in the fast view" in output
    assert "arcs of the slow view are not in the fast view" in output


@pytest.mark.parametrize("level", LEVELS)
def test_moved_insertion_fails(tmp_path, level):
    folder = copy_views(tmp_path, level)
    path = folder / level / f"{level}_slow.lib"
    text = path.read_text()
    pattern = r'(timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\(")([0-9.]+)'
    assert re.search(pattern, text), "no max clock tree path in the slow view"
    # The midpoint moves by half the shift, which must clear the 6 ps
    # tolerance from wherever the view stands: the tile's views written at
    # 79a2433 stand -5.3 ps at SS, so a 20 ps shift left them in bounds.
    path.write_text(re.sub(pattern, lambda match: f"{match.group(1)}{float(match.group(2)) + 40:.5f}", text, count=1))
    status, output = run(folder, level)
    assert status == 1, output
    assert re.search(rf"VIEWS FAIL {level}: a?clk at slow: the view's insertion [0-9.]+ ps is [0-9.]+ ps from", output)


def test_unparsed_liberty_fails(tmp_path):
    folder = copy_views(tmp_path, LEVEL)
    path = folder / LEVEL / f"{LEVEL}_typical.lib"
    text = path.read_text()
    header = f'cell ("{LEVEL}") {{'
    assert header in text
    path.write_text(text.replace(header, header + "\n    not a liberty statement", 1))
    status, output = run(folder)
    assert status == 1, output
    assert f"VIEWS FAIL {LEVEL}: the check stopped:" in output
    assert "syntax error" in output


def test_missing_view_fails(tmp_path):
    folder = copy_views(tmp_path, LEVEL)
    (folder / LEVEL / f"{LEVEL}_typical.lib").unlink()
    status, output = run(folder)
    assert status == 1, output
    assert f"VIEWS FAIL {LEVEL}: missing or empty file {folder / LEVEL / f'{LEVEL}_typical.lib'}" in output


# LISTED PORTS
# The top's lists of ports without arcs and without hold are checked against
# the views: an arc that appears on a listed port fails the read-back.
def pin_group(text, name):
    start, end = group_span(text, text.index(f'pin("{name}")'))
    return start, end, text[start:end]


def timing_group(pin, timing_type):
    for timing in re.finditer(r"timing\(\)", pin):
        group_start, group_end = group_span(pin, timing.start())
        if re.search(rf"timing_type\s*:\s*{timing_type};", pin[group_start:group_end]):
            return pin[group_start:group_end]
    return None


def add_arc(path, donor, target, timing_type):
    text = path.read_text()
    _, _, donor_pin = pin_group(text, donor)
    arc = timing_group(donor_pin, timing_type)
    assert arc, f"no {timing_type} arc of {donor} in {path.name}"
    start, end, pin = pin_group(text, target)
    closing = pin.rindex("}")
    path.write_text(text[:start] + pin[:closing] + arc + "\n    " + pin[closing:] + text[end:])


def test_arc_on_port_listed_without_arcs_fails(tmp_path):
    folder = copy_views(tmp_path, "mlp_top")
    add_arc(folder / "mlp_top" / "mlp_top_typical.lib", "s_axi_bresp[1]", "s_axi_bresp[0]", "rising_edge")
    status, output = run(folder, "mlp_top")
    assert status == 1, output
    assert "VIEWS FAIL mlp_top: s_axi_bresp[0] is listed as without arcs, but the typical view gives it" in output


def test_hold_on_port_listed_without_hold_fails(tmp_path):
    folder = copy_views(tmp_path, "mlp_top")
    add_arc(folder / "mlp_top" / "mlp_top_fast.lib", "stall", "rst_n", "hold_rising")
    status, output = run(folder, "mlp_top")
    assert status == 1, output
    assert "VIEWS FAIL mlp_top: rst_n is listed as without hold, but the fast view gives it a hold arc" in output
