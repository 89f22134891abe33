import argparse
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TILE = "mlp_tile"
TOP = "mlp_top"
SRAM = "fakeregfile_128x64"
TILES = 8
SRAMS = 15
# The solver prints three digits, so up to 0.5% is rounding. One tile copy is
# about 5% of the sum, so a copy left out is still seen.
TOLERANCE_PCT = 1.0
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class Unreadable(Exception):
    pass


def read_report(folder, level):
    path = folder / "report.json"
    if not path.is_file():
        raise Unreadable(f"no report {path}")
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        raise Unreadable(f"{path} is not JSON ({error})")
    if report.get("top") != level:
        raise Unreadable(f"{path} is the run of {report.get('top')!r}, not {level}")
    return report


def power_figure(report, folder):
    figure = report.get("figures", {}).get("power_mw")
    if not isinstance(figure, (int, float)) or not math.isfinite(figure) or figure <= 0:
        check = report.get("checks", {}).get("power", {})
        reason = "; ".join(item.get("text", "") for item in check.get("items", []) if item.get("status") != "pass")
        raise Unreadable(f"{folder / 'report.json'} has no power_mw figure (power check {check.get('status', 'absent')}"
                         + (f": {reason}" if reason else "") + ")")
    return float(figure)


def read_instances(folder):
    """{instance: (cell, watts)} from the power check's table."""
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        raise Unreadable(f"no instance table {path}")
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream, delimiter="\t"))
    if not rows or rows[0] != COLUMNS:
        raise Unreadable(f"{path} does not begin with the columns {' '.join(COLUMNS)}")
    instances = {}
    for number, row in enumerate(rows[1:], 2):
        try:
            if len(row) != len(COLUMNS):
                raise ValueError
            watts = float(row[5])
            if not math.isfinite(watts) or watts < 0:
                raise ValueError
        except ValueError:
            raise Unreadable(f"{path} line {number} is not understood: {chr(9).join(row)[:120]}")
        instances[row[0]] = (row[1], watts)
    if not instances:
        raise Unreadable(f"{path} holds no instance")
    return instances


def read_ir(folder):
    """{net: (total watts, supply volts, solved instances)} from the IR check's solver logs."""
    ir = folder / "ir"
    logs = sorted(path for path in ir.glob("*.log")) if ir.is_dir() else []
    if not logs:
        raise Unreadable(f"no IR solver log in {ir}")
    nets = {}
    for log in logs:
        text = log.read_text()
        # The solver may run up to four times into one log; the last report counts.
        reports = re.findall(r"^#+ IR report #+\n(.*?)^#+$", text, re.M | re.S)
        if not reports:
            raise Unreadable(f"{log} has no IR report")
        fields = dict(re.findall(r"^(\w[\w ]*?)\s*:\s*(\S+)", reports[-1], re.M))
        try:
            net = fields["Net"]
            watts = float(fields["Total power"])
            volts = float(fields["Supply voltage"])
        except (KeyError, ValueError):
            raise Unreadable(f"{log} gives no net, total power or supply voltage in its IR report")
        voltages = ir / f"{log.stem}.voltage.csv"
        if not voltages.is_file():
            raise Unreadable(f"no voltage table {voltages}")
        with open(voltages, newline="") as stream:
            table = csv.DictReader(stream)
            if not table.fieldnames or "Instance" not in table.fieldnames:
                raise Unreadable(f"{voltages} has no Instance column")
            solved = {row["Instance"].replace("\\", "") for row in table}
        nets[net] = (watts, volts, solved)
    return nets


def macro_power(config):
    """{master: mW added to each copy} from power.macro_mw of the configuration and its includes."""
    added = {}
    pending = [config]
    while pending:
        path = pending.pop()
        if not path.is_file():
            raise Unreadable(f"no configuration {path}")
        with open(path, "rb") as stream:
            settings = tomllib.load(stream)
        added |= settings.get("power", {}).get("macro_mw", {})
        if "include" in settings:
            includes = settings["include"]
            pending += [ROOT / name for name in (includes if isinstance(includes, list) else [includes])]
    return added


def within(name, measured, expected, reference="the sum"):
    error = 100.0 * (measured - expected) / expected
    verdict = "ok" if abs(error) <= TOLERANCE_PCT else "off"
    print(f"{name} {measured:.4g} mW, {error:+.2f}% against {reference}, {verdict}")
    return verdict == "ok"


def main(arguments):
    tile_folder, top_folder = Path(arguments.tile_run), Path(arguments.top_run)
    failures = []

    # TILE RUN
    tile_report = read_report(tile_folder, TILE)
    tile_instances = read_instances(tile_folder)
    tile_table_mw = 1e3 * sum(watts for _, watts in tile_instances.values())
    print(f"tile run {tile_folder}: instance table {tile_table_mw:.4g} mW over {len(tile_instances)} instances")
    tile_mw = power_figure(tile_report, tile_folder)
    print(f"tile power_mw {tile_mw:.4g}")
    if not within("tile instance table", tile_table_mw, tile_mw, "power_mw"):
        failures.append("the tile's instance table does not add up to its power_mw")

    # TOP RUN
    top_report = read_report(top_folder, TOP)
    top_instances = read_instances(top_folder)
    added = macro_power(Path(arguments.config))
    tiles = [watts for cell, watts in top_instances.values() if cell == TILE]
    srams = [watts for cell, watts in top_instances.values() if cell == SRAM]
    own = [watts for cell, watts in top_instances.values() if cell not in (TILE, SRAM)]
    if len(tiles) != TILES or len(srams) != SRAMS:
        failures.append(f"the top holds {len(tiles)} tiles and {len(srams)} SRAMs, not {TILES} and {SRAMS}")
    own_mw = 1e3 * sum(own)
    sram_liberty_mw = 1e3 * sum(srams)
    if SRAM not in added:
        raise Unreadable(f"{arguments.config} and its includes add no power.macro_mw to {SRAM}")
    sram_added_mw = len(srams) * float(added[SRAM])
    tile_liberty_mw = 1e3 * sum(tiles)
    tiles_mw = TILES * tile_mw
    expected_mw = own_mw + sram_liberty_mw + sram_added_mw + tiles_mw
    print(f"top own cells {own_mw:.4g} mW over {len(own)} instances")
    print(f"top SRAMs {len(srams)} x: Liberty {sram_liberty_mw:.4g} mW, added {sram_added_mw:.4g} mW")
    print(f"top tiles {TILES} x {tile_mw:.4g} mW = {tiles_mw:.4g} mW (their Liberty rows {tile_liberty_mw:.4g} mW)")
    print(f"sum {expected_mw:.4g} mW, tolerance {TOLERANCE_PCT:g}%")

    if not within("top power_mw", power_figure(top_report, top_folder), expected_mw):
        failures.append("the top's power_mw is not the sum")
    nets = read_ir(top_folder)
    supply = max(volts for _, volts, _ in nets.values())
    if supply <= 0:
        raise Unreadable(f"no IR log of {top_folder} states a supply voltage above 0")
    print(f"sum current {expected_mw / supply:.4g} mA at {supply:g} V")
    copies = {name for name, (cell, _) in top_instances.items() if cell in (TILE, SRAM)}
    for net, (watts, _, solved) in sorted(nets.items()):
        if not within(f"IR {net} total", 1e3 * watts, expected_mw):
            failures.append(f"the IR analysis of {net} does not draw the sum")
        print(f"IR {net} current {1e3 * watts / supply:.4g} mA")
        if missing := sorted(copies - solved):
            failures.append(f"{len(missing)} tiles and SRAMs are not in the IR solution of {net}, first {missing[0]}")
        else:
            print(f"IR {net} solution holds all {len(copies)} tiles and SRAMs")

    for failure in failures:
        print(f"CURRENT FAIL: {failure}")
    print("CURRENT FAIL" if failures else "CURRENT PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Total supply current of the top against its parts")
    parser.add_argument("tile_run", help="the tile's sign-off run folder")
    parser.add_argument("top_run", help="the top's sign-off run folder")
    parser.add_argument("--config", default=str(ROOT / "signoff" / f"{TOP}.toml"), help="the top's sign-off configuration")
    try:
        sys.exit(main(parser.parse_args()))
    except Unreadable as error:
        print(f"CURRENT FAIL: {error}")
        sys.exit(1)
