#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift_sim.py   Flush a pattern through every scan chain
# ----------------------------------------------------------------------

import argparse
import json
import os
import pathlib
import random
import re
import subprocess
import sys
import tomllib

ROOT               = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME          = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS        = FLOW_HOME / "platforms/asap7/verilog/stdcell"
THRESHOLD_FLAVOURS = ("R", "L", "SL")
BUFFER_CELL        = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_\w+$")
INVERTER_CELL      = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_CELL          = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
AND_CELL           = re.compile(r"^AND2\w*_ASAP7_75t_\w+$")
PHYSICAL_CELL      = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
CHAINS             = 16

# ----------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------

def clean(name):
    return re.sub(r"\s+", "", name.strip()).lstrip("\\")


def read_netlist(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    match = re.search(r"\bmodule\s+\\?%s\b(.*?)\bendmodule" % re.escape(top), text, re.S)
    if not match:
        sys.exit(f"{path}: no module {top}")
    ports = []
    instances = []
    aliases = []
    for statement in match.group(1).split(";")[1:]:
        statement = statement.strip()
        head = statement.split(None, 1)[0] if statement else ""
        if head in ("input", "output", "inout"):
            found = re.match(r"(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
            for name in found.group(5).split(","):
                ports.append((found.group(1), clean(name), found.group(3), found.group(4)))
        elif head == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            aliases.append((clean(left), clean(right)))
        elif head and head not in ("wire", "reg", "supply0", "supply1"):
            found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not found:
                continue
            pins = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", found.group(3))}
            instances.append((found.group(1), clean(found.group(2)), pins))
    return ports, instances, aliases


# Nets that assign statements join
class Nets:
    def __init__(self, aliases):
        self.parent = {}
        for left, right in aliases:
            self.parent[self.find(left)] = self.find(right)

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net


# ----------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------

def trace_chains(instances, aliases):
    nets = Nets(aliases)
    # scan_mode and the nets that buffer it
    mode_nets = {nets.find("scan_mode")}
    grown = True
    while grown:
        grown = False
        for cell, name, pins in instances:
            if BUFFER_CELL.match(cell) and nets.find(pins.get("A", "")) in mode_nets and nets.find(pins.get("Y", "")) not in mode_nets:
                mode_nets.add(nets.find(pins["Y"]))
                grown = True

    # A chain passes an AND gate whose other input is scan_mode
    loads = {}
    for cell, name, pins in instances:
        if AND_CELL.match(cell) and {"A", "B", "Y"} <= pins.keys():
            inputs = [nets.find(pins["A"]), nets.find(pins["B"])]
            for data, mode in (inputs, inputs[::-1]):
                if mode in mode_nets and data not in mode_nets:
                    loads.setdefault(data, []).append(("buffer", name, nets.find(pins["Y"]), False))
        elif BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell):
            if "A" in pins and "Y" in pins:
                loads.setdefault(nets.find(pins["A"]), []).append(("buffer", name, nets.find(pins["Y"]), bool(INVERTER_CELL.match(cell))))
        elif SCAN_CELL.match(cell) and "SI" in pins:
            loads.setdefault(nets.find(pins["SI"]), []).append(("flop", name, nets.find(pins.get("QN", "")), True))
    ends = {nets.find(f"scan_out[{index}]"): index for index in range(CHAINS)}

    def next_stops(net):
        stops = []
        queue = [(net, False)]
        seen = set()
        while queue:
            current, inverted = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in ends:
                stops.append(("port", ends[current], current, inverted))
            for kind, name, output, inverts in loads.get(current, []):
                if kind == "flop":
                    stops.append((kind, name, output, inverted))
                else:
                    queue.append((output, inverted ^ inverts))
        return stops

    chains = []
    for index in range(CHAINS):
        flops = []
        inversions = 0
        net = nets.find(f"scan_in[{index}]")
        problem = None
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                problem = f"after {flops[-1] if flops else f'scan_in[{index}]'} the chain reaches {len(stops)} scan inputs or ports"
                break
            kind, name, net, inverted = stops[0]
            inversions += inverted
            if kind == "port":
                if name != index:
                    problem = f"ends on scan_out[{name}]"
                break
            if name in flops or len(flops) > 100000:
                problem = f"loops back to {name}"
                break
            flops.append(name)
            inversions += 1
        chains.append({"index": index, "flops": flops, "inverted": inversions % 2, "problem": problem})
    return chains


# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

# Copies of the kit's cell models for every threshold flavour
def cell_library(out):
    sources = sorted(CELL_MODELS.glob("asap7sc7p5t_*.v")) + [CELL_MODELS / "empty.v"]
    if not all(path.exists() for path in sources):
        sys.exit(f"cell models missing under {CELL_MODELS}")
    library = []
    for flavour in THRESHOLD_FLAVOURS:
        text = "\n".join(path.read_text() for path in sources)
        if flavour != "R":
            text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
        # Scan flops get 10 ps of clock to output, so that a flop behind a
        # deeper branch of the zero-delay clock tree cannot take its
        # neighbour's new value at the same edge.
        text = re.sub(r"buf \(QN, int_fwire_IQN\);", "buf #0.01 (QN, int_fwire_IQN);", text)
        target = out / f"cells_{flavour}.v"
        target.write_text(text)
        library.append(target)
    return library


# Empty modules for macros, which shift mode never reads
def shell_modules(instances, library, out):
    known = set()
    for path in library:
        known.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    shells = {}
    for cell, _, pins in instances:
        if cell in known:
            continue
        if not (PHYSICAL_CELL.match(cell) or cell.startswith("fakeregfile")):
            sys.exit(f"no simulation model for cell {cell}")
        widths = shells.setdefault(cell, {})
        for pin, net in pins.items():
            widths[pin] = max(widths.get(pin, 1), net.count(",") + 1 if net.startswith("{") else 1)
    target = out / "shells.v"
    target.write_text("".join(
        f"module {cell} ({', '.join(sorted(widths))});\n"
        + "".join(f"  input [{width - 1}:0] {pin};\n" for pin, width in sorted(widths.items()))
        + "endmodule\n"
        for cell, widths in sorted(shells.items())))
    return target


def testbench(top, ports, cycles, out):
    held = {"scan_mode": "1'b1", "scan_en": "1'b1", "rst_core_n": "1'b1", "rst_d2d_n": "1'b1", "rst_ring_n": "1'b1"}
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;", "  reg scan_clk = 1'b0;", f"  reg [{CHAINS - 1}:0] scan_in;",
             f"  wire [{CHAINS - 1}:0] scan_out;", f"  reg [{CHAINS - 1}:0] pattern [0:{cycles - 1}];", "  integer cycle;"]
    connections = []
    # Every other input, functional clocks included, takes a new random
    # value each cycle. The shift constraints drop hold checks into D
    # pins from other domains because a scan flip-flop ignores D while
    # scan_en is 1, and a chain that returns its pattern under moving D
    # pins shows that.
    randomised = []
    for direction, name, msb, lsb in ports:
        width = 1 if msb is None else abs(int(msb) - int(lsb)) + 1
        if name in ("scan_clk", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "output":
            lines.append(f"  wire [{width - 1}:0] unused_{name};")
            connections.append(f".{name}(unused_{name})")
        elif name in held:
            connections.append(f".{name}({held[name]})")
        else:
            lines.append(f"  reg [{width - 1}:0] random_{name};")
            connections.append(f".{name}(random_{name})")
            randomised.append((name, width))
    moves = [f"      random_{name} = {{{', '.join(['$urandom'] * ((width + 31) // 32))}}};" for name, width in randomised]
    lines += [f"  {top} dut ({', '.join(connections)});",
              "  initial begin",
              '    $readmemb("pattern.mem", pattern);',
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      scan_in = pattern[cycle];",
              *moves,
              "      #5 scan_clk = 1'b1;",
              '      #2 $display("OUT %b", scan_out);',
              "      #3 scan_clk = 1'b0;",
              "    end",
              "    $finish;",
              "  end",
              "endmodule"]
    target = out / "scan_shift_tb.v"
    target.write_text("\n".join(lines) + "\n")
    return target


def netlist_from_database(database, out):
    netlist = out / (database.stem + ".v")
    script = out / "write_netlist.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                         capture_output=True, text=True)
    if run.returncode != 0 or not netlist.exists():
        sys.exit(f"openroad could not write the netlist of {database}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    return netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", nargs="?", help="netlist (.v) or database (.odb); default: the configuration's final database")
    parser.add_argument("--top", default=json.loads((ROOT / "design.json").read_text())["top"])
    parser.add_argument("--out", default=str(ROOT / "build/dft/scan_shift"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--extra", type=int, default=128, help="pattern bits beyond the longest chain")
    args = parser.parse_args()

    top = args.top
    if args.design:
        design = pathlib.Path(args.design).resolve()
    else:
        config = tomllib.loads((ROOT / "signoff/sanok_rcu.toml").read_text())
        design = ROOT / config["files"]["odb"]
    if not design.exists():
        sys.exit(f"{design} does not exist")
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    netlist = netlist_from_database(design, out) if design.suffix == ".odb" else design

    ports, instances, aliases = read_netlist(netlist, top)
    chains = trace_chains(instances, aliases)
    on_chains = sum(len(chain["flops"]) for chain in chains)
    scan_flops = sum(1 for cell, _, _ in instances if SCAN_CELL.match(cell))
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = longest + args.extra

    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]
    (out / "pattern.mem").write_text("".join("".join(str(bits[index]) for index in reversed(range(CHAINS))) + "\n" for bits in pattern))

    library = cell_library(out)
    sources = [testbench(top, ports, cycles, out), netlist, shell_modules(instances, library, out)] + library
    build = subprocess.run(["iverilog", "-g2012", "-o", str(out / "scan_shift.vvp"), "-s", "scan_shift_tb"] + [str(path) for path in sources],
                           capture_output=True, text=True, cwd=out)
    if build.returncode != 0:
        messages = [line for line in build.stderr.splitlines() if "sorry: ifnone" not in line]
        sys.exit("iverilog failed:\n" + "\n".join(messages[-40:]))
    run = subprocess.run(["vvp", "-n", str(out / "scan_shift.vvp")], capture_output=True, text=True, cwd=out)
    samples = [line.split()[1] for line in run.stdout.splitlines() if line.startswith("OUT ")]
    if run.returncode != 0 or len(samples) != cycles:
        sys.exit(f"vvp stopped after {len(samples)} of {cycles} cycles:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")

    # After edge k, scan_out[i] holds the bit shifted in at edge k - length + 1
    passed = failed = 0
    print(f"{'chain':>5} {'flops':>6} {'inv':>4}  result")
    for chain in chains:
        index, length = chain["index"], len(chain["flops"])
        result = chain["problem"]
        if result is None and length == 0:
            result = "holds no flop"
        if result is None:
            wrong = [cycle for cycle in range(length - 1, cycles)
                     if samples[cycle][CHAINS - 1 - index] != str(pattern[cycle - length + 1][index] ^ chain["inverted"])]
            if wrong:
                result = f"{len(wrong)} of {cycles - length + 1} bits wrong, first after edge {wrong[0]}"
        print(f"{index:>5} {length:>6} {chain['inverted']:>4}  {result or 'pattern returned'}")
        passed += result is None
        failed += result is not None
    if on_chains != scan_flops:
        print(f"{scan_flops - on_chains} of {scan_flops} scan flops are on no chain")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
