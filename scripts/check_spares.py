#!/usr/bin/env python3
# Spare cells of a level against their plan

import argparse
import math
import os
import re
import sys
import traceback
from collections import defaultdict

from repair_buffers import FLOW_PATTERNS, LEVELS, SPARE_CELL, Classifier, Design, Failure, read_def, read_lefs, table

# Masters that carry no logic, by name. A master without signal pins counts as physical too.
PHYSICAL_MASTERS = ["FILLER*", "DECAP*", "TAPCELL*"]
PHYSICAL = re.compile("|".join(pattern.replace("*", r"\w*") for pattern in PHYSICAL_MASTERS) + "$")
TIE_MASTER = "TIELOx1_ASAP7_75t_R"
FLOP_PINS = {"CLK", "D", "SE", "SI", "QN"}
SCAN_ENABLE = "scan_en"
BUFFER = re.compile(r"(BUF|HB|INV|CKINVDC)\w*_ASAP7_75t_\w+$")
CLOCK_CELLS = [pattern for pattern, origin, cause in FLOW_PATTERNS if origin == "clock"]
PLAN_COLUMNS = ["name", "cluster", "master", "x_um", "y_um"]


def report(message):
    print(f"check_spares: {message}", flush=True)


def shown(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


class Cluster:
    def __init__(self, number):
        self.number = number
        self.tie = None
        self.flops = []
        self.gates = []
        self.clocks = set()
        self.problems = []

    def cells(self):
        return ([self.tie] if self.tie else []) + self.flops + self.gates


class Spares:
    def __init__(self, design, level, arguments):
        self.design = design
        self.level = level
        self.arguments = arguments
        self.units = design.units
        self.failed = []
        self.logic = []
        self.spares = []
        self.stray = []
        self.clusters = {}
        self.pins = Classifier(design, level, set())
        self.pins.sort_pins()

    def master(self, cell):
        return self.design.masters[self.design.cells[cell]]

    def fail(self, check, message):
        report(f"{check}: {message}")
        if check not in self.failed:
            self.failed.append(check)

    # Sort the instances into macros, physical cells, spares and logic cells
    def sort_cells(self):
        for cell, name in self.design.cells.items():
            master = self.design.masters.get(name)
            if master is None:
                raise Failure(f"instance {cell} is of {name}, which no LEF defines")
            if master.kind in ("BLOCK", "RING", "COVER") or master.kind.startswith("PAD"):
                continue
            if PHYSICAL.match(name) or master.is_physical():
                continue
            if master.size is None:
                raise Failure(f"the LEF of {name} gives no size")
            match = SPARE_CELL.match(cell)
            if match:
                self.spares.append(cell)
                number = int(re.match(r"spare_c(\d+)_", cell).group(1))
                cluster = self.clusters.setdefault(number, Cluster(number))
                if match.group(1) == "tie":
                    cluster.tie = cell
                elif FLOP_PINS <= set(master.pins):
                    cluster.flops.append(cell)
                else:
                    cluster.gates.append(cell)
            else:
                self.logic.append(cell)
                if cell.startswith("spare_"):
                    self.stray.append(cell)
        report(f"{len(self.logic)} logic cells, {len(self.spares)} spare cells in {len(self.clusters)} clusters "
               f"(physical masters: {', '.join(PHYSICAL_MASTERS)} and any without signal pins)")

    def centre(self, cell):
        status, x, y, orient = self.design.places[cell]
        width, height = self.master(cell).size
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / self.units + width / 2, y / self.units + height / 2

    def qualifies(self, cluster):
        return len(cluster.flops) >= self.arguments.min_flops and len(cluster.gates) >= self.arguments.min_gates

    # Measure each logic cell's distance to the nearest spare of a qualifying cluster
    def check_distance(self):
        radius = self.arguments.radius
        unplaced = [cell for cell in self.logic + self.spares if cell not in self.design.places]
        if unplaced:
            self.fail("distance", f"{len(unplaced)} cells are not placed, {unplaced[0]} first")
            return "not measured"
        qualifying = [cluster for cluster in self.clusters.values() if self.qualifies(cluster)]
        if not qualifying:
            self.fail("distance", f"no cluster has {self.arguments.min_flops} spare flops and "
                                  f"{self.arguments.min_gates} spare gates")
            return "no qualifying cluster"
        buckets = defaultdict(list)
        for cluster in qualifying:
            for cell in cluster.cells():
                x, y = self.centre(cell)
                buckets[(int(x // radius), int(y // radius))].append((x, y))
        west, east = min(i for i, j in buckets), max(i for i, j in buckets)
        south, north = min(j for i, j in buckets), max(j for i, j in buckets)
        worst = (0.0, None)
        over = 0
        for cell in self.logic:
            x, y = self.centre(cell)
            bx, by = int(x // radius), int(y // radius)
            best = math.inf
            ring = 0
            reach = max(east - bx, bx - west, north - by, by - south)
            while ring <= reach and (ring - 1) * radius < best:
                for i in range(bx - ring, bx + ring + 1):
                    for j in range(by - ring, by + ring + 1):
                        if max(abs(i - bx), abs(j - by)) != ring:
                            continue
                        for px, py in buckets.get((i, j), ()):
                            best = min(best, math.hypot(px - x, py - y))
                ring += 1
            if best > radius:
                over += 1
            if best > worst[0]:
                worst = (best, cell)
        detail = f"largest {worst[0]:.1f} um ({worst[1]}), {over} cells over {radius:g} um"
        report(f"distance: {len(qualifying)} of {len(self.clusters)} clusters qualify, {detail}")
        if over:
            self.fail("distance", f"{over} cells lie farther than {radius:g} um from a qualifying cluster")
        return detail

    # Judge the spares' share of the cells
    def check_share(self):
        total = len(self.logic) + len(self.spares)
        share = 100.0 * len(self.spares) / total if total else 0.0
        detail = f"{len(self.spares)} spares, {len(self.logic)} cells without spares, {total} in all, {share:.2f}%"
        low, high = self.arguments.share_min, self.arguments.share_max
        report(f"share: {detail} (allowed {low:g}% to {high:g}%)")
        if not low <= share <= high:
            self.fail("share", f"{share:.2f}% lies outside {low:g}% to {high:g}%")
        return detail

    # Compare every spare with its line of the plan
    def check_plan(self, path):
        if not os.path.isfile(path):
            self.fail("plan", f"no plan file {shown(path)}")
            return "no plan"
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle if line.strip()]
        if not lines or lines[0].split() != PLAN_COLUMNS:
            raise Failure(f"{path}: the first line is not the header {' '.join(PLAN_COLUMNS)}")
        plan = {}
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t") if "\t" in line else line.split()
            try:
                name, cluster, master, x, y = [field.strip() for field in fields]
                location = (round(float(x) * self.units), round(float(y) * self.units))
                cluster = int(cluster.lstrip("c"))
            except ValueError:
                raise Failure(f"{path}, line {number}: unreadable '{line}'")
            match = SPARE_CELL.match(name)
            if not match or int(re.match(r"spare_c(\d+)_", name).group(1)) != cluster:
                raise Failure(f"{path}, line {number}: {name} is no spare name of cluster {cluster}")
            if name in plan:
                raise Failure(f"{path}, line {number}: {name} planned twice")
            plan[name] = (master, location)
        report(f"plan: {len(plan)} spares in {shown(path)}")
        if not plan:
            self.fail("plan", "the plan lists no spare")
        problems = defaultdict(list)
        for name, (master, location) in sorted(plan.items()):
            if name not in self.design.cells:
                problems["removed"].append(name)
                continue
            if self.design.cells[name] != master:
                problems["resized"].append(f"{name} {master} -> {self.design.cells[name]}")
            status, x, y, orient = self.design.places.get(name, ("UNPLACED", None, None, None))
            if (x, y) != location:
                now = "unplaced" if x is None else f"({x / self.units:g}, {y / self.units:g})"
                problems["moved"].append(f"{name} {now}, planned ({location[0] / self.units:g}, "
                                         f"{location[1] / self.units:g})")
            if status != "FIXED":
                problems["not FIXED"].append(f"{name} {status}")
        problems["not in the plan"] = sorted(set(self.spares) - set(plan)) + self.stray
        for kind, cells in problems.items():
            if cells:
                self.fail("plan", f"{len(cells)} {kind}: {', '.join(cells[:4])}{' ...' if len(cells) > 4 else ''}")
        return ", ".join(f"{len(cells)} {kind}" for kind, cells in problems.items() if cells) or \
            f"{len(plan)} spares as planned"

    def net(self, cell, pin):
        return self.design.pin_nets[cell].get(pin)

    def input_pins(self, cell):
        return self.master(cell).signal_pins("INPUT")

    # Follow a net back through buffers and inverters to the port or cell that drives it.
    # The repair splits long nets with pairs of inverters, so the number of inversions counts.
    def source(self, net):
        inverted = False
        for step in range(100):
            owner, pin = self.pins.drivers.get(net, (None, None))
            if owner is None or not BUFFER.match(self.design.cells[owner]):
                return owner, pin, inverted
            inverted ^= self.design.cells[owner].startswith("INV")
            net = self.net(owner, self.input_pins(owner)[0])
        return owner, pin, inverted

    def clock_driver(self, net):
        owner, pin = self.pins.drivers.get(net, (None, None))
        if owner is None and pin in LEVELS[self.level]["clocks"]:
            return f"clock root {pin}"
        if owner is not None and any(pattern.match(owner) for pattern in CLOCK_CELLS):
            return f"clock buffer {owner}"
        return None

    # Check the tie net, the gates' inputs and outputs and the flops' pins of every cluster
    def check_ties(self):
        for number, cluster in sorted(self.clusters.items()):
            tag = f"spare_c{number:02d}"
            tie_net = f"{tag}_tielo"
            tie_pins = set(self.design.net_pins.get(tie_net, []))
            if cluster.tie is None:
                cluster.problems.append(f"no tie cell {tag}_tie")
            elif self.design.cells[cluster.tie] != TIE_MASTER:
                cluster.problems.append(f"{cluster.tie} is {self.design.cells[cluster.tie]}, not {TIE_MASTER}")
            elif self.net(cluster.tie, self.master(cluster.tie).signal_pins("OUTPUT")[0]) != tie_net:
                cluster.problems.append(f"{cluster.tie} does not drive {tie_net}")
            for owner, pin in sorted(tie_pins, key=str):
                if owner is None:
                    cluster.problems.append(f"port {pin} on {tie_net}")
                elif owner != cluster.tie and owner not in cluster.flops + cluster.gates:
                    cluster.problems.append(f"{owner} ({self.design.cells[owner]}) on {tie_net}")
            for gate in cluster.gates:
                for pin in self.input_pins(gate):
                    if self.net(gate, pin) != tie_net:
                        cluster.problems.append(f"{gate}/{pin} on {self.net(gate, pin) or 'no net'}, not {tie_net}")
                for pin in self.master(gate).signal_pins("OUTPUT"):
                    net = self.net(gate, pin)
                    if net is not None and len(self.design.net_pins[net]) > 1:
                        cluster.problems.append(f"{gate}/{pin} drives {net}")
            for flop in cluster.flops:
                if self.net(flop, "D") != tie_net:
                    cluster.problems.append(f"{flop}/D on {self.net(flop, 'D') or 'no net'}, not {tie_net}")
                for pin in ("CLK", "SE", "SI", "QN"):
                    if self.net(flop, pin) is None:
                        cluster.problems.append(f"{flop}/{pin} on no net")
                    elif self.net(flop, pin).startswith("spare_c") and self.net(flop, pin).endswith("_tielo"):
                        cluster.problems.append(f"{flop}/{pin} on the tie net {self.net(flop, pin)}")
                if any(self.net(flop, pin) is None for pin in ("CLK", "SE", "SI", "QN")):
                    continue
                clock = self.clock_driver(self.net(flop, "CLK"))
                if clock is None:
                    owner, pin = self.pins.drivers.get(self.net(flop, "CLK"), (None, None))
                    cluster.problems.append(f"{flop}/CLK driven by {owner or pin or 'nothing'}, no clock buffer")
                else:
                    cluster.clocks.add(clock)
                owner, pin, inverted = self.source(self.net(flop, "SE"))
                if owner is not None or pin != SCAN_ENABLE:
                    cluster.problems.append(f"{flop}/SE reaches {owner or pin or 'nothing'}, not {SCAN_ENABLE}")
                elif inverted:
                    cluster.problems.append(f"{flop}/SE is {SCAN_ENABLE} inverted")
                if self.net(flop, "SI") not in self.pins.drivers:
                    cluster.problems.append(f"{flop}/SI is not driven")
                if not self.pins.loads.get(self.net(flop, "QN")):
                    cluster.problems.append(f"{flop}/QN drives nothing")
            for problem in cluster.problems:
                self.fail("ties", f"{tag}: {problem}")
        if not self.clusters:
            self.fail("ties", "no spare clusters")
            return "no spare clusters"
        bad = sum(1 for cluster in self.clusters.values() if cluster.problems)
        return f"{len(self.clusters) - bad} of {len(self.clusters)} clusters tied and open as required"

    def cluster_table(self):
        rows = []
        for number, cluster in sorted(self.clusters.items()):
            clocks = sorted(cluster.clocks)
            clock = (clocks[0] + (f" +{len(clocks) - 1}" if len(clocks) > 1 else "")) if clocks else "-"
            rows.append([f"spare_c{number:02d}", len(cluster.flops), len(cluster.gates), "yes" if cluster.tie else "no",
                         "yes" if self.qualifies(cluster) else "no", clock,
                         "FAIL" if cluster.problems else "PASS"])
        return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of the level")
    parser.add_argument("--plan", required=True, help="spare plan of the level (spares.tsv)")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every cell and macro")
    parser.add_argument("--radius", type=float, default=50.0, help="largest distance to a spare, um")
    parser.add_argument("--min-flops", type=int, default=2, help="spare flops of a qualifying cluster")
    parser.add_argument("--min-gates", type=int, default=8, help="spare gates of a qualifying cluster")
    parser.add_argument("--share-min", type=float, default=1.0, help="least share of spares, percent")
    parser.add_argument("--share-max", type=float, default=2.5, help="largest share of spares, percent")
    arguments = parser.parse_args()

    try:
        # Read the cells and the level
        for path in arguments.lef + [arguments.def_file]:
            if not os.path.isfile(path):
                raise Failure(f"no file {shown(path)}")
        design = Design()
        design.masters = read_lefs(arguments.lef)
        read_def(arguments.def_file, design)
        if not design.units:
            raise Failure(f"{arguments.def_file} gives no DEF units")
        report(f"{arguments.level} from {shown(arguments.def_file)}, {len(design.cells)} instances, "
               f"{len(design.net_pins)} nets")
        spares = Spares(design, arguments.level, arguments)
        spares.sort_cells()

        # Run each check
        results = [
            ("distance", spares.check_distance()),
            ("share", spares.check_share()),
            ("plan", spares.check_plan(arguments.plan)),
            ("ties", spares.check_ties()),
        ]
    except (OSError, Failure) as error:
        report(f"FAIL {error}")
        return 1
    except Exception as error:
        traceback.print_exc()
        report(f"FAIL {type(error).__name__}: {error}")
        return 1

    # Write the clusters and the checks
    if spares.clusters:
        print(table(f"{arguments.level}: spare clusters", spares.cluster_table(),
                    ["cluster", "flops", "gates", "tie", "qualifies", "clock", "result"]))
    print(f"{arguments.level}: spare checks\n")
    for name, detail in results:
        print(f"{name:<10}{'FAIL' if name in spares.failed else 'PASS':<6}{detail}")
    print()
    if spares.failed:
        empty = "no spare cells in the layout; " if not spares.spares else ""
        report(f"FAIL {empty}{', '.join(spares.failed)}")
        return 1
    report("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
