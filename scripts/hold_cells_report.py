#!/usr/bin/env python3
# ----------------------------------------------------------------------
# hold_cells_report.py   Hold-cell area by cause
# ----------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

try:
    import odb
except ImportError:
    # The database API lives inside OpenROAD's own interpreter
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-threads", "1", os.path.abspath(__file__)] + sys.argv[1:])

BUDGET_PCT = 8.0

# repair_timing names each hold buffer "hold" and a number; the ECO
# scripts name theirs after the cause
REPAIR_NAME = re.compile(r"(^|/)hold\d+$")
ECO_NAME    = re.compile(r"(^|/)hold_(d2d|cdc|macro|scan|other)_")
ECO_CAUSE   = {"d2d": "d2d", "cdc": "crossing", "macro": "macro", "scan": "scan", "other": "other"}

HOLD_MASTER   = re.compile(r"^(BUF|HB|CKBUF)")
PASS_MASTER   = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
GATE_MASTER   = re.compile(r"^ICG")
PHYSICAL_ONLY = ("CORE_SPACER", "CORE_WELLTAP")

CLOCK_PORTS = {"clk_core": "core", "clk_d2d": "link", "clk_ring": "ring"}
D2D_PORT    = re.compile(r"^d2d_")
SYNC_FIRST  = "stage1_reg"
SCAN_PINS   = ("SI", "SE")

# Cone limits for the downstream trace
CONE_PINS  = 4000
CONE_DEPTH = 24

CAUSES = [
    ("d2d",      "D2D ports"),
    ("crossing", "domain crossings"),
    ("macro",    "macro pins"),
    ("scan",     "scan chains"),
    ("other",    "other"),
]


def finish(lines, code, out_path):
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if out_path:
        os.makedirs(os.path.dirname(os.path.abspath(out_path)), exist_ok=True)
        with open(out_path, "w") as out:
            out.write(text)
    sys.stdout.flush()
    # openroad -python turns sys.exit into a traceback and exit code 1
    os._exit(code)


def um2(value, area_unit):
    # Cell areas are whole multiples of 1e-6 um2 in this kit, so six
    # decimals print every sum exactly
    return f"{value / area_unit:.6f}"


class Design:
    def __init__(self, block):
        self.block = block
        self.domain = {}
        self.launch_memo = {}
        self.register_memo = {}
        self.hold = {}
        for inst in block.getInsts():
            if REPAIR_NAME.search(inst.getName()) or ECO_NAME.search(inst.getName()):
                self.hold[inst.getName()] = inst

    # ------------------------------------------------------------------
    # Cell kinds
    # ------------------------------------------------------------------

    @staticmethod
    def is_sequential(inst):
        master = inst.getMaster()
        if master.isBlock() or GATE_MASTER.match(master.getName()):
            return False
        return any(mterm.getSigType() == "CLOCK" for mterm in master.getMTerms())

    @staticmethod
    def is_gate(inst):
        return GATE_MASTER.match(inst.getMaster().getName()) is not None

    def is_pass(self, inst):
        return inst.getName() in self.hold or PASS_MASTER.match(inst.getMaster().getName()) is not None

    @staticmethod
    def outputs(inst):
        return [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]

    @staticmethod
    def data_pins(inst):
        return [iterm for iterm in inst.getITerms()
                if iterm.isInputSignal() and iterm.getMTerm().getSigType() != "CLOCK"
                and iterm.getMTerm().getName() not in SCAN_PINS]

    @staticmethod
    def driver(net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm
        return None

    # ------------------------------------------------------------------
    # Clock domains, from each functional clock port through buffers,
    # gates and the clock multiplexers
    # ------------------------------------------------------------------

    def label_domains(self):
        for port, domain in CLOCK_PORTS.items():
            bterm = self.block.findBTerm(port)
            if bterm is None or bterm.getNet() is None:
                continue
            nets, seen = [bterm.getNet()], set()
            while nets:
                net = nets.pop()
                if net.getName() in seen:
                    continue
                seen.add(net.getName())
                for iterm in net.getITerms():
                    if not iterm.isInputSignal():
                        continue
                    inst = iterm.getInst()
                    if inst.getMaster().isBlock():
                        continue
                    if self.is_sequential(inst):
                        if iterm.getMTerm().getSigType() == "CLOCK":
                            self.domain[inst.getName()] = domain
                        continue
                    nets.extend(out.getNet() for out in self.outputs(inst))

    # ------------------------------------------------------------------
    # Tracing through buffers, inverters and hold cells
    # ------------------------------------------------------------------

    def source(self, net):
        for _ in range(256):
            if net is None:
                return None
            found = self.driver(net)
            if found is None or isinstance(found, odb.dbBTerm):
                return found
            inst = found.getInst()
            if not self.is_pass(inst):
                return found
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
            net = inputs[0].getNet() if inputs else None
        return None

    def reaches_output_port(self, net, pattern):
        nets, seen = [net], set()
        while nets:
            net = nets.pop()
            if net is None or net.getName() in seen:
                continue
            seen.add(net.getName())
            if any(bterm.getIoType() == "OUTPUT" and pattern.match(bterm.getName()) for bterm in net.getBTerms()):
                return True
            for iterm in net.getITerms():
                if iterm.isInputSignal() and self.is_pass(iterm.getInst()):
                    nets.extend(out.getNet() for out in self.outputs(iterm.getInst()))
        return False

    # ------------------------------------------------------------------
    # Endpoint kinds
    # ------------------------------------------------------------------

    def is_receive_flop(self, inst):
        for iterm in self.data_pins(inst):
            found = self.source(iterm.getNet())
            if isinstance(found, odb.dbBTerm) and D2D_PORT.match(found.getName()):
                return True
        return False

    def is_transmit_flop(self, inst):
        return any(self.reaches_output_port(out.getNet(), D2D_PORT) for out in self.outputs(inst))

    def is_first_stage(self, inst):
        if SYNC_FIRST in inst.getName():
            return True
        own = self.domain.get(inst.getName())
        for iterm in self.data_pins(inst):
            found = self.source(iterm.getNet())
            if isinstance(found, odb.dbITerm) and self.is_sequential(found.getInst()):
                other = self.domain.get(found.getInst().getName())
                if own and other and other != own:
                    return True
        return False

    def is_read_across(self, inst):
        """The register's output reaches a data pin in another clock domain."""
        name = inst.getName()
        if name in self.launch_memo:
            return self.launch_memo[name]
        own = self.domain.get(name)
        found = False
        if own:
            nets = [(out.getNet(), 0) for out in self.outputs(inst)]
            seen, pins = set(), 0
            while nets and not found and pins < CONE_PINS:
                net, depth = nets.pop(0)
                if net is None or net.getName() in seen or depth > CONE_DEPTH:
                    continue
                seen.add(net.getName())
                for iterm in net.getITerms():
                    if not iterm.isInputSignal():
                        continue
                    pins += 1
                    load = iterm.getInst()
                    if self.is_sequential(load):
                        other = self.domain.get(load.getName())
                        if other and other != own and iterm.getMTerm().getName() not in SCAN_PINS \
                                and iterm.getMTerm().getSigType() != "CLOCK":
                            found = True
                            break
                    elif not load.getMaster().isBlock() and not self.is_gate(load):
                        nets.extend((out.getNet(), depth + 1) for out in self.outputs(load))
        self.launch_memo[name] = found
        return found

    def register_cause(self, inst):
        name = inst.getName()
        if name not in self.register_memo:
            if self.is_receive_flop(inst) or self.is_transmit_flop(inst):
                self.register_memo[name] = "d2d"
            elif self.is_first_stage(inst) or self.is_read_across(inst):
                self.register_memo[name] = "crossing"
            else:
                self.register_memo[name] = "other"
        return self.register_memo[name]

    # ------------------------------------------------------------------
    # Downstream cone of one hold cell
    # ------------------------------------------------------------------

    def endpoints(self, hold_inst):
        """Pins where the cone ends, and whether the limits cut it."""
        ends = []
        nets = [(out.getNet(), 0) for out in self.outputs(hold_inst)]
        seen, pins, cut = set(), 0, False
        while nets:
            net, depth = nets.pop(0)
            if net is None or net.getName() in seen:
                continue
            if depth > CONE_DEPTH or pins > CONE_PINS:
                cut = True
                continue
            seen.add(net.getName())
            for bterm in net.getBTerms():
                if bterm.getIoType() == "OUTPUT":
                    ends.append(("port", bterm))
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                pins += 1
                load = iterm.getInst()
                pin = iterm.getMTerm().getName()
                if load.getMaster().isBlock():
                    ends.append(("macro", iterm))
                elif self.is_sequential(load) or self.is_gate(load):
                    ends.append(("scan" if pin in SCAN_PINS else "register", iterm))
                else:
                    # Pass cells keep the depth, so a long chain is followed whole
                    step = 0 if self.is_pass(load) else 1
                    nets.extend((out.getNet(), depth + step) for out in self.outputs(load))
        return ends, cut

    def cause(self, hold_inst):
        """Causes met by the cell's cone, in table order, and whether the cone was cut."""
        ends, cut = self.endpoints(hold_inst)
        if not ends:
            return [], cut
        found = set()
        inputs = [iterm for iterm in hold_inst.getITerms() if iterm.isInputSignal()]
        start = self.source(inputs[0].getNet()) if inputs else None
        if isinstance(start, odb.dbBTerm) and D2D_PORT.match(start.getName()):
            found.add("d2d")
        for kind, pin in ends:
            if kind == "port":
                found.add("d2d" if D2D_PORT.match(pin.getName()) else "other")
            elif kind == "macro":
                found.add("macro")
            elif kind == "scan":
                found.add("scan")
            else:
                load = pin.getInst()
                if pin.getMTerm().getSigType() == "CLOCK" or self.is_gate(load):
                    found.add("other")
                else:
                    found.add(self.register_cause(load))
        return [key for key, _ in CAUSES if key in found], cut


def main():
    parser = argparse.ArgumentParser(description="Hold-cell area by cause in a routed database")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", help="also write the report here")
    parser.add_argument("--list", help="write each hold cell with its cause to this file")
    args = parser.parse_args()

    lines = [f"Hold cells of {args.odb}", ""]
    if not os.path.isfile(args.odb):
        finish(lines + [f"FAIL  {args.odb} does not exist"], 1, args.out)
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, args.odb)
    except Exception as error:
        finish(lines + [f"FAIL  {args.odb} can't be read: {error}"], 1, args.out)
    if db.getChip() is None or db.getChip().getBlock() is None:
        finish(lines + [f"FAIL  {args.odb} holds no design"], 1, args.out)
    block = db.getChip().getBlock()
    area_unit = block.getDbUnitsPerMicron() ** 2
    design = Design(block)
    design.label_domains()
    problems = []

    # Standard-cell area
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() and master.getType().startswith("CORE") and master.getType() not in PHYSICAL_ONLY:
            cell_area += master.getWidth() * master.getHeight()
    if cell_area == 0:
        finish(lines + ["FAIL  the database holds no standard cells"], 1, args.out)
    if not design.domain:
        problems.append("no register is reached from clk_core, clk_d2d or clk_ring, so crossings can't be told apart")

    # Hold cells by cause
    cells = collections.Counter()
    areas = collections.Counter()
    origin = collections.Counter()
    mixed = 0
    cut = 0
    disagree = []
    listing = []
    for name in sorted(design.hold):
        inst = design.hold[name]
        master = inst.getMaster()
        if not HOLD_MASTER.match(master.getName()):
            problems.append(f"{name} is named as a hold cell but is a {master.getName()}")
            continue
        causes, was_cut = design.cause(inst)
        if not causes:
            problems.append(f"{name} ({master.getName()}) drives no register, macro or port")
            continue
        key = causes[0]
        area = master.getWidth() * master.getHeight()
        cells[key] += 1
        areas[key] += area
        mixed += len(causes) > 1
        cut += was_cut
        eco = ECO_NAME.search(name)
        origin["ECO" if eco else "repair_timing"] += 1
        if eco and ECO_CAUSE[eco.group(2)] != key:
            disagree.append(f"{name} is named for {eco.group(2)} but its cone ends at {', '.join(causes)}")
        listing.append(f"{name} {master.getName()} {key} {'/'.join(causes)}")

    total_cells = sum(cells.values())
    total_area = sum(design.hold[name].getMaster().getWidth() * design.hold[name].getMaster().getHeight()
                     for name in design.hold if HOLD_MASTER.match(design.hold[name].getMaster().getName()))
    if total_cells == 0 and not problems:
        problems.append("no hold cells: the database has not been through hold repair, or repair named its cells otherwise")
    if sum(areas.values()) != total_area and not any("drives no" in problem for problem in problems):
        problems.append(f"the causes sum to {um2(sum(areas.values()), area_unit)} um2 against {um2(total_area, area_unit)} um2 measured")

    # Table
    lines.append("Hold cells by the cause that their downstream cone protects. A cell whose cone")
    lines.append("meets several causes counts once, under the first in the table.")
    lines.append("")
    lines.append(f"  {'Cause':<18} {'Cells':>7} {'Area um2':>14} {'Share':>8}")
    for key, title in CAUSES:
        share = 100.0 * areas[key] / total_area if total_area else 0.0
        lines.append(f"  {title:<18} {cells[key]:>7} {um2(areas[key], area_unit):>14} {share:>7.2f}%")
    lines.append(f"  {'Total':<18} {total_cells:>7} {um2(sum(areas.values()), area_unit):>14}")
    lines.append("")
    lines.append(f"  Cells from repair_timing {origin['repair_timing']}, from ECO scripts {origin['ECO']}")
    lines.append(f"  Cells whose cone meets several causes {mixed}, cones cut at {CONE_PINS} pins or {CONE_DEPTH} levels {cut}")
    lines.append(f"  Registers with a clock domain {len(design.domain)}")
    lines.append("")

    pct = 100.0 * total_area / cell_area
    lines.append("The budget is taken against every standard cell, hold cells included, and")
    lines.append("leaves out macros, fill, decap and well taps.")
    lines.append("")
    lines.append(f"  Standard-cell area {um2(cell_area, area_unit):>14} um2")
    lines.append(f"  Hold-cell area     {um2(total_area, area_unit):>14} um2, {pct:.2f}%")
    lines.append("")
    for line in disagree[:20]:
        lines.append(f"note: {line}")
    if len(disagree) > 20:
        lines.append(f"note: and {len(disagree) - 20} more cells whose name and cone disagree")
    for problem in problems[:20]:
        lines.append(f"error: {problem}")
    if len(problems) > 20:
        lines.append(f"error: and {len(problems) - 20} more")

    if args.list:
        os.makedirs(os.path.dirname(os.path.abspath(args.list)), exist_ok=True)
        with open(args.list, "w") as out:
            out.write("\n".join(listing) + "\n")

    over = pct >= BUDGET_PCT
    state = "FAIL" if over or problems else "PASS"
    lines.append(f"{state}  hold cells {pct:.2f}% of standard-cell area, budget under {BUDGET_PCT:.0f}%"
                 + (f", {len(problems)} errors" if problems else ""))
    finish(lines, 0 if state == "PASS" else 1, args.out)


main()
