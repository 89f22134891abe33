#!/usr/bin/env python3
import argparse
import fnmatch
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_MODELS = Path("/opt/orfs/flow/platforms/asap7/verilog/stdcell")
CELL_FILES = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "empty.v",
]
CLOCKS = ("clk", "aclk")
RESETS = ("rst_n", "aresetn")
PERIOD_NS = 10.0
CLOCK_TO_OUTPUT_NS = 0.01

INSTANCE = re.compile(r"^(\s*)([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;", re.M)
OUTPUT_PIN = re.compile(r"\.QN\(\s*((?:\\\S+\s)|[^()]*?)\s*\)")


class CheckError(Exception):
    pass


def plain(name):
    return name.lstrip("\\").strip().replace("\\", "")


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.cells = {}


def read_netlist(path):
    text = path.read_text()
    modules = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.M | re.S):
        module = Module(match.group(1))
        body = match.group(0)
        for port in PORT.finditer(body):
            width = 1 if port.group(2) is None else abs(int(port.group(2)) - int(port.group(3))) + 1
            module.ports[plain(port.group(4))] = (port.group(1), width)
        for instance in INSTANCE.finditer(body):
            if instance.group(2) in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            module.cells[plain(instance.group(3))] = instance.group(2)
        modules[module.name] = module
    if not modules:
        raise CheckError(f"{path}: no module found")
    return text, modules


# Every Vt is simulated with the RVT model, the only one the platform ships,
# and the logic is the same in each. Each scan flop's QN gets a small delay:
# the clock network stays at zero delay, so without it a flop behind a deeper
# clock branch can capture its neighbour's new value in the same time step.
def prepare_netlist(text, target):
    text = re.sub(r"^(\s*[A-Za-z0-9]+_ASAP7_75t_)(?:L|SL)(\s)", r"\1R\2", text, flags=re.M)
    output = []
    position = 0
    for match in re.finditer(r"^module\s+\S+\s*\(.*?\);\n(.*?)^endmodule", text, re.M | re.S):
        body_start = match.start(1)
        output.append(text[position:body_start])
        body = match.group(1)
        declarations = []
        assignments = []

        def delay_output(statement):
            def replace(pin):
                expression = pin.group(1).strip()
                if not expression:
                    return pin.group(0)
                net = f"scan_shift_qn_{len(declarations)}"
                declarations.append(f" wire {net};\n")
                if expression.startswith("\\"):
                    expression += " "
                assignments.append(f" assign #{CLOCK_TO_OUTPUT_NS} {expression} = {net};\n")
                return f".QN({net})"
            return OUTPUT_PIN.sub(replace, statement.group(0))

        body = re.sub(r"^\s*SDFH\w+\s+(?:\\\S+|\S+)\s*\(.*?\);", delay_output, body, flags=re.M | re.S)
        output.append("".join(declarations))
        output.append(body)
        output.append("".join(assignments))
        output.append("endmodule")
        position = match.end()
    output.append(text[position:])
    target.write_text("`timescale 1ns/1ps\n" + "".join(output))


# CHAINS
def read_chains(path):
    chains = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["chain", "position", "kind", "name"]:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise CheckError(f"{path}:{number}: expected four columns")
            chain, position, kind, name = int(fields[0]), int(fields[1]), fields[2], fields[3]
            rows = chains.setdefault(chain, [])
            if position != len(rows):
                raise CheckError(f"{path}:{number}: chain {chain} position {position} out of order")
            if kind == "flop":
                rows.append(("flop", plain(name)))
            elif kind == "tile":
                instance, index = name.rsplit(" ", 1)
                rows.append(("tile", (plain(instance), int(index))))
            else:
                raise CheckError(f"{path}:{number}: unknown kind '{kind}'")
    if sorted(chains) != list(range(len(chains))):
        raise CheckError(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    return chains


# Every stage is an SDFH whose QN drives the next SI directly, so a chain of n
# flops delays by n cycles and inverts when n is odd. A block's chain counts
# with its own length wherever the chain file places it.
def chain_length(chain, rows, module, blocks, problems):
    length = 0
    parts = []
    flops = 0
    for kind, item in rows:
        if kind == "flop":
            cell = module.cells.get(item)
            if cell is None:
                problems.append(f"chain {chain}: {item} is not in {module.name}")
            elif not cell.startswith("SDFH"):
                problems.append(f"chain {chain}: {item} is a {cell}")
            length += 1
            flops += 1
        else:
            instance, index = item
            cell = module.cells.get(instance)
            if cell not in blocks:
                problems.append(f"chain {chain}: tile {instance} is a {cell}, which has no chain file")
                continue
            block_module, block_chains = blocks[cell]
            if index not in block_chains:
                problems.append(f"chain {chain}: {cell} has no chain {index}")
                continue
            if flops:
                parts.append(f"{flops} flops")
                flops = 0
            parts.append(f"{cell} chain {index} of {len(block_chains[index])}")
            length += len(block_chains[index])
    if not parts:
        return length, ""
    if flops:
        parts.append(f"{flops} flops")
    return length, ", then ".join(parts) + "  "


def unchained_flops(module, chains, allowed, problems):
    chained = {item for rows in chains.values() for kind, item in rows if kind == "flop"}
    left_out = sorted(name for name, cell in module.cells.items() if cell.startswith("SDFH") and name not in chained)
    for name in left_out:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in allowed):
            print(f"note: {module.name} {name} is on no chain, as expected")
        else:
            problems.append(f"{module.name} {name} is a scan flop on no chain")


# STIMULUS
def chain_pattern(generator, cycles):
    bits = []
    while len(bits) < cycles:
        bits.extend([0, 0, 1, 1] * 4)
        bits.extend(generator.getrandbits(1) for _ in range(48))
    return bits[:cycles]


def write_testbench(path, design, ports, chains, cycles, stimulus_file, response_file):
    inputs = [name for name, (direction, _) in ports.items() if direction == "input"]
    held = {"scan_en": "1'b1"}
    held.update({name: "1'b1" for name in RESETS})
    clocks = [name for name in CLOCKS if name in ports]
    zero = "'0"
    connections = []
    for name in ports:
        if name in clocks or name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif name in inputs:
            connections.append(f"    .{name}({held.get(name, zero)})")
    connections = ",\n".join(connections)
    half = PERIOD_NS / 2
    path.write_text(f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg {", ".join(clocks)};
  reg [{chains - 1}:0] scan_in;
  wire [{chains - 1}:0] scan_out;
  reg [{chains - 1}:0] stimulus [0:{cycles - 1}];
  integer cycle;
  integer response;

  {design} dut (
{connections}
  );

  // Both clocks run together, as in shift mode. Each cycle applies scan_in
  // and strobes scan_out in the low phase, before the rising edge.
  initial begin
    $readmemb("{stimulus_file}", stimulus);
    response = $fopen("{response_file}", "w");
    {" ".join(f"{name} = 1'b0;" for name in clocks)}
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #{half};
      $fdisplay(response, "%b", scan_out);
      {" ".join(f"{name} = 1'b1;" for name in clocks)}
      #{half};
      {" ".join(f"{name} = 1'b0;" for name in clocks)}
    end
    $fclose(response);
    $finish;
  end
endmodule
""")


# TOOLS
def run(command, log, timeout, cwd):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} passed its time-out of {timeout} s (log {log})")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} failed with exit code {result.returncode} (log {log})")


# A database is written out as a netlist first.
def netlist_file(path, out, timeout):
    if path.suffix != ".odb":
        return path
    if shutil.which("openroad") is None:
        raise CheckError("missing tool openroad")
    target = out / f"{path.stem}.v"
    target.unlink(missing_ok=True)
    script = out / f"write_{path.stem}.tcl"
    script.write_text(f"read_db {path.resolve()}\nwrite_verilog {target}\n")
    run(["openroad", "-exit", "-no_splash", "-threads", "1", str(script)], out / f"write_{path.stem}.log", timeout, out)
    if not target.is_file():
        raise CheckError(f"openroad wrote no netlist from {path}")
    return target


# COMPARISON
# For the report only: the shortest delay and polarity that explain every
# known bit seen, at least 16 of them.
def seen_delay(inputs, outputs):
    for delay in range(len(outputs) - 16):
        for inverted in (0, 1):
            compared = 0
            for cycle in range(delay, len(outputs)):
                if outputs[cycle] not in "01":
                    continue
                if int(outputs[cycle]) != inputs[cycle - delay] ^ inverted:
                    break
                compared += 1
            else:
                if compared >= 16:
                    return delay, inverted
    return None


def check(arguments):
    out = Path(arguments.out).resolve()
    files = [Path(arguments.netlist), Path(arguments.chains)] + [Path(name) for block in arguments.block for name in block]
    files += [Path(name) for name in arguments.model]
    files += [CELL_MODELS / name for name in CELL_FILES]
    for name in files:
        if not name.is_file():
            raise CheckError(f"missing file {name}")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"missing tool {tool}")
    out.mkdir(parents=True, exist_ok=True)

    # LEVEL AND BLOCKS
    level_netlist = netlist_file(Path(arguments.netlist), out, arguments.timeout)
    text, modules = read_netlist(level_netlist)
    if len(modules) != 1:
        raise CheckError(f"{level_netlist}: expected one module, found {', '.join(modules)}")
    design = next(iter(modules.values()))
    netlists = [(level_netlist, text)]
    blocks = {}
    for block_netlist, block_chains in arguments.block:
        block_netlist = netlist_file(Path(block_netlist), out, arguments.timeout)
        block_text, block_modules = read_netlist(block_netlist)
        for block_module in block_modules.values():
            blocks[block_module.name] = (block_module, read_chains(block_chains))
        netlists.append((block_netlist, block_text))
    chains = read_chains(arguments.chains)
    if not chains:
        raise CheckError(f"{arguments.chains} holds no chain")

    # EXPECTED LENGTHS
    problems = []
    if design.ports.get("scan_in", ("", 0))[1] != len(chains) or design.ports.get("scan_out", ("", 0))[1] != len(chains):
        problems.append(f"{design.name} has scan_in and scan_out of width {design.ports.get('scan_in', ('', 0))[1]} "
                        f"and {design.ports.get('scan_out', ('', 0))[1]}, the chain file {len(chains)} chains")
    if "scan_en" not in design.ports:
        problems.append(f"{design.name} has no scan_en")
    if not any(name in design.ports for name in CLOCKS):
        problems.append(f"{design.name} has none of the clocks {', '.join(CLOCKS)}")
    lengths = {}
    parts = {}
    for chain, rows in chains.items():
        lengths[chain], parts[chain] = chain_length(chain, rows, design, blocks, problems)
    unchained_flops(design, chains, arguments.unchained, problems)
    for block_module, block_chains in blocks.values():
        unchained_flops(block_module, block_chains, arguments.unchained, problems)
    if problems:
        for problem in problems:
            print(f"error: {problem}")
        raise CheckError("the chain files do not match the netlists")

    # STIMULUS
    longest = max(lengths.values())
    cycles = 2 * longest + 64
    generator = random.Random(arguments.seed)
    patterns = [chain_pattern(generator, cycles) for _ in chains]
    stimulus = out / "stimulus.txt"
    with open(stimulus, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(len(chains)))) + "\n")

    # BUILD AND RUN
    sources = []
    for index, (path, netlist_text) in enumerate(netlists):
        target = out / f"netlist{index}_{path.name}"
        prepare_netlist(netlist_text, target)
        sources.append(str(target))
    testbench = out / "scan_shift_tb.v"
    response = out / "response.txt"
    response.unlink(missing_ok=True)
    write_testbench(testbench, design.name, design.ports, len(chains), cycles, stimulus, response)
    started = time.monotonic()
    run(["iverilog", "-g2012", "-gno-specify", "-o", str(out / "scan_shift.vvp"), "-s", "scan_shift_tb", str(testbench)]
        + sources + [str(Path(name).resolve()) for name in arguments.model] + [str(CELL_MODELS / name) for name in CELL_FILES],
        out / "compile.log", arguments.timeout, out)
    compiled = time.monotonic()
    run(["vvp", "-n", str(out / "scan_shift.vvp")], out / "simulate.log", arguments.timeout, out)
    simulated = time.monotonic()
    print(f"{design.name}: {len(chains)} chains, {cycles} shift cycles, "
          f"compile {compiled - started:.0f} s, simulation {simulated - compiled:.0f} s")

    # COMPARE
    lines = response.read_text().split()
    if len(lines) != cycles or any(len(line) != len(chains) for line in lines):
        raise CheckError(f"{response} holds {len(lines)} strobes, not {cycles}")
    failed = 0
    for chain in sorted(chains):
        length = lengths[chain]
        inverted = length % 2
        outputs = "".join(line[len(chains) - 1 - chain] for line in lines)
        inputs = patterns[chain]
        mismatches = 0
        unknown = 0
        first = None
        for cycle in range(length, cycles):
            seen = outputs[cycle]
            if seen not in "01":
                unknown += 1
            elif int(seen) != inputs[cycle - length] ^ inverted:
                mismatches += 1
            else:
                continue
            if first is None:
                first = cycle
        passed = mismatches == 0 and unknown == 0
        failed += not passed
        print(f"chain {chain:2d}  length {length:5d}  {parts[chain]}{'inverting' if inverted else 'true     '}  "
              f"compared {cycles - length:5d}  mismatches {mismatches:5d}  unknown {unknown:5d}  "
              f"{'PASS' if passed else 'FAIL'}")
        if not passed:
            seen = seen_delay(inputs, outputs)
            description = "no delay and polarity explain the output" if seen is None else \
                f"the output fits a delay of {seen[0]}, {'inverting' if seen[1] else 'true'}"
            print(f"  first bad strobe at cycle {first}, and {description}")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="Flush every scan chain of a gate netlist in Icarus.")
    parser.add_argument("--netlist", required=True, help="gate netlist or database (.odb) of the level")
    parser.add_argument("--chains", required=True, help="scan_chains.tsv of the same run")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("NETLIST", "CHAINS"),
                        help="netlist and chain file of a hardened block that the level instantiates")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--unchained", action="append", default=["*synchronizer.first_stage$*"],
                        help="scan flops allowed on no chain (glob), besides the synchronizers' first stages")
    parser.add_argument("--out", default=str(ROOT / "build" / "scan_shift" / "run"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    arguments = parser.parse_args()
    try:
        passed = check(arguments)
    except (CheckError, OSError, ValueError) as error:
        print(f"error: {error}")
        print("SCAN FAIL")
        return 1
    print("SCAN PASS" if passed else "SCAN FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
