"""Hold a placed level and its flow settings to the floorplan targets.

Run as: openroad -python scripts/check_floorplan.py LEVEL [TARGETS.json] [DATABASE.odb]
The targets default to flow/LEVEL/floorplan_targets.json and the database to the
one they name. Exits 1 on any miss.
"""

import fnmatch
import json
import re
import sys

import odb

EDGES = ("north", "south", "east", "west")


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


class Floorplan:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.die = self.block.getDieArea()
        self.core = self.block.getCoreArea()
        self.failures = []
        self.passes = 0

    def um(self, value):
        return value / self.dbu

    def check(self, ok, text):
        if ok:
            self.passes += 1
            print(f"PASS {text}")
        else:
            self.failures.append(text)
            print(f"FAIL {text}")

    def signal_pins(self):
        return [term for term in self.block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]

    def pin_box(self, term):
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        return boxes[0] if boxes else None

    def pin_edge(self, box):
        if box.yMin() <= self.die.yMin():
            return "south"
        if box.yMax() >= self.die.yMax():
            return "north"
        if box.xMin() <= self.die.xMin():
            return "west"
        if box.xMax() >= self.die.xMax():
            return "east"
        return "inside"

    def ports_matching(self, pattern):
        """Ports by name, a bus written name[*] in bit order, LSB first."""
        names = [term.getName() for term in self.block.getBTerms()]
        bus = re.fullmatch(r"(.+)\[\*\]", pattern)
        if bus:
            bits = []
            for name in names:
                match = re.fullmatch(re.escape(bus.group(1)) + r"\[(\d+)\]", name)
                if match:
                    bits.append((int(match.group(1)), name))
            return [name for _, name in sorted(bits)]
        return sorted(fnmatch.filter(names, pattern), key=natural_key)


def check_utilization(plan, target):
    area = 0
    for inst in plan.block.getInsts():
        master = inst.getMaster()
        area += master.getWidth() * master.getHeight()
    core = plan.core.dx() * plan.core.dy()
    utilization = 100.0 * area / core
    plan.check(abs(utilization - target["target"]) <= target["tolerance"],
               f"utilization {utilization:.1f}% (cells, taps and macros over the core), "
               f"target {target['target']} +- {target['tolerance']}")


def check_aspect(plan, target):
    aspect = plan.core.dx() / plan.core.dy()
    plan.check(abs(aspect - target["target"]) <= target["tolerance"],
               f"core {plan.um(plan.core.dx()):.2f} x {plan.um(plan.core.dy()):.2f} um, aspect {aspect:.3f}, "
               f"target {target['target']} +- {target['tolerance']}")


def check_layers(plan, target):
    tech = plan.db.getTech()
    highest = tech.findLayer(target["max_signal"]).getRoutingLevel()
    above = []
    for term in plan.signal_pins():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > highest:
                    above.append(term.getName())
    plan.check(not above, f"no signal pin above {target['max_signal']} ({len(above)} found)")

    for net_name in ("VDD", "VSS"):
        term = plan.block.findBTerm(net_name)
        layers = set()
        if term:
            layers = {box.getTechLayer().getName() for pin in term.getBPins() for box in pin.getBoxes()}
        plan.check(layers == {target["supply_pins"]},
                   f"supply pins of {net_name} on {target['supply_pins']} (found {sorted(layers) or 'none'})")

    for setting in target.get("settings", []):
        with open(setting["file"]) as handle:
            found = re.findall(setting["pattern"], handle.read())
        plan.check(found and all(value == setting["value"] for value in found),
                   f"{setting['file']}: {setting['pattern']} gives {found or 'nothing'}, "
                   f"expected {setting['value']}")


def pin_side(plan, inst):
    """The edge of the placed instance that holds its signal pins."""
    box = inst.getBBox()
    votes = dict.fromkeys(EDGES, 0)
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        x = (pin.xMin() + pin.xMax()) / 2
        y = (pin.yMin() + pin.yMax()) / 2
        distances = {"west": x - box.xMin(), "east": box.xMax() - x,
                     "south": y - box.yMin(), "north": box.yMax() - y}
        votes[min(distances, key=distances.get)] += 1
    return max(votes, key=votes.get)


def flush_edges(plan, box):
    edges = []
    if box.yMax() == plan.core.yMax():
        edges.append("north")
    if box.yMin() == plan.core.yMin():
        edges.append("south")
    if box.xMin() == plan.core.xMin():
        edges.append("west")
    if box.xMax() == plan.core.xMax():
        edges.append("east")
    return edges


def keepout_width(plan, inst, side):
    """Widest soft blockage that lies against the instance's side and spans it."""
    box = inst.getBBox()
    halo = inst.getHalo()
    reach = max(halo.xMin(), halo.xMax(), halo.yMin(), halo.yMax()) if halo else 0
    widest = 0
    for blockage in plan.block.getBlockages():
        if not blockage.isSoft():
            continue
        area = blockage.getBBox()
        if side in ("east", "west"):
            touches = (area.xMin() - box.xMax() if side == "east" else box.xMin() - area.xMax())
            spans = area.yMin() <= box.yMin() and area.yMax() >= box.yMax()
            width = area.xMax() - area.xMin()
        else:
            touches = (area.yMin() - box.yMax() if side == "north" else box.yMin() - area.yMax())
            spans = area.xMin() <= box.xMin() and area.xMax() >= box.xMax()
            width = area.yMax() - area.yMin()
        if 0 <= touches <= reach and spans:
            widest = max(widest, width)
    return plan.um(widest)


def check_instances(plan, targets):
    for target in targets:
        found = [inst for inst in plan.block.getInsts()
                 if fnmatch.fnmatch(inst.getName(), target["name"])
                 and ("master" not in target or inst.getMaster().getName() == target["master"])]
        label = f"{target['name']} ({target.get('master', 'any master')})"
        if "count" in target:
            plan.check(len(found) == target["count"], f"{label}: {len(found)} found, {target['count']} expected")
        for inst in found:
            name = inst.getName()
            if "orientation" in target:
                plan.check(inst.getOrient() == target["orientation"],
                           f"{name} placed {inst.getOrient()}, expected {target['orientation']}")
            if "flush" in target:
                edges = flush_edges(plan, inst.getBBox())
                missing = [edge for edge in target["flush"] if edge not in edges]
                plan.check(not missing, f"{name} flush with the core's {', '.join(target['flush'])} edges"
                           + (f" (not {', '.join(missing)})" if missing else ""))
            side = target.get("pin_side")
            if side:
                actual = pin_side(plan, inst)
                plan.check(actual == side, f"{name} pins face {actual}, expected {side}")
            if "halo_um" in target:
                halo = inst.getHalo()
                sides = [plan.um(value) for value in (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())] if halo else []
                plan.check(bool(sides) and min(sides) >= target["halo_um"] - 1e-6,
                           f"{name} halo {sides or 'none'} um, at least {target['halo_um']}")
            if side and "keepout_um" in target:
                width = keepout_width(plan, inst, side)
                plan.check(width >= target["keepout_um"] - 1e-6,
                           f"{name} keep-out on its {side} pin side {width:.2f} um, at least {target['keepout_um']}")


def check_pins(plan, targets):
    for target in targets:
        names = set()
        for pattern in target["ports"]:
            names.update(plan.ports_matching(pattern))
        names &= {term.getName() for term in plan.signal_pins()}
        wrong_edge = []
        wrong_layer = []
        for term in plan.signal_pins():
            if term.getName() not in names:
                continue
            box = plan.pin_box(term)
            if box is None or plan.pin_edge(box) != target["edge"]:
                wrong_edge.append(term.getName())
            elif "layer" in target and box.getTechLayer().getName() != target["layer"]:
                wrong_layer.append(term.getName())
        plan.check(not wrong_edge, f"{len(names)} pins of {target['ports']} on the {target['edge']} edge"
                   + (f" (not: {', '.join(wrong_edge[:5])})" if wrong_edge else ""))
        if "layer" in target:
            plan.check(not wrong_layer, f"those pins on {target['layer']}"
                       + (f" (not: {', '.join(wrong_layer[:5])})" if wrong_layer else ""))


def expected_order(plan, sequence):
    order = []
    for part in sequence:
        if "lanes" in part:
            first, last = part["lanes"]
            width = part["lane_bits"]
            for lane in range(first, last + 1):
                for bus in part["buses"]:
                    order.extend(f"{bus}[{bit}]" for bit in range(width * lane, width * lane + width))
        else:
            for pattern in part["ports"]:
                order.extend(plan.ports_matching(pattern))
    return order


def check_pin_order(plan, targets):
    for target in targets:
        edge = target["edge"]
        start = target.get("from", "west" if edge in ("north", "south") else "north")
        placed = []
        for term in plan.signal_pins():
            box = plan.pin_box(term)
            if box is not None and plan.pin_edge(box) == edge:
                position = (box.xMin() + box.xMax()) / 2 if edge in ("north", "south") else (box.yMin() + box.yMax()) / 2
                placed.append((position, term.getName()))
        placed.sort(reverse=start in ("east", "north"))
        actual = [name for _, name in placed]
        expected = expected_order(plan, target["sequence"])
        first_miss = next((index for index, (a, b) in enumerate(zip(actual, expected)) if a != b), None)
        if first_miss is None and len(actual) != len(expected):
            first_miss = min(len(actual), len(expected))
        detail = ""
        if first_miss is not None:
            detail = (f"; position {first_miss} holds "
                      f"{actual[first_miss] if first_miss < len(actual) else 'nothing'}, expected "
                      f"{expected[first_miss] if first_miss < len(expected) else 'nothing'}")
        plan.check(first_miss is None,
                   f"{len(actual)} pins on the {edge} edge in order from the {start} ({len(expected)} listed){detail}")


def check_middle_pins(plan, targets):
    for target in targets:
        term = plan.block.findBTerm(target["port"])
        box = plan.pin_box(term) if term else None
        if box is None:
            plan.check(False, f"{target['port']} is placed")
            continue
        if target["edge"] in ("north", "south"):
            offset = abs((box.xMin() + box.xMax()) / 2 - (plan.die.xMin() + plan.die.xMax()) / 2) / plan.die.dx()
        else:
            offset = abs((box.yMin() + box.yMax()) / 2 - (plan.die.yMin() + plan.die.yMax()) / 2) / plan.die.dy()
        plan.check(plan.pin_edge(box) == target["edge"] and 100 * offset <= target["tolerance_pct"],
                   f"{target['port']} on the {plan.pin_edge(box)} edge, {100 * offset:.1f}% of the edge "
                   f"from its middle (at most {target['tolerance_pct']}%)")


def check_channels(plan, targets):
    for target in targets:
        first, second = (
            [inst for inst in plan.block.getInsts() if fnmatch.fnmatch(inst.getName(), pattern)]
            for pattern in target["between"])
        if len(first) != 1 or len(second) != 1:
            plan.check(False, f"channel between {target['between']}: instances not found once each")
            continue
        a, b = first[0].getBBox(), second[0].getBBox()
        gap = max(b.xMin() - a.xMax(), a.xMin() - b.xMax(), b.yMin() - a.yMax(), a.yMin() - b.yMax())
        plan.check(0 <= plan.um(gap) <= target["max_um"],
                   f"channel between {target['between'][0]} and {target['between'][1]} {plan.um(gap):.2f} um, "
                   f"at most {target['max_um']}")


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: openroad -python scripts/check_floorplan.py LEVEL [TARGETS.json] [DATABASE.odb]")
    level = sys.argv[1]
    path = f"flow/{level}/floorplan_targets.json"
    database = None
    for argument in sys.argv[2:]:
        if argument.endswith(".json"):
            path = argument
        elif argument.endswith(".odb"):
            database = argument
        else:
            sys.exit(f"{argument} is neither a targets file (.json) nor a database (.odb)")
    with open(path) as handle:
        targets = json.load(handle)
    if targets.get("level", level) != level:
        sys.exit(f"{path} holds the targets of {targets['level']}, not {level}")
    plan = Floorplan(database or targets.get("database", f"build/{level}/6_place.odb"))

    if "utilization_pct" in targets:
        check_utilization(plan, targets["utilization_pct"])
    if "core_aspect" in targets:
        check_aspect(plan, targets["core_aspect"])
    if "layers" in targets:
        check_layers(plan, targets["layers"])
    check_instances(plan, targets.get("instances", []))
    check_pins(plan, targets.get("pins", []))
    check_pin_order(plan, targets.get("pin_order", []))
    check_middle_pins(plan, targets.get("middle_pins", []))
    check_channels(plan, targets.get("channels", []))

    print(f"{level}: {plan.passes} passed, {len(plan.failures)} failed")
    sys.exit(1 if plan.failures else 0)


if __name__ == "__main__":
    main()
