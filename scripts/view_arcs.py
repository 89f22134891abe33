#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# A view arc may be this much optimistic, in ps
TOLERANCE = 1.0


class InputError(Exception):
    pass


# LIBERTY SYNTAX
TOKEN = re.compile(r"""
    (?P<space>[ \t\r\f]+|\\\r?\n)
  | (?P<newline>\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"[^"\n]*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
""", re.S | re.X)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.simple = []      # (name, value, line)
        self.complex = []     # (name, args, line)
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def attribute(self, name):
        found = [value for key, value, _ in self.simple if key == name]
        if len(found) > 1:
            raise InputError(f"line {self.line}: {self.kind} {self.name()} has {name} twice")
        return found[0] if found else None


def tokens(text, source):
    position = 0
    line = 1
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise InputError(f"{source} line {line}: unparsed text {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "string":
            found.append(("word", value[1:-1], line))
        elif kind in ("punct", "word"):
            found.append((kind if kind == "word" else value, value, line))
        elif kind == "newline":
            found.append(("newline", value, line))
        line += value.count("\n")
        position = match.end()
    found.append(("eof", "", line))
    return found


class Parser:
    def __init__(self, text, source):
        self.source = source
        self.tokens = tokens(text, source)
        self.index = 0

    def peek(self):
        return self.tokens[self.index]

    def take(self, *kinds):
        token = self.tokens[self.index]
        if kinds and token[0] not in kinds:
            raise InputError(f"{self.source} line {token[2]}: unparsed {token[1]!r} where {' or '.join(kinds)} was expected")
        self.index += 1
        return token

    def skip_separators(self):
        while self.peek()[0] in ("newline", ";"):
            self.index += 1

    def body(self, group, closing):
        while True:
            self.skip_separators()
            kind, value, line = self.peek()
            if kind == closing:
                self.take(closing)
                return
            if kind != "word":
                raise InputError(f"{self.source} line {line}: unparsed {value!r}")
            self.statement(group)

    def statement(self, group):
        _, name, line = self.take("word")
        after = self.take(":", "(")[0]
        if after == ":":
            words = []
            while self.peek()[0] == "word":
                words.append(self.take()[1])
            if not words or self.peek()[0] not in (";", "newline", "}"):
                raise InputError(f"{self.source} line {line}: unparsed attribute {name}")
            group.simple.append((name, " ".join(words), line))
            return
        args = []
        while self.peek()[0] != ")":
            self.skip_newlines()
            args.append(self.take("word")[1])
            self.skip_newlines()
            if self.peek()[0] == ",":
                self.take(",")
        self.take(")")
        if self.peek()[0] == "{":
            self.take("{")
            child = Group(name, args, line)
            self.body(child, "}")
            group.groups.append(child)
            return
        if self.peek()[0] not in (";", "newline", "}"):
            raise InputError(f"{self.source} line {line}: unparsed {name}(...) {self.peek()[1]!r}")
        group.complex.append((name, args, line))

    def skip_newlines(self):
        while self.peek()[0] == "newline":
            self.index += 1


def parse_liberty(path):
    top = Group("file", [], 0)
    parser = Parser(Path(path).read_text(), path)
    parser.body(top, "eof")
    libraries = [group for group in top.groups if group.kind == "library"]
    if len(libraries) != 1 or top.simple or top.complex or len(top.groups) != 1:
        raise InputError(f"{path}: expected one library group alone")
    return libraries[0]


# TABLES
def numbers(args, line):
    found = []
    for arg in args:
        for word in arg.replace(",", " ").split():
            try:
                found.append(float(word))
            except ValueError:
                raise InputError(f"line {line}: {word!r} is not a number") from None
    return found


class Template:
    def __init__(self, group):
        self.name = group.name()
        self.variables = []
        self.indices = {}
        for key, value, line in group.simple:
            match = re.fullmatch(r"variable_([123])", key)
            if not match:
                raise InputError(f"line {line}: unknown attribute {key} in lu_table_template {self.name}")
            self.variables.append((int(match.group(1)), value))
        for key, args, line in group.complex:
            match = re.fullmatch(r"index_([123])", key)
            if not match:
                raise InputError(f"line {line}: unknown attribute {key} in lu_table_template {self.name}")
            self.indices[int(match.group(1))] = numbers(args, line)
        if group.groups:
            raise InputError(f"line {group.line}: lu_table_template {self.name} holds a group")
        self.variables = [name for _, name in sorted(self.variables)]


class Table:
    def __init__(self, group, templates):
        self.line = group.line
        name = group.name()
        if name == "scalar":
            variables = []
            indices = {}
        elif name in templates:
            variables = templates[name].variables
            indices = dict(templates[name].indices)
        else:
            raise InputError(f"line {group.line}: unknown table template {name!r}")
        values = None
        for key, args, line in group.complex:
            match = re.fullmatch(r"index_([123])", key)
            if match:
                indices[int(match.group(1))] = numbers(args, line)
            elif key == "values":
                values = [numbers([arg], line) for arg in args]
            else:
                raise InputError(f"line {line}: unknown attribute {key} in a table")
        if group.simple or group.groups or values is None:
            raise InputError(f"line {group.line}: a table with other content than index and values")
        if len(variables) > 2:
            raise InputError(f"line {group.line}: a table of {len(variables)} variables")
        self.variables = variables
        self.axes = [indices.get(number + 1) for number in range(len(variables))]
        if any(axis is None or not axis for axis in self.axes):
            raise InputError(f"line {group.line}: a table without its index")
        if any(axis != sorted(axis) or len(set(axis)) != len(axis) for axis in self.axes):
            raise InputError(f"line {group.line}: an index that does not rise")
        if not variables:
            shape = [1]
            flat = [value for row in values for value in row]
            values = [flat]
        elif len(variables) == 1:
            values = [[value for row in values for value in row]]
            shape = [len(self.axes[0])]
        else:
            shape = [len(self.axes[0]), len(self.axes[1])]
        if len(variables) < 2:
            if len(values[0]) != shape[0]:
                raise InputError(f"line {group.line}: {len(values[0])} values for an index of {shape[0]}")
        elif len(values) != shape[0] or any(len(row) != shape[1] for row in values):
            raise InputError(f"line {group.line}: values do not match an index of {shape[0]} by {shape[1]}")
        self.values = values

    def value(self, point):
        for variable in self.variables:
            if variable not in point:
                raise InputError(f"line {self.line}: table variable {variable} is not known here")
        if not self.variables:
            return self.values[0][0]
        if len(self.variables) == 1:
            return interpolate(self.axes[0], self.values[0], point[self.variables[0]])
        column = [interpolate(self.axes[1], row, point[self.variables[1]]) for row in self.values]
        return interpolate(self.axes[0], column, point[self.variables[0]])


def interpolate(axis, values, x):
    # Linear beyond the index too, as OpenSTA extrapolates.
    if len(axis) == 1:
        return values[0]
    low = 0
    while low < len(axis) - 2 and x > axis[low + 1]:
        low += 1
    x0, x1 = axis[low], axis[low + 1]
    return values[low] + (values[low + 1] - values[low]) * (x - x0) / (x1 - x0)


# VIEW
TIMING_TYPES = {
    "setup_rising": ("setup", "rise"), "recovery_rising": ("setup", "rise"),
    "setup_falling": ("setup", "fall"), "recovery_falling": ("setup", "fall"),
    "hold_rising": ("hold", "rise"), "removal_rising": ("hold", "rise"),
    "hold_falling": ("hold", "fall"), "removal_falling": ("hold", "fall"),
    "rising_edge": ("delay", "rise"), "falling_edge": ("delay", "fall"),
    "min_clock_tree_path": ("clock_earliest", "-"), "max_clock_tree_path": ("clock_latest", "-"),
}
TABLES = {
    "setup": ("rise_constraint", "fall_constraint"), "hold": ("rise_constraint", "fall_constraint"),
    "delay": ("cell_rise", "cell_fall"),
    "clock_earliest": ("cell_rise", "cell_fall"), "clock_latest": ("cell_rise", "cell_fall"),
}
IGNORED_TABLES = {"rise_transition", "fall_transition"}
LIBRARY_GROUPS_IGNORED = {"type", "operating_conditions", "wire_load", "wire_load_selection",
                          "power_lut_template", "input_voltage", "output_voltage"}
CELL_ATTRIBUTES = {"area", "is_macro_cell", "dont_touch", "dont_use", "interface_timing",
                   "timing_model_type", "cell_leakage_power", "pad_cell"}
PIN_ATTRIBUTES = {"direction", "clock", "capacitance", "rise_capacitance", "fall_capacitance",
                  "max_transition", "min_transition", "max_capacitance", "min_capacitance",
                  "max_fanout", "fanout_load", "related_power_pin", "related_ground_pin", "bus_type"}


class Arc:
    def __init__(self, pin, related, timing_type, tables, line):
        self.pin = pin
        self.related = related
        self.timing_type = timing_type
        self.kind, self.clock_edge = TIMING_TYPES[timing_type]
        self.tables = tables
        self.line = line


def read_view(path, cell_name):
    library = parse_liberty(path)
    # The tile's session works in ps and fF, as the kit does.
    time_unit = library.attribute("time_unit")
    if (time_unit or "").strip().lower() != "1ps":
        raise InputError(f"{path}: time_unit {time_unit!r}, not 1ps")
    loads = [[arg.lower() for arg in args] for key, args, _ in library.complex if key == "capacitive_load_unit"]
    if loads != [["1", "ff"]]:
        raise InputError(f"{path}: capacitive_load_unit {loads}, not (1,ff)")

    templates = {}
    cells = []
    for group in library.groups:
        if group.kind == "lu_table_template":
            templates[group.name()] = Template(group)
        elif group.kind == "cell":
            cells.append(group)
        elif group.kind not in LIBRARY_GROUPS_IGNORED:
            raise InputError(f"{path} line {group.line}: unknown library group {group.kind}")
    if len(cells) != 1 or cells[0].name() != cell_name:
        raise InputError(f"{path}: expected the one cell {cell_name}, found {[cell.name() for cell in cells]}")
    cell = cells[0]
    for key, _, line in cell.simple:
        if key not in CELL_ATTRIBUTES:
            raise InputError(f"{path} line {line}: unknown cell attribute {key}")
    if cell.complex:
        raise InputError(f"{path} line {cell.complex[0][2]}: unknown cell attribute {cell.complex[0][0]}")

    pins = {}
    arcs = []
    for group in cell.groups:
        if group.kind == "bus":
            check_pin_attributes(path, group)
            for member in group.groups:
                if member.kind != "pin":
                    raise InputError(f"{path} line {member.line}: unknown group {member.kind} in bus {group.name()}")
                read_pin(path, member, templates, pins, arcs)
        elif group.kind == "pin":
            read_pin(path, group, templates, pins, arcs)
        elif group.kind not in ("pg_pin", "leakage_power"):
            raise InputError(f"{path} line {group.line}: unknown group {group.kind} in cell {cell_name}")
    return pins, arcs


def check_pin_attributes(path, group):
    for key, _, line in group.simple:
        if key not in PIN_ATTRIBUTES:
            raise InputError(f"{path} line {line}: unknown attribute {key} of {group.kind} {group.name()}")
    if group.complex:
        raise InputError(f"{path} line {group.complex[0][2]}: unknown attribute {group.complex[0][0]}")


def read_pin(path, group, templates, pins, arcs):
    name = group.name()
    check_pin_attributes(path, group)
    if name in pins:
        raise InputError(f"{path} line {group.line}: pin {name} twice")
    pins[name] = group.attribute("direction")
    for timing in group.groups:
        if timing.kind == "internal_power":
            continue
        if timing.kind != "timing":
            raise InputError(f"{path} line {timing.line}: unknown group {timing.kind} in pin {name}")
        related = timing.attribute("related_pin")
        timing_type = timing.attribute("timing_type")
        for key, _, line in timing.simple:
            if key not in ("related_pin", "timing_type", "timing_sense"):
                raise InputError(f"{path} line {line}: unknown timing attribute {key} of pin {name}")
        if timing.complex:
            raise InputError(f"{path} line {timing.complex[0][2]}: unknown timing attribute {timing.complex[0][0]}")
        if timing_type not in TIMING_TYPES:
            raise InputError(f"{path} line {timing.line}: unknown timing_type {timing_type} of pin {name}")
        kind = TIMING_TYPES[timing_type][0]
        if related is None and not kind.startswith("clock_"):
            raise InputError(f"{path} line {timing.line}: {timing_type} of pin {name} without related_pin")
        tables = {}
        for table in timing.groups:
            if table.kind in IGNORED_TABLES:
                continue
            if table.kind not in TABLES[kind] or table.kind in tables:
                raise InputError(f"{path} line {table.line}: unknown or repeated table {table.kind} in {timing_type} of {name}")
            tables[table.kind] = Table(table, templates)
        arcs.append(Arc(name, related, timing_type, tables, timing.line))


# TILE TIMING
COLUMNS = ["kind", "pin", "edge", "clock_rise", "clock_fall", "data_transition", "value", "role", "clock_edge", "point"]
KINDS = {"setup", "hold", "late", "early", "load", "clock_earliest", "clock_latest", "ocv_earliest", "ocv_latest"}


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: {text!r} is not a number") from None


def read_tile(path):
    lines = Path(path).read_text().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    header = {}
    for position, key in enumerate(("corner", "clock", "period")):
        fields = lines[position].split("\t") if len(lines) > position else []
        if not fields or fields[0] != key:
            raise InputError(f"{path} line {position + 1}: unparsed header, expected {key}")
        header[key] = fields[1:]
    if len(lines) < 5 or lines[3].split("\t") != COLUMNS:
        raise InputError(f"{path} line 4: unparsed column header")
    if len(header["clock"]) != 3 or len(header["corner"]) != 1 or len(header["period"]) != 1:
        raise InputError(f"{path}: unparsed header")
    end = lines[-1].split("\t")
    if len(end) != 2 or end[0] != "end":
        raise InputError(f"{path}: no end line, so the session did not finish")
    records = []
    for index, line in enumerate(lines[4:-1], 5):
        where = f"{path} line {index}"
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or fields[0] not in KINDS or fields[2] not in ("rise", "fall", "-"):
            raise InputError(f"{where}: unparsed line {line!r}")
        record = dict(zip(COLUMNS, fields))
        record["clock_rise"] = number(record["clock_rise"], where)
        record["clock_fall"] = number(record["clock_fall"], where)
        if record["data_transition"] != "-":
            record["data_transition"] = number(record["data_transition"], where)
        record["value"] = None if record["value"] == "-" else number(record["value"], where)
        record["where"] = where
        records.append(record)
    if str(len(records)) != end[1]:
        raise InputError(f"{path}: {len(records)} lines where the end line counts {end[1]}")
    return header, records


# TOP DERATES
# The global cell delay derates of the parent's SDC, or those on the tile's
# cell where it has its own. A derate line of another form, or one on
# objects that may be the tile under another name, stops the check.
DERATE = re.compile(r"set_timing_derate[ \t]+-(early|late)[ \t]+([0-9.]+)[ \t]+-(cell_delay|net_delay|cell_check)[ \t]*(.*?)[ \t]*")


def top_derates(path):
    derates = {}
    tile_derates = {}
    for line_number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if line.startswith("#") or "set_timing_derate" not in line:
            continue
        match = DERATE.fullmatch(line)
        if not match:
            raise InputError(f"{path} line {line_number}: unparsed derate {line!r}")
        side, factor, kind, objects = match.groups()
        if kind != "cell_delay":
            continue
        if not objects:
            derates.setdefault(side, []).append(float(factor))
        elif "mlp_tile" in objects:
            tile_derates.setdefault(side, []).append(float(factor))
        elif "tile" in objects:
            raise InputError(f"{path} line {line_number}: a derate on {objects}, which may be the tile")
    derates.update(tile_derates)
    for side in ("early", "late"):
        if len(derates.get(side, [])) != 1:
            raise InputError(f"{path}: no single -{side} -cell_delay derate ({derates.get(side)})")
    return derates["early"][0], derates["late"][0]


# COMPARISON
def compare(view_path, tile_paths, cell, corner, band, input_bound, sdc):
    early_factor, late_factor = top_derates(sdc)
    pins, arcs = read_view(view_path, cell)
    records = []
    clock_port = None
    for path in tile_paths:
        header, found = read_tile(path)
        if header["corner"][0] != corner:
            raise InputError(f"{path}: corner {header['corner'][0]}, not {corner}")
        if clock_port not in (None, header["clock"][0]):
            raise InputError(f"{path}: clock port {header['clock'][0]}, not {clock_port}")
        clock_port = header["clock"][0]
        records += found

    # Coverage
    ends = {(band[0], band[1]), (band[2], band[3])}
    measured = {(record["clock_rise"], record["clock_fall"]) for record in records}
    if measured != ends:
        raise InputError(f"the tile was measured at clock transitions {sorted(measured)}, not at {sorted(ends)}")
    conditions = {}
    for record in records:
        if record["kind"] in ("setup", "hold"):
            key = (record["pin"], record["edge"], record["kind"])
            conditions.setdefault(key, set()).add(
                (record["clock_rise"], record["clock_fall"], record["data_transition"]))
    wanted = {(rise, fall, transition) for rise, fall in ends for transition in (0.0, input_bound)}
    for key, found in conditions.items():
        if found != wanted:
            raise InputError(f"{' '.join(key)} measured at {sorted(found)}, not at {sorted(wanted)}")
    for record in records:
        if record["kind"].startswith("ocv_"):
            ratio = record["value"]
            if (record["kind"] == "ocv_latest" and ratio < 1.001) or (record["kind"] == "ocv_earliest" and ratio > 0.999):
                raise InputError(f"{record['where']}: clock latency ratio {ratio}, so the session ran without OCV")

    # View arcs by pin, kind and clock edge
    by_key = {}
    for arc in arcs:
        if not arc.kind.startswith("clock_") and arc.related != clock_port:
            raise InputError(f"{view_path} line {arc.line}: arc of {arc.pin} related to {arc.related}, not {clock_port}")
        if arc.kind.startswith("clock_") and arc.pin != clock_port:
            raise InputError(f"{view_path} line {arc.line}: {arc.timing_type} on {arc.pin}, not on {clock_port}")
        by_key.setdefault((arc.pin, arc.kind, arc.clock_edge), []).append(arc)
    for key, found in by_key.items():
        if key[1] in ("clock_earliest", "clock_latest") and len(found) > 1:
            raise InputError(f"{view_path}: {len(found)} {found[0].timing_type} arcs of {key[0]}")
    tile_pins = {record["pin"] for record in records}
    for pin in pins:
        if pin not in tile_pins and pin != clock_port and by_key_has_pin(by_key, pin):
            raise InputError(f"{view_path}: pin {pin} has arcs but is no port of the measured tile")

    loads = {record["pin"]: record["value"] for record in records if record["kind"] == "load"}
    worst = {}
    used = set()
    rows = []
    for record in records:
        kind = record["kind"]
        if kind not in ("setup", "hold", "late", "early"):
            continue
        pin, edge = record["pin"], record["edge"]
        key = (pin, edge, kind)
        worst.setdefault(key, None)
        if record["value"] is None:
            continue
        clock_edge = record["clock_edge"]
        if clock_edge not in ("rise", "fall"):
            raise InputError(f"{record['where']}: unknown clock edge {clock_edge}")
        clock_transition = record["clock_rise"] if clock_edge == "rise" else record["clock_fall"]
        view_kind = "delay" if kind in ("late", "early") else kind
        found = by_key.get((pin, view_kind, clock_edge), [])
        table_name = TABLES[view_kind][0 if edge == "rise" else 1]
        tables = [arc.tables[table_name] for arc in found if table_name in arc.tables]
        for arc in found:
            used.add(id(arc))
        if not tables:
            worst[key] = {"record": record, "view": None, "optimism": None}
            continue
        if view_kind == "delay":
            if pin not in loads:
                raise InputError(f"{record['where']}: no load line for output {pin}")
            # The parent's late path takes the longest of parallel arcs, its
            # early path the shortest.
            point = {"input_net_transition": clock_transition, "total_output_net_capacitance": loads[pin]}
            delays = [table.value(point) for table in tables]
            if kind == "late":
                view = late_factor * max(delays)
                optimism = record["value"] - view
            else:
                view = early_factor * min(delays)
                optimism = view - record["value"]
        else:
            point = {"related_pin_transition": clock_transition,
                     "constrained_pin_transition": record["data_transition"]}
            view = max(table.value(point) for table in tables)
            optimism = record["value"] - view
        entry = {"record": record, "view": view, "optimism": optimism}
        if worst[key] is None or worst[key]["optimism"] is None or optimism > worst[key]["optimism"]:
            worst[key] = entry

    # Report
    optimistic = []
    missing = []
    for key, entry in worst.items():
        pin, edge, kind = key
        if entry is None:
            continue
        record = entry["record"]
        transition = record["data_transition"]
        condition = f"clk {record['clock_rise']:g}/{record['clock_fall']:g}" + (
            f" data {transition:g}" if transition != "-" else f" load {loads.get(pin, 0):g}")
        if entry["view"] is None:
            status = "MISSING"
            missing.append(key)
            rows.append([pin, edge, kind, "-", f"{record['value']:.3f}", "-", condition, record["point"], status])
            continue
        status = "OPTIMISTIC" if entry["optimism"] > TOLERANCE else "ok"
        if status != "ok":
            optimistic.append((entry["optimism"], key))
        rows.append([pin, edge, kind, f"{entry['view']:.3f}", f"{record['value']:.3f}",
                     f"{entry['optimism']:.3f}", condition, record["point"], status])
    listed = []
    for arc in arcs:
        if arc.kind.startswith("clock_") or id(arc) in used:
            continue
        listed.append([arc.pin, "-", arc.timing_type, "-", "-", "-", "-", "-", "no path in the tile"])
    clock_rows = []
    for record in records:
        if record["kind"] not in ("clock_earliest", "clock_latest"):
            continue
        found = by_key.get((clock_port, record["kind"], "-"), [])
        table_name = "cell_rise" if record["edge"] == "rise" else "cell_fall"
        tables = [arc.tables[table_name] for arc in found if table_name in arc.tables]
        transition = record["clock_rise"] if record["edge"] == "rise" else record["clock_fall"]
        view = f"{tables[0].value({'input_net_transition': transition}):.3f}" if tables else "-"
        clock_rows.append([clock_port, record["edge"], record["kind"], view, f"{record['value']:.3f}", "-",
                           f"clk {record['clock_rise']:g}/{record['clock_fall']:g}", "register clock pins",
                           "information"])

    if optimistic or missing:
        parts = []
        if optimistic:
            size, (pin, edge, kind) = max(optimistic)
            parts.append(f"{len(optimistic)} arcs optimistic by up to {size:.1f} ps (worst {pin} {kind} {edge})")
        if missing:
            pin, edge, kind = sorted(missing)[0]
            parts.append(f"{len(missing)} arcs missing (first {pin} {kind} {edge})")
        verdict = f"VIEW ARCS FAIL {cell} {corner}: " + ", ".join(parts)
    else:
        verdict = f"VIEW ARCS PASS {cell} {corner}"
    header = [f"# {cell} {corner}: view {view_path}",
              f"# tile timing {' '.join(str(path) for path in tile_paths)}",
              f"# clock-to-output view delays scaled by the top's derates: late {late_factor:g}, early {early_factor:g}",
              f"# optimism = tile requirement - view value for setup, hold and late; view - tile for early; limit {TOLERANCE:g} ps",
              "\t".join(["pin", "edge", "kind", "view", "tile", "optimism", "condition", "point", "status"])]
    body = ["\t".join(row) for row in rows + clock_rows + listed]
    return verdict, bool(optimistic or missing), "\n".join(header + body + [verdict]) + "\n"


def by_key_has_pin(by_key, pin):
    return any(key[0] == pin for key in by_key)


def main():
    parser = argparse.ArgumentParser(description="Compare the arcs of a Liberty timing view with the block's own timing.")
    parser.add_argument("--view", required=True, help="Liberty view of the corner")
    parser.add_argument("--tile", required=True, nargs="+", help="tables of view_arcs.tcl, one per clock transition")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--clock", required=True,
                        help="fastest rise, fastest fall, slowest rise and slowest fall of the clock in ps")
    parser.add_argument("--input", required=True, type=float, help="bound of the data input transition in ps")
    parser.add_argument("--top-sdc", required=True, help="the parent's SDC, read for its cell delay derates")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        band = [float(value) for value in args.clock.split()]
        if len(band) != 4:
            raise ValueError
    except ValueError:
        print(f"VIEW ARCS FAIL {args.cell} {args.corner}: --clock needs four transitions, got {args.clock!r}")
        return 2
    try:
        for path in [args.view, args.top_sdc] + args.tile:
            if not Path(path).is_file():
                raise InputError(f"{path}: no such file")
        verdict, failed, report = compare(args.view, args.tile, args.cell, args.corner, band, args.input, args.top_sdc)
    except InputError as error:
        print(f"VIEW ARCS FAIL {args.cell} {args.corner}: {error}")
        return 2
    Path(args.report).write_text(report)
    print(verdict)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
