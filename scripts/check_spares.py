#!/usr/bin/env python3
# Spare cells of a level against their plan

import argparse
import math
import os
import re
import sys
import traceback
from collections import defaultdict

from repair_buffers import FLOW_PATTERNS, SPARE_CELL, Classifier, Design, Failure, read_def, read_lefs, table

# Masters that carry no logic, by name. A master without signal pins counts as physical too.
PHYSICAL_MASTERS = ["FILLER*", "DECAP*", "TAPCELL*"]
PHYSICAL = re.compile("|".join(pattern.replace("*", r"\w*") for pattern in PHYSICAL_MASTERS) + "$")
TIE_MASTER = "TIELOx1_ASAP7_75t_R"
FLOP_PINS = {"CLK", "D", "SE", "SI", "QN"}
SCAN_ENABLE = "scan_en"
BUFFER = re.compile(r"(BUF|HB|INV|CKINVDC)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"(INV|CKINVDC)")
CLOCK_CELLS = [pattern for pattern, origin, cause in FLOW_PATTERNS if origin == "clock"]
PLAN_COLUMNS = ["name", "cluster", "master", "x_um", "y_um"]
USED_COLUMNS = ["name", "cluster", "master", "function", "x_um", "y_um", "distance_um"]
TIE_NET = re.compile(r"spare_c\d{2,}_tielo$")


def report(message):
    print(f"check_spares: {message}", flush=True)


def counted(number, word):
    return f"{number} {word}" if number == 1 else f"{number} {word}s"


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
        self.used_problems = []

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
        self.plan = None
        self.used = None
        self.used_path = None
        self.pins = Classifier(design, arguments.partition, set())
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

    def unused(self, cells):
        return [cell for cell in cells if self.used is None or cell not in self.used]

    # Count the unused spares only once a used list is given, unless every spare is asked for
    def qualifies(self, cluster, every=False):
        flops, gates = cluster.flops, cluster.gates
        if not every:
            flops, gates = self.unused(flops), self.unused(gates)
        return len(flops) >= self.arguments.min_flops and len(gates) >= self.arguments.min_gates

    # Measure each logic cell's distance to the nearest of the given spares
    def distances(self, spares):
        radius = self.arguments.radius
        buckets = defaultdict(list)
        for cell in spares:
            x, y = self.centre(cell)
            buckets[(int(x // radius), int(y // radius))].append((x, y))
        if not buckets:
            return {cell: math.inf for cell in self.logic}
        west, east = min(i for i, j in buckets), max(i for i, j in buckets)
        south, north = min(j for i, j in buckets), max(j for i, j in buckets)
        result = {}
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
            result[cell] = best
        return result

    def summary(self, distance):
        radius = self.arguments.radius
        worst = (0.0, None)
        for cell, best in distance.items():
            if best > worst[0]:
                worst = (best, cell)
        over = sum(1 for best in distance.values() if best > radius)
        if worst[0] == math.inf:
            return f"no qualifying cluster, {over} cells over {radius:g} um"
        return f"largest {worst[0]:.1f} um ({worst[1]}), {over} cells over {radius:g} um"

    # Measure the logic cells against the qualifying clusters
    def check_distance(self):
        radius = self.arguments.radius
        unplaced = [cell for cell in self.logic + self.spares if cell not in self.design.places]
        if unplaced:
            self.fail("distance", f"{len(unplaced)} cells are not placed, {unplaced[0]} first")
            return "not measured"
        if self.used is not None:
            return self.check_coverage()
        qualifying = [cluster for cluster in self.clusters.values() if self.qualifies(cluster)]
        if not qualifying:
            self.fail("distance", f"no cluster has {self.arguments.min_flops} spare flops and "
                                  f"{self.arguments.min_gates} spare gates")
            return "no qualifying cluster"
        distance = self.distances([cell for cluster in qualifying for cell in cluster.cells()])
        over = sum(1 for best in distance.values() if best > radius)
        detail = self.summary(distance)
        report(f"distance: {len(qualifying)} of {len(self.clusters)} clusters qualify, {detail}")
        if over:
            self.fail("distance", f"{over} cells lie farther than {radius:g} um from a qualifying cluster")
        return detail

    # Measure the logic cells against the clusters that keep enough unused spares. Every spare
    # is measured as well, to tell the cells that the used spares left uncovered.
    def check_coverage(self):
        radius = self.arguments.radius
        clusters = sorted(self.clusters.values(), key=lambda cluster: cluster.number)
        planned = [cluster for cluster in clusters if self.qualifies(cluster, every=True)]
        before = self.distances([cell for cluster in planned for cell in cluster.cells()])
        report(f"distance: every spare counted, {len(planned)} of {len(clusters)} clusters qualify, "
               f"{self.summary(before)}")
        remaining = [cluster for cluster in clusters if self.qualifies(cluster)]
        after = self.distances([cell for cluster in remaining for cell in self.unused(cluster.cells())])
        report(f"distance: unused spares only, {len(remaining)} of {len(clusters)} clusters qualify "
               f"({self.arguments.min_flops} unused flops and {self.arguments.min_gates} unused gates), "
               f"{self.summary(after)}")

        # List the uncovered cells, farthest first
        uncovered = sorted((cell for cell, best in after.items() if best > radius),
                           key=lambda cell: (-after[cell], cell))
        limit = self.arguments.uncovered_max
        allowed = "any number allowed" if limit is None else f"at most {limit} allowed"
        if not uncovered:
            report(f"distance: no cell uncovered, every logic cell within {radius:g} um of unused spares ({allowed})")
            return f"unused spares only, {self.summary(after)}, {allowed}"
        worst = after[uncovered[0]]
        worst = f"{worst:.1f} um" if worst < math.inf else "no qualifying cluster left"
        newly = sum(1 for cell in uncovered if before[cell] <= radius)
        names = ", ".join(uncovered[:5]) + (" ..." if len(uncovered) > 5 else "")
        report(f"distance: {len(uncovered)} cells uncovered, {newly} of them covered while every spare counts, "
               f"largest {worst}, first {names} ({allowed})")
        if limit is not None and len(uncovered) > limit:
            self.fail("distance", f"{len(uncovered)} cells uncovered, more than the {limit} allowed")
        return f"unused spares only, {len(uncovered)} cells uncovered, largest {worst}, {allowed}"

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
        self.plan = plan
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
            inverted ^= bool(INVERTER.match(self.design.cells[owner]))
            net = self.net(owner, self.input_pins(owner)[0])
        return owner, pin, inverted

    def clock_driver(self, net):
        owner, pin = self.pins.drivers.get(net, (None, None))
        if owner is None and pin in self.pins.level["clocks"]:
            return f"clock root {pin}"
        if owner is not None and any(pattern.match(owner) for pattern in CLOCK_CELLS):
            return f"clock buffer {owner}"
        return None

    # Check a spare gate, tied and open while unused, or driven and loaded once used
    def gate_problems(self, gate, tie_net, used):
        problems = []
        for pin in self.input_pins(gate):
            net = self.net(gate, pin)
            if not used:
                if net != tie_net:
                    problems.append(f"{gate}/{pin} on {net or 'no net'}, not {tie_net}")
            elif net is None:
                problems.append(f"{gate}/{pin} on no net, though listed as used")
            elif TIE_NET.match(net):
                problems.append(f"{gate}/{pin} still on the tie net {net}, though listed as used")
            elif net not in self.pins.drivers:
                problems.append(f"{gate}/{pin} on {net}, which nothing drives")
        for pin in self.master(gate).signal_pins("OUTPUT"):
            net = self.net(gate, pin)
            if not used:
                if net is not None and len(self.design.net_pins[net]) > 1:
                    problems.append(f"{gate}/{pin} drives {net}")
            elif net is None or not self.pins.loads.get(net):
                problems.append(f"{gate}/{pin} drives {'no net' if net is None else 'nothing on ' + net}, "
                                f"though listed as used")
        return problems

    # Check a spare flop's D pin, tied while unused, and its clock, scan enable and chain either way
    def flop_problems(self, cluster, flop, tie_net, used):
        problems = []
        net = self.net(flop, "D")
        if not used:
            if net != tie_net:
                problems.append(f"{flop}/D on {net or 'no net'}, not {tie_net}")
        elif net is None:
            problems.append(f"{flop}/D on no net, though listed as used")
        elif TIE_NET.match(net):
            problems.append(f"{flop}/D still on the tie net {net}, though listed as used")
        elif net not in self.pins.drivers:
            problems.append(f"{flop}/D on {net}, which nothing drives")
        for pin in ("CLK", "SE", "SI", "QN"):
            if self.net(flop, pin) is None:
                problems.append(f"{flop}/{pin} on no net")
            elif self.net(flop, pin).startswith("spare_c") and self.net(flop, pin).endswith("_tielo"):
                problems.append(f"{flop}/{pin} on the tie net {self.net(flop, pin)}")
        if any(self.net(flop, pin) is None for pin in ("CLK", "SE", "SI", "QN")):
            return problems
        clock = self.clock_driver(self.net(flop, "CLK"))
        if clock is None:
            owner, pin = self.pins.drivers.get(self.net(flop, "CLK"), (None, None))
            problems.append(f"{flop}/CLK driven by {owner or pin or 'nothing'}, no clock buffer")
        else:
            cluster.clocks.add(clock)
        owner, pin, inverted = self.source(self.net(flop, "SE"))
        if owner is not None or pin != SCAN_ENABLE:
            problems.append(f"{flop}/SE reaches {owner or pin or 'nothing'}, not {SCAN_ENABLE}")
        elif inverted:
            problems.append(f"{flop}/SE is {SCAN_ENABLE} inverted")
        if self.net(flop, "SI") not in self.pins.drivers:
            problems.append(f"{flop}/SI is not driven")
        if not self.pins.loads.get(self.net(flop, "QN")):
            problems.append(f"{flop}/QN drives nothing")
        return problems

    # Tell a spare that the used list leaves out but that logic drives or loads
    def in_use(self, cell, tie_net):
        if FLOP_PINS <= set(self.master(cell).pins):
            inputs, outputs = ["D"], []
        else:
            inputs, outputs = self.input_pins(cell), self.master(cell).signal_pins("OUTPUT")
        for pin in inputs:
            net = self.net(cell, pin)
            if net is not None and net != tie_net and not TIE_NET.match(net):
                return True
        return any(self.pins.loads.get(self.net(cell, pin)) for pin in outputs if self.net(cell, pin))

    # Put each spare's problems under the ties while unused, under the used list otherwise
    def sort_problems(self, cluster, cell, tie_net, problems):
        if self.used is not None and cell in self.used:
            cluster.used_problems += problems
        elif self.used is not None and self.in_use(cell, tie_net):
            cluster.used_problems.append(f"{cell} is in use, but the used list does not name it: {'; '.join(problems)}")
        else:
            cluster.problems += problems

    # Check the tie net, the gates' inputs and outputs and the flops' pins of every cluster
    def check_ties(self):
        used = self.used or {}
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
                self.sort_problems(cluster, gate, tie_net, self.gate_problems(gate, tie_net, gate in used))
            for flop in cluster.flops:
                self.sort_problems(cluster, flop, tie_net, self.flop_problems(cluster, flop, tie_net, flop in used))
            for problem in cluster.problems:
                self.fail("ties", f"{tag}: {problem}")
            for problem in cluster.used_problems:
                self.fail("used", f"{tag}: {problem}")
        if not self.clusters:
            self.fail("ties", "no spare clusters")
            return "no spare clusters"
        bad = sum(1 for cluster in self.clusters.values() if cluster.problems)
        if self.used is not None:
            return f"{len(self.clusters) - bad} of {len(self.clusters)} clusters with their unused spares tied and open"
        return f"{len(self.clusters) - bad} of {len(self.clusters)} clusters tied and open as required"

    # Read the list of the spares that an ECO took into use
    def read_used(self, path):
        with open(path) as handle:
            lines = [line.rstrip("\r\n") for line in handle if line.strip()]
        if not lines or lines[0].split("\t") != USED_COLUMNS:
            raise Failure(f"{path}: the first line is not the tab-separated header {' '.join(USED_COLUMNS)}")
        used = {}
        for number, line in enumerate(lines[1:], 2):
            fields = [field.strip() for field in line.split("\t")]
            try:
                name, cluster, master, function, x, y, distance = fields
                cluster = int(cluster.lstrip("c"))
                numbers = [float(x), float(y), float(distance)]
            except ValueError:
                raise Failure(f"{path}, line {number}: unreadable '{line}'")
            if not function or not all(math.isfinite(value) for value in numbers) or numbers[2] < 0:
                raise Failure(f"{path}, line {number}: unreadable '{line}'")
            if not SPARE_CELL.match(name) or int(re.match(r"spare_c(\d+)_", name).group(1)) != cluster:
                raise Failure(f"{path}, line {number}: {name} is no spare name of cluster {cluster}")
            if name in used:
                raise Failure(f"{path}, line {number}: {name} listed twice")
            used[name] = master
        report(f"used list: {len(used)} spares in {shown(path)}")
        self.used = used
        self.used_path = path

    # Compare the used list with the plan and count the spares in and out of use
    def check_used(self):
        problems = defaultdict(list)
        for name, master in sorted(self.used.items()):
            if self.plan is None:
                problems["listed without a plan to compare with"].append(name)
            elif name not in self.plan:
                problems["listed but not in the plan"].append(name)
            elif self.plan[name][0] != master:
                problems["listed as another master than planned"].append(
                    f"{name} {master}, planned {self.plan[name][0]}")
            if name.endswith("_tie"):
                problems["listed that is the tie cell of its cluster"].append(name)
        for kind, cells in problems.items():
            self.fail("used", f"{counted(len(cells), 'spare')} {kind}: {', '.join(cells[:4])}"
                              f"{' ...' if len(cells) > 4 else ''}")
        if not self.used:
            self.fail("used", f"{shown(self.used_path)} names no spare")

        # Count the spares in and out of use
        flops = [cell for cluster in self.clusters.values() for cell in cluster.flops]
        gates = [cell for cluster in self.clusters.values() for cell in cluster.gates]
        used_flops = len(flops) - len(self.unused(flops))
        used_gates = len(gates) - len(self.unused(gates))
        detail = (f"{used_flops + used_gates} used ({counted(used_flops, 'flop')}, {counted(used_gates, 'gate')}), "
                  f"{len(flops) + len(gates) - used_flops - used_gates} unused "
                  f"({counted(len(flops) - used_flops, 'flop')}, {counted(len(gates) - used_gates, 'gate')})")
        wrong = sum(len(cluster.used_problems) for cluster in self.clusters.values())
        report(f"used: {detail}, {counted(wrong, 'problem')} with spares in use")
        return detail + (f", {counted(wrong, 'problem')}" if wrong else "")

    def cluster_table(self):
        rows = []
        for number, cluster in sorted(self.clusters.items()):
            clocks = sorted(cluster.clocks)
            clock = (clocks[0] + (f" +{len(clocks) - 1}" if len(clocks) > 1 else "")) if clocks else "-"
            row = [f"spare_c{number:02d}", len(cluster.flops), len(cluster.gates)]
            if self.used is not None:
                row += [len(cluster.flops) - len(self.unused(cluster.flops)),
                        len(cluster.gates) - len(self.unused(cluster.gates))]
            rows.append(row + ["yes" if cluster.tie else "no", "yes" if self.qualifies(cluster) else "no", clock,
                               "FAIL" if cluster.problems or cluster.used_problems else "PASS"])
        return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="module of the level, for example kvc_top")
    parser.add_argument("--partition", help="module of the partitions that a top holds; not given for a partition")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of the level")
    parser.add_argument("--plan", required=True, help="spare plan of the level (spares.tsv)")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every cell and macro")
    parser.add_argument("--radius", type=float, default=50.0, help="largest distance to a spare, um")
    parser.add_argument("--min-flops", type=int, default=2, help="spare flops of a qualifying cluster")
    parser.add_argument("--min-gates", type=int, default=8, help="spare gates of a qualifying cluster")
    parser.add_argument("--share-min", type=float, default=1.0, help="least share of spares, percent")
    parser.add_argument("--share-max", type=float, default=2.5, help="largest share of spares, percent")
    parser.add_argument("--used", help="spares that an ECO took into use (spares_used.tsv)")
    parser.add_argument("--uncovered-max", type=int,
                        help="most logic cells left beyond the radius of unused spares, no limit if not given")
    arguments = parser.parse_args()
    if arguments.uncovered_max is not None and arguments.used is None:
        parser.error("--uncovered-max needs --used")
    if arguments.uncovered_max is not None and arguments.uncovered_max < 0:
        parser.error("--uncovered-max must not be negative")

    try:
        # Read the cells and the level
        for path in arguments.lef + [arguments.def_file] + ([arguments.used] if arguments.used is not None else []):
            if not os.path.isfile(path):
                raise Failure(f"no file {shown(path)}")
        design = Design()
        design.masters = read_lefs(arguments.lef)
        read_def(arguments.def_file, design)
        if not design.units:
            raise Failure(f"{arguments.def_file} gives no DEF units")
        if design.name != arguments.level:
            raise Failure(f"{shown(arguments.def_file)} is the layout of {design.name}, not {arguments.level}")
        report(f"{arguments.level} from {shown(arguments.def_file)}, {len(design.cells)} instances, "
               f"{len(design.net_pins)} nets")
        spares = Spares(design, arguments.level, arguments)
        spares.sort_cells()
        if arguments.used is not None:
            spares.read_used(arguments.used)

        # Run each check
        results = [
            ("distance", spares.check_distance()),
            ("share", spares.check_share()),
            ("plan", spares.check_plan(arguments.plan)),
            ("ties", spares.check_ties()),
        ]
        if arguments.used is not None:
            results.append(("used", spares.check_used()))
    except (OSError, Failure) as error:
        report(f"FAIL {error}")
        return 1
    except Exception as error:
        traceback.print_exc()
        report(f"FAIL {type(error).__name__}: {error}")
        return 1

    # Write the clusters and the checks
    if spares.clusters:
        used = ["used flops", "used gates"] if arguments.used is not None else []
        print(table(f"{arguments.level}: spare clusters", spares.cluster_table(),
                    ["cluster", "flops", "gates"] + used + ["tie", "qualifies", "clock", "result"]))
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
