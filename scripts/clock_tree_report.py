#!/usr/bin/env python3
# ----------------------------------------------------------------------
# clock_tree_report.py   Clock insertion, skew, offsets and clock slew
# ----------------------------------------------------------------------

import argparse
import collections
import concurrent.futures
import json
import os
import re
import statistics
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Limits of the specification, in ps
INSERTION_LIMIT   = 350.0
SKEW_LIMIT        = 80.0
LINK_SS_LIMIT     = 150.0
MACRO_EARLY_LIMIT = 35.0
CLOCK_SLEW_LIMIT  = 60.0
JUDGED_TREES      = ("core", "link")

TREES = {"core": "clk_core", "link": "clk_d2d", "ring": "clk_ring"}
MODE_CLOCKS = {
    "func":  {"core": "clk_core", "link": "clk_d2d", "ring": "clk_ring"},
    "shift": {"core": "scan_clk", "link": "scan_clk", "ring": "scan_clk"},
}
CORNERS = ("SS", "TT", "FF")
VT_FLAVOURS = ("RVT", "LVT", "SLVT")
LIBERTY_PARTS = (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                 ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz"))
MACRO_LIBERTY = os.path.join(PLATFORM, "lib", "NLDM", "fakeregfile_128x64.lib")
RCX_RULES = os.path.join(PLATFORM, "rcx_patterns.rules")
SET_RC = os.path.join(PLATFORM, "setRC.tcl")

BUFFER = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
GATE = re.compile(r"^ICG")
RECEIVE_PORT = re.compile(r"^d2d_rx_")


# ----------------------------------------------------------------------
# One session: one mode and one corner, as sign-off reads them
# ----------------------------------------------------------------------

# Latency of a pin's rising edge for each clock that reaches it, late
# and early, in seconds. The tag names the clock and its source edge.
LATENCY_TCL = r"""
proc own_latencies {in_path out_path} {
    set in [open $in_path r]
    set out [open $out_path w]
    while {[gets $in name] >= 0} {
        set pin [sta::find_pin $name]
        if {$pin eq "" || $pin eq "NULL"} { puts $out "$name missing"; continue }
        set vertex [lindex [$pin vertices] 0]
        foreach side {max min} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} continue
                set edge [expr {$mark eq "^" ? "rise" : "fall"}]
                set latency [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
                puts $out "$name $side $clock $edge $kind $latency"
            }
            $paths finish
        }
    }
    close $in
    close $out
}

proc own_capture_transitions {} {
    set ::own_transitions {}
    rename ::set_max_transition ::own_set_max_transition
    proc ::set_max_transition {args} {
        set clocks {}
        set value ""
        set clock_path 0
        foreach arg $args {
            if {$arg eq "-clock_path"} { set clock_path 1; continue }
            if {[string match -* $arg]} continue
            if {[string is double -strict $arg] && $value eq ""} { set value $arg; continue }
            foreach object $arg {
                if {[catch {sta::get_name $object} name]} { set name $object }
                lappend clocks $name
            }
        }
        if {$clock_path} { lappend ::own_transitions [list $value $clocks] }
        uplevel 1 [list ::own_set_max_transition {*}$args]
    }
}
"""


def corner_libraries(corner):
    paths = [os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_{part}_{vt}_{corner}_nldm_{end}")
             for vt in VT_FLAVOURS for part, end in LIBERTY_PARTS]
    return paths + [MACRO_LIBERTY]


def trace_trees(block):
    """Sinks and pins of each functional tree, followed from its port."""

    def is_sequential(inst):
        master = inst.getMaster()
        if master.isBlock() or GATE.match(master.getName()):
            return False
        return any(mterm.getSigType() == "CLOCK" for mterm in master.getMTerms())

    trees = {}
    for tree, port in TREES.items():
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            trees[tree] = None
            continue
        sinks, pins, stray, drivers = [], [], [], [port]
        cells = collections.Counter()
        nets, seen_nets, seen_insts = [bterm.getNet()], set(), set()
        while nets:
            net = nets.pop()
            if net.getName() in seen_nets:
                continue
            seen_nets.add(net.getName())
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                name = f"{inst.getName()}/{iterm.getMTerm().getName()}"
                pins.append(name)
                if master.isBlock():
                    sinks.append({"pin": name, "kind": "macro", "inst": inst.getName(), "port": iterm.getMTerm().getName()})
                    continue
                if is_sequential(inst):
                    if iterm.getMTerm().getSigType() == "CLOCK":
                        sinks.append({"pin": name, "kind": "register", "inst": inst.getName()})
                    else:
                        stray.append(name)
                    continue
                if GATE.match(master.getName()) and iterm.getMTerm().getSigType() != "CLOCK":
                    stray.append(name)
                    continue
                if inst.getName() in seen_insts:
                    continue
                seen_insts.add(inst.getName())
                kind = "gate" if GATE.match(master.getName()) else "buffer" if BUFFER.match(master.getName()) else "logic"
                cells[kind] += 1
                for out in inst.getITerms():
                    if out.isOutputSignal() and out.getNet() is not None:
                        pins.append(f"{inst.getName()}/{out.getMTerm().getName()}")
                        drivers.append(pins[-1])
                        nets.append(out.getNet())
        trees[tree] = {"port": port, "sinks": sinks, "pins": pins, "drivers": drivers, "stray": stray, "cells": dict(cells)}

    # Receive port flip-flops take a d2d_rx_* pin through buffers only
    receive = []
    link = trees.get("link") or {"sinks": []}
    for sink in link["sinks"]:
        if sink["kind"] != "register":
            continue
        inst = block.findInst(sink["inst"])
        for iterm in inst.getITerms():
            if not iterm.isInputSignal() or iterm.getMTerm().getSigType() == "CLOCK" or iterm.getMTerm().getName() in ("SI", "SE"):
                continue
            net = iterm.getNet()
            for _ in range(64):
                if net is None:
                    break
                ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
                if ports:
                    if RECEIVE_PORT.match(ports[0].getName()):
                        receive.append(sink["pin"])
                    break
                drivers = [term for term in net.getITerms() if term.isOutputSignal()]
                if not drivers or not BUFFER.match(drivers[0].getInst().getMaster().getName()):
                    break
                inputs = [term for term in drivers[0].getInst().getITerms() if term.isInputSignal()]
                net = inputs[0].getNet() if inputs else None

    # Scan clock from its port through buffers to the clock multiplexers
    scan_pins = []
    bterm = block.findBTerm("scan_clk")
    nets, seen_nets = ([bterm.getNet()] if bterm is not None and bterm.getNet() is not None else []), set()
    while nets:
        net = nets.pop()
        if net.getName() in seen_nets:
            continue
        seen_nets.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            scan_pins.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
            if not BUFFER.match(inst.getMaster().getName()):
                continue
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet() is not None:
                    scan_pins.append(f"{inst.getName()}/{out.getMTerm().getName()}")
                    nets.append(out.getNet())
    return trees, receive, scan_pins


class TclError(Exception):
    pass


def session(args):
    result = {"mode": args.session[0], "corner": args.session[1], "problems": [], "notes": []}
    try:
        measure(args, result)
    except Exception as error:
        result["problems"].append(f"{type(error).__name__}: {error}")
    with open(args.json, "w") as out:
        json.dump(result, out)
    sys.stdout.flush()
    # openroad -python turns sys.exit into a traceback and exit code 1
    os._exit(0)


def measure(args, result):
    import openroad

    mode, corner = args.session
    tech = openroad.Tech()
    design = openroad.Design(tech)

    # evalTclString returns a failing command's message instead of raising
    design.evalTclString("proc own_run {script} { if {[catch {uplevel #0 $script} message]} { return \"OWN_ERROR $message\" }; return \"OWN_OK $message\" }")

    def tcl(script):
        answer = design.evalTclString(f"own_run {{{script}}}")
        if answer.startswith("OWN_OK"):
            return answer[7:]
        raise TclError(f"{script.strip().splitlines()[0][:80]}: {answer[10:] if answer.startswith('OWN_ERROR') else answer}")

    design.readDb(args.odb)
    block = design.getBlock()
    if block is None or not list(block.getInsts()):
        raise TclError(f"{args.odb} holds no design")
    routed = any(net.getWire() is not None for net in block.getNets())
    result["routed"] = routed
    if args.spef == "extract" and not routed:
        raise TclError("extract_parasitics needs a routed database, and this one has no wires")

    # Libraries of this corner only
    for path in corner_libraries(corner):
        if not os.path.isfile(path):
            raise TclError(f"Liberty file {path} is missing")
        tcl(f"read_liberty {{{path}}}")

    # Constraints, with clock-path transition limits recorded
    tcl(LATENCY_TCL)
    tcl("own_capture_transitions")
    tcl("set ::clock_tree_built 1")
    sdc = args.func_sdc if mode == "func" else args.shift_sdc
    tcl(f"cd {{{ROOT}}}")
    tcl(f"read_sdc {{{sdc}}}")
    limits = tcl(r"join [lmap item $::own_transitions {concat [lindex $item 0] [lindex $item 1]}] \n")
    result["clock_path_limits"] = []
    for line in limits.splitlines():
        fields = line.split()
        try:
            result["clock_path_limits"].append([float(fields[0]), fields[1:]])
        except (IndexError, ValueError):
            result["problems"].append(f"set_max_transition -clock_path could not be read: {line!r}")

    # OpenSTA passes no rising edge through an ICG whose SE is held at 1,
    # which would leave every gated register unclocked in shift mode. The
    # gates are open while shifting, so the constant is lifted here.
    if mode == "shift":
        tcl("unset_case_analysis [get_ports scan_en]")
        result["notes"].append("shift: the case analysis on scan_en is lifted so that clocks pass the open clock gates")

    # Parasitics, read after the SDC so that its loads are timed with them
    if args.spef == "estimate":
        # Clock wires take M5's values, as in the tree step. The platform's
        # clock value (51 ohm/um) read the link tree 19 ps later than its
        # routed extraction.
        tcl(f"source {{{SET_RC}}}")
        tcl("set_wire_rc -clock -layer M5")
        tcl("estimate_parasitics -placement")
        result["parasitics"] = "estimated from placement with the platform's setRC.tcl, clock wires at M5's values"
    elif args.spef == "extract":
        tcl(f"define_process_corner -ext_model_index 0 {corner}")
        tcl(f"extract_parasitics -ext_model_file {{{RCX_RULES}}}")
        # The timer sees the extraction only once it is read back as SPEF
        spef = os.path.splitext(args.json)[0] + ".spef"
        tcl(f"write_spef {{{spef}}}")
        tcl(f"read_spef {{{spef}}}")
        result["parasitics"] = f"extracted by OpenRCX with {RCX_RULES}"
    else:
        path = args.spef.replace("{corner}", corner)
        tcl(f"read_spef {{{path}}}")
        result["parasitics"] = f"read from {path}"
    annotation = tcl("with_output_to_variable report { report_parasitic_annotation -report_unannotated }; set report")
    unannotated = {line.strip().replace("\\", "") for line in annotation.splitlines() if line.startswith(" ")}
    tcl("sta::worst_slack_cmd max")

    # Trees, their arrivals and slews
    trees, receive, scan_pins = trace_trees(block)
    result["receive_flops"] = receive
    names_path = args.json + ".pins"
    arrivals_path = args.json + ".arrivals"
    with open(names_path, "w") as out:
        for tree in trees.values():
            if tree:
                out.write("".join(sink["pin"] + "\n" for sink in tree["sinks"]))
    tcl(f"own_latencies {{{names_path}}} {{{arrivals_path}}}")
    latencies = collections.defaultdict(dict)
    with open(arrivals_path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) == 2 and fields[1] == "missing":
                result["problems"].append(f"the timer has no pin {fields[0]}")
                continue
            name, side, clock, edge, kind, value = fields
            key = (clock, side)
            value = float(value) * 1e12
            # The worst path of each side binds
            old = latencies[name].get(key)
            if old is None or (side == "max" and value > old[0]) or (side == "min" and value < old[0]):
                latencies[name][key] = (value, edge, kind)

    timing = openroad.Timing(design)
    scene = timing.cmdCorner()
    microns = block.getDbUnitsPerMicron()

    # Nets with a pin over the lowest slew limit that any tree can have
    threshold = min([CLOCK_SLEW_LIMIT] + [value for value, clocks in result["clock_path_limits"]])

    def over_nets(slews, scan_leg):
        nets = {}
        for name, slew in slews:
            if slew <= threshold:
                continue
            inst_name, pin_name = name.rsplit("/", 1)
            net = block.findInst(inst_name).findITerm(pin_name).getNet()
            entry = nets.get(net.getName())
            if entry is None:
                drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
                ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
                loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
                if drivers:
                    driver = drivers[0].getInst()
                    driver_name, cell = driver.getName(), driver.getMaster().getName()
                else:
                    driver_name, cell = (ports[0].getName() if ports else "none"), "port"
                load_cells = [iterm.getInst().getMaster().getName() for iterm in loads]
                if scan_leg:
                    kind = "scan leg"
                elif driver_name.startswith("clock_macro_"):
                    kind = "macro clock buffer"
                elif GATE.match(cell):
                    kind = "clock gate"
                elif BUFFER.match(cell) and load_cells and all(BUFFER.match(load) for load in load_cells):
                    kind = "trunk buffer"
                elif BUFFER.match(cell):
                    kind = "leaf buffer"
                else:
                    kind = "other"
                wire = net.getWire()
                entry = nets[net.getName()] = {
                    "net": net.getName(), "driver": driver_name, "cell": cell, "kind": kind,
                    "loads": len(loads) + len(net.getBTerms()) - len(ports),
                    "capacitance": timing.getNetCap(net, scene, timing.Max) * 1e15,
                    "length": wire.getLength() / microns if wire is not None else None,
                    "worst": slew, "pin": name}
            elif slew > entry["worst"]:
                entry.update(worst=slew, pin=name)
        return list(nets.values())

    out_trees = {}
    for tree_name, tree in trees.items():
        if tree is None:
            out_trees[tree_name] = None
            continue
        clock = MODE_CLOCKS[mode][tree_name]
        sinks = []
        for sink in tree["sinks"]:
            late = latencies[sink["pin"]].get((clock, "max"))
            early = latencies[sink["pin"]].get((clock, "min"))
            sinks.append(dict(sink, late=late[0] if late else None, early=early[0] if early else None,
                              edge=late[1] if late else None, ideal=(late[2] == "ideal") if late else None))
        slews = []
        for name in tree["pins"]:
            inst_name, pin_name = name.rsplit("/", 1)
            iterm = block.findInst(inst_name).findITerm(pin_name)
            slews.append([name, timing.getPinSlew(iterm, timing.Max) * 1e12])
        bare = [name for name in tree["drivers"] if name.replace("\\", "") in unannotated]
        if bare:
            result["problems"].append(f"{tree_name} tree: {len(bare)} drivers have no parasitics, e.g. {bare[0]}")
        out_trees[tree_name] = {"port": tree["port"], "clock": clock, "sinks": sinks, "slews": slews,
                                "stray": tree["stray"], "cells": tree["cells"], "over_nets": over_nets(slews, False)}
    if mode == "shift":
        if not scan_pins:
            result["problems"].append("the scan_clk port reaches no clock multiplexer")
        slews = [[name, timing.getPinSlew(block.findInst(name.rsplit("/", 1)[0]).findITerm(name.rsplit("/", 1)[1]), timing.Max) * 1e12]
                 for name in scan_pins]
        out_trees["scan"] = {"port": "scan_clk", "clock": "scan_clk", "slews": slews, "over_nets": over_nets(slews, True)}
    result["trees"] = out_trees
    result["clocks"] = tcl("join [lmap clock [all_clocks] {get_name $clock}]").split()


# ----------------------------------------------------------------------
# Judging the sessions
# ----------------------------------------------------------------------

class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0
        self.passed = 0

    def add(self, text=""):
        self.lines.append(text)

    def item(self, ok, text):
        # Pin names print without the database's escapes
        self.add(f"{'PASS' if ok else 'FAIL'}  {text.replace(chr(92), '')}")
        self.failed += not ok
        self.passed += ok


def judge(results, args):
    report = Report()
    report.add(f"Clock trees of {args.odb}")
    report.add("")
    report.add("Latencies are the rising-edge clock arrivals from the clock port, late analysis with")
    report.add("the SDC's derates, in ps. Sinks are register and macro clock pins. Skew is the")
    report.add("spread of the late arrivals over a tree's sinks, macro clock pins included.")
    report.add("")

    for key in sorted(results):
        result = results[key]
        report.add(f"{key[0]:<5} {key[1]}  parasitics {result.get('parasitics', 'not read')}")
        for note in result.get("notes", []):
            report.add(f"      note: {note}")
    report.add("")

    # Session failures
    for mode in ("func", "shift"):
        for corner in CORNERS:
            if (mode, corner) not in results:
                report.item(False, f"{mode} {corner}: no session was run, so its trees are not judged")
    for key in sorted(results):
        for problem in results[key]["problems"]:
            report.item(False, f"{key[0]} {key[1]}: {problem}")

    # Insertion and skew
    rows = []
    macro_rows = []
    slew_rows = []
    net_rows = []
    for key in sorted(results, key=lambda k: (k[0] != "func", k[0], CORNERS.index(k[1]))):
        mode, corner = key
        result = results[key]
        if result["problems"]:
            continue
        trees = result["trees"]
        for tree_name in ("core", "link", "ring"):
            tree = trees.get(tree_name)
            label = f"{mode} {corner} {tree_name}"
            if tree is None:
                report.item(False, f"{label}: the port {TREES[tree_name]} is missing or unconnected")
                continue
            if tree["clock"] not in result["clocks"]:
                report.item(False, f"{label}: the SDC defines no clock {tree['clock']}")
                continue
            sinks = tree["sinks"]
            if not sinks:
                report.item(False, f"{label}: the tree reaches no register or macro clock pin")
                continue
            unclocked = [sink["pin"] for sink in sinks if sink["late"] is None or sink["early"] is None]
            if unclocked:
                report.item(False, f"{label}: {len(unclocked)} of {len(sinks)} sinks get no {tree['clock']} arrival, e.g. {unclocked[0]}")
                continue
            inverted = [sink["pin"] for sink in sinks if sink["edge"] != "rise"]
            if inverted:
                report.item(False, f"{label}: {len(inverted)} sinks are clocked by the falling source edge, e.g. {inverted[0]}")
            if tree["stray"]:
                report.item(False, f"{label}: the clock reaches {len(tree['stray'])} data pins, e.g. {tree['stray'][0]}")
            if any(sink["ideal"] for sink in sinks):
                report.item(False, f"{label}: {tree['clock']} is ideal, so the tree is not timed")
                continue
            buffers = tree["cells"].get("buffer", 0)
            late = [sink["late"] for sink in sinks]
            insertion, first = max(late), min(late)
            skew = insertion - first
            registers = [sink["late"] for sink in sinks if sink["kind"] == "register"]
            macros = [sink for sink in sinks if sink["kind"] == "macro"]
            rows.append((mode, corner, tree_name, tree["clock"], len(registers), len(macros), buffers,
                         tree["cells"].get("gate", 0), first, insertion, skew))
            judged = tree_name in JUDGED_TREES
            if buffers == 0 and judged:
                report.item(False, f"{label}: no clock tree is built (no buffer between {tree['port']} and its {len(sinks)} sinks)")
            elif buffers == 0:
                report.add(f"note: {label}: no buffer between {tree['port']} and its {len(sinks)} sinks")
            if judged and mode == "func":
                report.item(insertion <= INSERTION_LIMIT,
                            f"{label}: insertion {insertion:.1f} ps, limit {INSERTION_LIMIT:.0f}")
            if judged:
                report.item(skew <= SKEW_LIMIT, f"{label}: skew {skew:.1f} ps, limit {SKEW_LIMIT:.0f}")
            if tree_name == "link" and mode == "func" and corner == "SS":
                report.item(insertion < LINK_SS_LIMIT, f"{label}: link insertion {insertion:.1f} ps, under {LINK_SS_LIMIT:.0f}")

            # Macro clock offsets against the tree's mean register arrival
            if registers and macros:
                mean = statistics.fmean(registers)
                for sink in macros:
                    offset = sink["late"] - mean
                    macro_rows.append((mode, corner, tree_name, sink["pin"], sink["late"], offset))
                earliest = min(sink["late"] - mean for sink in macros)
                if mode == "func" and corner == "SS":
                    report.item(earliest >= -MACRO_EARLY_LIMIT,
                                f"{label}: earliest of {len(macros)} macro clock pins {earliest:+.1f} ps from the mean register arrival, at most {MACRO_EARLY_LIMIT:.0f} early")

            # Line-store write clocks no later than the receive flip-flops
            if tree_name == "link" and mode == "func":
                receive = set(result["receive_flops"])
                receive_late = [sink["late"] for sink in sinks if sink["pin"] in receive]
                write_late = [sink["late"] for sink in macros if sink.get("port") == "wclk"]
                if not receive_late or not write_late:
                    report.item(False, f"{label}: found {len(receive_late)} receive flip-flops and {len(write_late)} line-store write clocks")
                else:
                    report.item(max(write_late) <= min(receive_late),
                                f"{label}: latest line-store write clock {max(write_late):.1f} ps, earliest of "
                                f"{len(receive_late)} receive flip-flops {min(receive_late):.1f} ps")

    # Clock slew at every tree pin, at every corner in both modes, against
    # the specification's limit or a stricter SDC clock-path limit
    for key in sorted(results, key=lambda k: (k[0] != "func", k[0], CORNERS.index(k[1]))):
        mode, corner = key
        result = results[key]
        if result["problems"]:
            continue
        for tree_name in ("core", "link", "ring", "scan"):
            if tree_name == "scan" and mode == "func":
                continue
            tree = result["trees"].get(tree_name)
            label = f"{mode} {corner} {tree_name}"
            if tree is None or not tree["slews"]:
                report.item(False, f"{label}: no clock slew was read")
                continue
            limit, text = CLOCK_SLEW_LIMIT, f"limit {CLOCK_SLEW_LIMIT:g}"
            for value, clocks in result["clock_path_limits"]:
                # A limit set on the design rather than on clocks covers every clock
                applies = tree["clock"] in clocks or not any(name in result["clocks"] for name in clocks)
                if applies and value < limit:
                    limit, text = value, f"SDC clock-path limit {value:g}"
            worst = max(tree["slews"], key=lambda entry: entry[1])
            slew_rows.append((mode, corner, tree_name, len(tree["slews"]), worst[1],
                              sum(slew > CLOCK_SLEW_LIMIT for name, slew in tree["slews"])))
            # Register and macro clock pins alone, as sign-off counts them
            sink_pins = {sink["pin"] for sink in tree.get("sinks", [])}
            clock_pins = [entry for entry in tree["slews"] if entry[0] in sink_pins]
            over = [(name, slew) for name, slew in tree["slews"] if slew > limit]
            if clock_pins:
                latest = max(clock_pins, key=lambda entry: entry[1])
                text += (f"; clock pins worst {latest[1]:.1f} ps at {latest[0]}, "
                         f"{sum(slew > limit for name, slew in clock_pins)} of {len(clock_pins)} over")
            report.item(not over, f"{label}: clock slew at {len(tree['slews'])} tree pins, worst {worst[1]:.1f} ps "
                        f"at {worst[0]}, {text}" + (f"; {len(over)} tree pins over" if over else ""))
            for name, slew in sorted(over, key=lambda entry: -entry[1])[:5]:
                report.add(f"      {name.replace(chr(92), '')} {slew:.1f} ps")
            if corner == "SS" and (mode == "func" or tree_name == "scan"):
                net_rows += [dict(entry, tree=tree_name) for entry in tree.get("over_nets", [])
                             if entry["worst"] > limit]

    # Tables
    report.add("")
    if rows:
        report.add("The trees measured are listed below (shift mode times every tree from scan_clk).")
        report.add("")
        report.add(f"  {'Mode':<5} {'Corner':<6} {'Tree':<4} {'Clock':<8} {'Registers':>9} {'Macro pins':>10} "
                   f"{'Buffers':>7} {'Gates':>5} {'First':>7} {'Insertion':>9} {'Skew':>6}")
    for row in rows:
        report.add(f"  {row[0]:<5} {row[1]:<6} {row[2]:<4} {row[3]:<8} {row[4]:>9} {row[5]:>10} {row[6]:>7} {row[7]:>5} "
                   f"{row[8]:>7.1f} {row[9]:>9.1f} {row[10]:>6.1f}")
    if slew_rows:
        report.add("")
        report.add("Clock slew at every pin of each tree, in ps (scan is scan_clk from its port to the multiplexers):")
        report.add("")
        report.add(f"  {'Mode':<5} {'Corner':<6} {'Tree':<4} {'Pins':>6} {'Worst':>7} {'Over ' + format(CLOCK_SLEW_LIMIT, 'g'):>8}")
        for row in slew_rows:
            report.add(f"  {row[0]:<5} {row[1]:<6} {row[2]:<4} {row[3]:>6} {row[4]:>7.1f} {row[5]:>8}")
    if net_rows:
        net_rows.sort(key=lambda row: -row["worst"])
        report.add("")
        report.add("Nets with a tree pin over the slew limit at SS (functional mode, and the scan legs in shift mode)")
        report.add("are listed below by worst slew. The load is pin plus wire capacitance as timed, and the wire is")
        report.add("the net's routed length in the database:")
        report.add("")
        report.add(f"  {'Tree':<4} {'Driver':<56} {'Cell':<20} {'Loads':>5} {'Load fF':>8} {'Wire um':>8} {'Worst':>6}  Worst pin")
        for row in net_rows:
            length = f"{row['length']:.1f}" if row["length"] is not None else "none"
            report.add(f"  {row['tree']:<4} {row['driver'].replace(chr(92), ''):<56} {row['cell']:<20} {row['loads']:>5} "
                       f"{row['capacitance']:>8.1f} {length:>8} {row['worst']:>6.1f}  {row['pin'].replace(chr(92), '')}")
        report.add("")
        report.add("The same nets are counted below by the kind of driver:")
        report.add("")
        kinds = collections.Counter(row["kind"] for row in net_rows)
        report.add(f"  {'Driver':<20} {'Nets':>5} {'Worst':>6}")
        for kind in ("clock gate", "leaf buffer", "trunk buffer", "macro clock buffer", "scan leg", "other"):
            worst = max((row["worst"] for row in net_rows if row["kind"] == kind), default=None)
            report.add(f"  {kind:<20} {kinds[kind]:>5} {format(worst, '6.1f') if worst is not None else '     -'}")
    func_rows = sorted((row for row in macro_rows if row[0] == "func"), key=lambda row: (CORNERS.index(row[1]), row[2], row[3]))
    if func_rows:
        report.add("")
        report.add("Macro clock pins against their tree's mean register arrival, functional mode:")
        report.add("")
        report.add(f"  {'Corner':<6} {'Tree':<4} {'Pin':<40} {'Arrival':>8} {'Offset':>7}")
        for mode, corner, tree_name, pin, late, offset in func_rows:
            report.add(f"  {corner:<6} {tree_name:<4} {pin.replace(chr(92), ''):<40} {late:>8.1f} {offset:>+7.1f}")
    report.add("")

    if not rows and not report.failed:
        report.item(False, "no tree was measured")
    verdict = "PASS" if report.failed == 0 else "FAIL"
    report.add(f"{verdict}  {report.passed} items passed, {report.failed} failed")
    return report


# ----------------------------------------------------------------------
# Driver
# ----------------------------------------------------------------------

def run_session(args, mode, corner, work):
    json_path = os.path.join(work, f"{mode}_{corner}.json")
    log_path = os.path.join(work, f"{mode}_{corner}.log")
    if os.path.exists(json_path):
        os.remove(json_path)
    command = ["openroad", "-python", "-no_splash", "-threads", "1", os.path.abspath(__file__),
               "--session", mode, corner, "--json", json_path, "--odb", os.path.abspath(args.odb),
               "--spef", args.spef if args.spef in ("estimate", "extract") else os.path.abspath(args.spef),
               "--func-sdc", os.path.abspath(args.func_sdc), "--shift-sdc", os.path.abspath(args.shift_sdc)]
    with open(log_path, "w") as log:
        code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    try:
        with open(json_path) as source:
            result = json.load(source)
    except (OSError, ValueError) as error:
        result = {"mode": mode, "corner": corner, "problems": [f"the session wrote no readable result ({error}); see {log_path}"]}
    if code != 0:
        result["problems"].append(f"the session ended with code {code}; see {log_path}")
    with open(log_path) as log:
        errors = [line.strip() for line in log if re.match(r"\[ERROR|Error:|Traceback", line)]
    result["problems"].extend(f"log: {line}" for line in errors[:5])
    return (mode, corner), result


def main():
    parser = argparse.ArgumentParser(description="Clock tree insertion delay, skew, offsets and clock-path slew")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True,
                        help="SPEF for every corner, a path with {corner}, 'extract' (OpenRCX on a routed database) "
                             "or 'estimate' (placement estimate, for databases before routing)")
    parser.add_argument("--func-sdc", default=os.path.join(ROOT, "flow", "sanok_rcu_func.sdc"))
    parser.add_argument("--shift-sdc", default=os.path.join(ROOT, "flow", "sanok_rcu_shift.sdc"))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], choices=["func", "shift"])
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "own_checks", "clock_tree"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", help="also write the report here")
    parser.add_argument("--session", nargs=2, help=argparse.SUPPRESS)
    parser.add_argument("--json", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.session:
        session(args)
        return

    report = Report()
    missing = [path for path in (args.odb, args.func_sdc, args.shift_sdc) if not os.path.isfile(path)]
    if args.spef not in ("estimate", "extract"):
        missing += sorted({args.spef.replace("{corner}", corner) for corner in args.corners
                           if not os.path.isfile(args.spef.replace("{corner}", corner))})
    if missing:
        report.add(f"Clock trees of {args.odb}")
        report.add("")
        for path in missing:
            report.item(False, f"{path} does not exist")
        if any(path.endswith(".spef") for path in missing):
            report.add("note: --spef extract runs OpenRCX on a routed database, and --spef estimate serves before routing")
        report.add(f"FAIL  0 items passed, {report.failed} failed")
    else:
        os.makedirs(args.work, exist_ok=True)
        results = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            jobs = [pool.submit(run_session, args, mode, corner, args.work) for mode in args.modes for corner in args.corners]
            for job in jobs:
                key, result = job.result()
                results[key] = result
        report = judge(results, args)

    text = "\n".join(report.lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as out:
            out.write(text)
    sys.exit(0 if report.failed == 0 and report.passed > 0 else 1)


main()
