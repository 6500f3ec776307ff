#!/usr/bin/env python3
# ----------------------------------------------------------------------
# reset_sim.py   Four-state check of the control outputs after reset
# ----------------------------------------------------------------------

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import tomllib

from scan_shift_sim import cell_library, netlist_from_database, read_netlist, shell_modules

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"

# Control outputs and the clock that launches each
CONTROL_OUTPUTS = [
    ("req_ready",      "clk_core"),
    ("rsp_valid",      "clk_core"),
    ("rsp_error",      "clk_core"),
    ("d2d_tx_valid",   "clk_d2d"),
    ("ring_out_valid", "clk_ring"),
    ("scan_out",       "clk_core"),
]

# Every reset is held for the specification's minimum of 16 clk_ring cycles,
# then the block idles and then takes light traffic, all with known values
RESET_NS   = 160.0
IDLE_NS    = 100.0
TRAFFIC_NS = 500.0
DRIVEN     = {"req_valid": 1, "req_addr": 40, "req_id": 5, "req_tag": 6, "d2d_tx_credit": 1, "ring_in_valid": 1, "ring_in_data": 48}


def sources(rtl_dir):
    design = json.loads((ROOT / "design.json").read_text())
    files = []
    for name in design["files"]:
        path = ROOT / name
        if rtl_dir is not None:
            path = rtl_dir / path.name
        files.append(path)
    files += macro_models()
    # Kit cells that the RTL instantiates (clock gates, clock muxes); the
    # buffer and inverter file holds the primitives the others use.
    kit = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
    files += [next(CELL_MODELS.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v")) for group in kit]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        sys.exit("missing sources: " + ", ".join(missing))
    return design, files


def macro_models():
    config = tomllib.loads((ROOT / "signoff/sanok_rcu.toml").read_text())
    return [ROOT / model for macro in config.get("macro", []) for model in macro.get("model", [])]


# A flat netlist with every threshold flavour of the kit's cells, the
# macros' own models and empty modules for physical cells
def netlist_sources(path, out):
    design = json.loads((ROOT / "design.json").read_text())
    netlist = netlist_from_database(path, out) if path.suffix == ".odb" else path
    _, instances, _ = read_netlist(netlist, design["top"])
    macros = macro_models()
    macro_names = set()
    for model in macros:
        macro_names.update(re.findall(r"^\s*module\s+(\w+)", model.read_text(), re.M))
    library = cell_library(out)
    cells = [instance for instance in instances if instance[0] not in macro_names]
    files = [netlist] + macros + library + [shell_modules(cells, library, out)]
    missing = [str(file) for file in files if not file.exists()]
    if missing:
        sys.exit("missing sources: " + ", ".join(missing))
    return design, files


def testbench(design, states, flat, out):
    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    resets = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets", [])]
    lines = ["`timescale 1ns/1ps", "module reset_sim_tb;"]
    for port, period in periods.items():
        lines.append(f"  reg {port} = 1'b0;")
        if period:
            lines.append(f"  always #{period / 2:.6f} {port} = ~{port};")
    lines += [f"  reg {port} = 1'b0;" for port in resets]
    lines += ["  integer unknown = 0;", "  integer samples = 0;"]

    # Inputs idle and known, outputs observed
    header = (ROOT / "rtl" / f"{design['top']}.sv").read_text()
    ports = re.findall(r"\b(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)", header)
    observed = {name for name, _ in CONTROL_OUTPUTS}
    connections = []
    for direction, width, port in ports:
        if port in periods or port in resets or port in observed or port in DRIVEN:
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
        if port in observed:
            lines.append(f"  wire {width} {port};")
    lines += [f"  reg [{width - 1}:0] {port} = '0;" for port, width in DRIVEN.items()]
    lines.append(f"  {design['top']} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")

    # Sampled at the falling edge of each output's clock
    for name, clock in CONTROL_OUTPUTS:
        lines += [f"  always @(negedge {clock}) begin",
                  f"    if ($realtime >= {RESET_NS}) begin",
                  "      samples = samples + 1;",
                  f"      if ($isunknown({name})) begin",
                  "        unknown = unknown + 1;",
                  f'        $display("UNKNOWN {name} %b at %0.3f ns", {name}, $realtime);',
                  "      end",
                  "    end",
                  "  end"]

    # Flip-flops inside the block, by hierarchical path or, in a flat
    # netlist, by the name of their output net
    for name, clock, path in states:
        signal = f"dut.\\{path} " if flat else f"dut.{path}"
        lines += [f"  always @(negedge {clock}) begin",
                  f"    if ($realtime >= {RESET_NS} && $isunknown({signal})) begin",
                  f'      $display("UNKNOWN {name} %b at %0.3f ns", {signal}, $realtime);',
                  "    end",
                  "  end"]

    # Requests from every requester, some to one line, a few credits, and a
    # register read followed by a packet for another node
    lines += ["  reg traffic = 1'b0;",
              "  reg taken = 1'b0;",
              "  integer requests = 0;",
              "  integer credits = 0;",
              "  integer packets = 0;",
              "  integer taken_count = 0;",
              "  integer sent_count = 0;",
              "  integer ring_count = 0;",
              "  always @(posedge clk_core) taken_count = taken_count + (req_valid && req_ready === 1'b1);",
              "  always @(posedge clk_d2d) sent_count = sent_count + (d2d_tx_valid === 1'b1);",
              "  always @(posedge clk_ring) ring_count = ring_count + (ring_out_valid === 1'b1);",
              "  always @(posedge clk_core) taken <= req_valid && req_ready === 1'b1;",
              "  always @(negedge clk_core) begin",
              "    if (traffic && (!req_valid || taken)) begin",
              "      req_valid <= requests < 64;",
              "      req_addr <= 40'h1234500 + requests % 24;",
              "      req_id <= requests % 32;",
              "      req_tag <= requests % 64;",
              "      requests = requests + 1;",
              "    end",
              "  end",
              "  always @(negedge clk_d2d) begin",
              "    d2d_tx_credit <= traffic && credits < 16 && !d2d_tx_credit;",
              "    credits = credits + (traffic && !d2d_tx_credit);",
              "  end",
              "  always @(negedge clk_ring) begin",
              "    ring_in_valid <= traffic && packets < 2;",
              "    ring_in_data <= packets == 0 ? 48'h0000_0000_0000 : 48'h2800_0000_0000;",
              "    packets = packets + traffic;",
              "  end",
              "  initial begin",
              f"    #{RESET_NS};"]
    lines += [f"    {port} = 1'b1;" for port in resets]
    lines += [f"    #{IDLE_NS} traffic = 1'b1;",
              f"    #{TRAFFIC_NS};",
              '    $display("SAMPLES %0d UNKNOWN %0d", samples, unknown);',
              '    $display("ACTIVITY %0d requests taken, %0d reads sent, %0d ring packets out", taken_count, sent_count, ring_count);',
              "    $finish;",
              "  end",
              "endmodule"]
    target = out / "reset_sim_tb.sv"
    target.write_text("\n".join(lines) + "\n")
    return target


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--rtl", help="folder whose files replace those of design.json, by name")
    source.add_argument("--netlist", help="flat netlist (.v) or database (.odb) in place of the RTL")
    parser.add_argument("--state", nargs=3, action="append", default=[], metavar=("NAME", "CLOCK", "PATH"),
                        help="flip-flop also checked, by its path under the top (RTL) or its output net (netlist)")
    parser.add_argument("--out", default=str(ROOT / "build/dft/reset_sim"))
    args = parser.parse_args()

    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    if args.netlist:
        netlist = pathlib.Path(args.netlist).resolve()
        if not netlist.exists():
            sys.exit(f"{netlist} does not exist")
        design, files = netlist_sources(netlist, out)
    else:
        design, files = sources(pathlib.Path(args.rtl).resolve() if args.rtl else None)
    clocks = {clock["port"] for clock in design["clocks"]}
    for name, clock, _ in args.state:
        if clock not in clocks:
            sys.exit(f"state {name}: {clock} is not a clock of the design")
    bench = testbench(design, args.state, bool(args.netlist), out)

    # Icarus cannot run concurrent assertions, so only immediate ones are kept
    build = subprocess.run(["iverilog", "-g2012", "-gsupported-assertions", "-o", str(out / "reset_sim.vvp"), "-s", "reset_sim_tb", str(bench)]
                           + [str(path) for path in files], capture_output=True, text=True)
    if build.returncode != 0:
        messages = [line for line in build.stderr.splitlines() if "sorry: ifnone" not in line]
        sys.exit("iverilog failed:\n" + "\n".join(messages[-40:]))
    run = subprocess.run(["vvp", "-n", str(out / "reset_sim.vvp")], capture_output=True, text=True, cwd=ROOT)
    (out / "reset_sim.log").write_text(run.stdout + run.stderr)
    summary = [line for line in run.stdout.splitlines() if line.startswith("SAMPLES ")]
    if run.returncode != 0 or not summary:
        sys.exit(f"vvp did not finish:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")

    unknown = [line.split()[1] for line in run.stdout.splitlines() if line.startswith("UNKNOWN ")]
    print(f"netlist {args.netlist}" if args.netlist else f"RTL from {args.rtl or 'rtl'}")
    print(f"resets held {RESET_NS:.0f} ns from power-up, then {IDLE_NS:.0f} ns idle and {TRAFFIC_NS:.0f} ns of traffic")
    print(next((line[9:] for line in run.stdout.splitlines() if line.startswith("ACTIVITY ")), "no activity line"))
    passed = failed = 0
    for name, clock in CONTROL_OUTPUTS + [(name, clock) for name, clock, _ in args.state]:
        count = unknown.count(name)
        first = next((line for line in run.stdout.splitlines() if line.startswith(f"UNKNOWN {name} ")), "")
        print(f"{name:<15} {clock:<9} {'known' if count == 0 else f'unknown at {count} edges, first: {first[8:]}'}")
        passed += count == 0
        failed += count != 0
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
