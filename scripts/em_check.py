#!/usr/bin/env python3
# Supply current density check

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

try:
    import odb
except ImportError:
    odb = None

FLOW_LEF = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
KIT_LEF = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN_UM = 20.0
VIA_REACH_UM = 2.0
SHOWN = 5


class Failure(Exception):
    pass


def say(text):
    print(f"em_check: {text}", flush=True)


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def um(value, dbu):
    return f"{value / dbu:.3f}"


def read_limits(path):
    """DCCURRENTDENSITY AVERAGE of each routing layer (mA per um of width) and cut layer (mA per cut)."""
    if not path.is_file():
        raise Failure(f"{path} is missing")
    text = path.read_text()
    limits = {}
    for match in re.finditer(r"^[ \t]*LAYER[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.M | re.S):
        name, body = match.group(1), re.sub(r"#[^\n]*", "", match.group(2))
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        entries = re.findall(r"\bDCCURRENTDENSITY\s+([^;]*);", body)
        if not entries:
            continue
        words = entries[0].split()
        plain = len(entries) == 1 and len(words) == 2 and words[0] == "AVERAGE"
        if not plain or not re.fullmatch(r"[0-9.]+(e-?[0-9]+)?", words[1]):
            raise Failure(f"{path}: {name} has a DCCURRENTDENSITY form that this check does not read: "
                          f"{'; '.join(entries)}")
        # A cut layer's value is taken per cut, since the kit's values equal the per-via figures of its
        # process specification.
        limits[name] = (kind.group(1), float(words[1]))
    if not limits:
        raise Failure(f"{path} gives no DCCURRENTDENSITY")
    return limits


def contains(rect, point):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def overlaps(one, other):
    return one[0] <= other[2] and other[0] <= one[2] and one[1] <= other[3] and other[1] <= one[3]


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def distance(rect, point):
    return math.hypot(max(rect[0] - point[0], 0, point[0] - rect[2]), max(rect[1] - point[1], 0, point[1] - rect[3]))


class Grid:
    """Rectangles binned by location, each with a tag."""

    def __init__(self, step):
        self.step = step
        self.cells = defaultdict(list)
        self.items = []

    def add(self, rect, tag):
        index = len(self.items)
        self.items.append((rect, tag))
        for column in range(rect[0] // self.step, rect[2] // self.step + 1):
            for row in range(rect[1] // self.step, rect[3] // self.step + 1):
                self.cells[(column, row)].append(index)
        return index

    def within(self, rect):
        found = set()
        for column in range(rect[0] // self.step, rect[2] // self.step + 1):
            for row in range(rect[1] // self.step, rect[3] // self.step + 1):
                found.update(self.cells.get((column, row), ()))
        return sorted(index for index in found if overlaps(self.items[index][0], rect))

    def at(self, point, reach=0):
        found = set()
        for column in range((point[0] - reach) // self.step, (point[0] + reach) // self.step + 1):
            for row in range((point[1] - reach) // self.step, (point[1] + reach) // self.step + 1):
                for index in self.cells.get((column, row), ()):
                    if index not in found and distance(self.items[index][0], point) <= reach:
                        found.add(index)
        return sorted(found)


class NetLayout:
    """The supply net's metal as the solver sees it: special wires, via metal, instance pins and block pins."""

    def __init__(self, block, net):
        step = round(BIN_UM * block.getDbUnitsPerMicron())
        self.wires = defaultdict(lambda: Grid(step))
        self.vias = defaultdict(lambda: Grid(step))
        self.rings = []
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    self.add_via(box)
                    continue
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                kind = box.getWireShapeType().lower() or "wire"
                self.wires[box.getTechLayer().getName()].add(rect, kind)
                if kind == "ring":
                    self.rings.append((box.getTechLayer().getName(), rect))
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not inst.isPlaced():
                continue
            tag = f"pin {inst.getName()}/{iterm.getMTerm().getName()}"
            for layer, rect in iterm.getGeometries():
                if layer.getType() == "ROUTING":
                    self.wires[layer.getName()].add((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()), tag)
        self.pins = []
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if box.getTechLayer() is None or box.getTechLayer().getType() != "ROUTING":
                        continue
                    rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    self.wires[box.getTechLayer().getName()].add(rect, "block pin")
                    self.pins.append((box.getTechLayer(), rect))

    def add_via(self, box):
        cut_layer, cuts, bounds = None, 0, None
        for shape in box.getViaBoxes([]):
            layer = shape.getTechLayer()
            rect = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            bounds = rect if bounds is None else (min(bounds[0], rect[0]), min(bounds[1], rect[1]),
                                                  max(bounds[2], rect[2]), max(bounds[3], rect[3]))
            if layer.getType() == "CUT":
                cut_layer, cuts = layer.getName(), cuts + 1
            else:
                self.wires[layer.getName()].add(rect, "via metal")
        via = box.getBlockVia() or box.getTechVia()
        if cut_layer is not None:
            self.vias[cut_layer].add(bounds, (via.getName(), cuts, tuple(box.getViaXY())))


def read_segments(path, dbu):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    segments, unparsed = [], []
    with path.open(newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != HEADER:
            raise Failure(f"{path}: the header is {header}, not {','.join(HEADER)}")
        for line, row in enumerate(rows, 2):
            try:
                if len(row) != 7 or not row[0] or not row[3]:
                    raise ValueError
                x0, y0, x1, y1 = (round(float(value) * dbu) for value in (row[1], row[2], row[4], row[5]))
                current = float(row[6])
                if not math.isfinite(current) or current < 0:
                    raise ValueError
            except (ValueError, OverflowError):
                unparsed.append((line, ",".join(row)))
                continue
            segments.append((row[0], (x0, y0), row[3], (x1, y1), current))
    return segments, unparsed


def cross_section(rect, start, end):
    """The rectangle's extent across the segment's main direction."""
    along_x, along_y = abs(end[0] - start[0]), abs(end[1] - start[1])
    if along_x == along_y == 0:
        return min(rect[2] - rect[0], rect[3] - rect[1])
    return rect[3] - rect[1] if along_x >= along_y else rect[2] - rect[0]


def clip(rect, start, end):
    """The part of the segment inside the rectangle, as an interval of 0 to 1 along it, or None."""
    low, high = 0.0, 1.0
    along_x, along_y = end[0] - start[0], end[1] - start[1]
    for step, room in ((-along_x, start[0] - rect[0]), (along_x, rect[2] - start[0]),
                       (-along_y, start[1] - rect[1]), (along_y, rect[3] - start[1])):
        if step == 0:
            if room < 0:
                return None
        elif step < 0:
            low = max(low, room / step)
        else:
            high = min(high, room / step)
    return (low, high) if low <= high else None


def wire_width(grid, start, end):
    """Width, tag and index of the shape at the narrowest point of the segment, or None if a part is bare.

    Each point of the segment takes the widest shape that covers it, since the solver merges the net's
    shapes on a layer. A wire's own shape wins a tie over a pin or a via's metal."""
    pieces = []
    bounds = (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))
    for index in grid.within(bounds):
        rect, tag = grid.items[index]
        inner = clip(rect, start, end)
        if inner is not None:
            own = 0 if tag == "via metal" else 1 if tag.startswith(("pin ", "block pin")) else 2
            pieces.append((inner, (cross_section(rect, start, end), own), index))
    edges = sorted({0.0, 1.0} | {edge for inner, _, _ in pieces for edge in inner if 0.0 < edge < 1.0})
    narrowest = None
    for left, right in zip(edges, edges[1:] or edges):
        covering = [(rank, index) for inner, rank, index in pieces if inner[0] <= left and right <= inner[1]]
        if not covering:
            return None
        rank, index = max(covering)
        if narrowest is None or rank[0] < narrowest[0]:
            narrowest = (rank[0], grid.items[index][1], index)
    return narrowest


def find_via(grid, start, end, reach):
    """The via that holds an end of the segment, else one within reach.

    Of several, the one centred nearest an end wins, and the one with the fewest cuts on a tie."""
    def rank(index):
        name, cuts, centre = grid.items[index][1]
        return min(math.dist(centre, start), math.dist(centre, end)), cuts

    for limit in (0, reach):
        found = set(grid.at(start, limit)) | set(grid.at(end, limit))
        if found:
            return min(found, key=rank), limit > 0
    return None, False


class Worst:
    def __init__(self):
        self.count = 0
        self.over = 0
        self.top = None

    def add(self, share, text):
        self.count += 1
        self.over += share > 1
        if self.top is None or share > self.top[0]:
            self.top = (share, text)


def check_net(net_name, csv_path, block, tech, limits, log_path):
    """Judge one net; return the number of faults found."""
    faults = 0
    net = block.findNet(net_name)
    if net is None:
        raise Failure(f"{net_name} is not a net of {block.getName()}")
    dbu = block.getDbUnitsPerMicron()
    segments, unparsed = read_segments(csv_path, dbu)
    say(f"{net_name}: {count(len(segments), 'segment')} read from {csv_path}")
    if unparsed:
        for line, text in unparsed[:SHOWN]:
            say(f"{net_name}: line {line} cannot be read: {text!r}")
        say(f"FAIL {net_name}: {count(len(unparsed), 'line')} cannot be read")
        faults += 1
    if not segments:
        say(f"FAIL {net_name}: no segment read")
        return faults + 1

    # Check the layers against the technology
    cuts_between = {}
    for layer in tech.getLayers():
        if layer.getType() == "CUT" and layer.getLowerLayer() is not None and layer.getUpperLayer() is not None:
            cuts_between[(layer.getLowerLayer().getName(), layer.getUpperLayer().getName())] = layer.getName()
    routing = {layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
    used = set()
    for lower, _, upper, _, _ in segments:
        used.add(lower if lower == upper else cuts_between.get((lower, upper), f"{lower}-{upper}"))
    strangers = sorted(name for name in used if name not in routing and name not in cuts_between.values())
    if strangers:
        raise Failure(f"{net_name}: {', '.join(strangers)} joins no pair of adjacent layers of the technology")
    missing = sorted(name for name in used if name not in limits)
    if missing:
        raise Failure(f"{net_name}: the technology LEF gives no DCCURRENTDENSITY for {', '.join(missing)}")

    layout = NetLayout(block, net)
    reach = round(VIA_REACH_UM * dbu)

    # Find each segment's width or cut count
    judged = []
    unassigned = defaultdict(list)
    via_users = defaultdict(list)
    near_vias = 0
    for number, (lower, start, upper, end, current) in enumerate(segments):
        if lower == upper:
            found = wire_width(layout.wires[lower], start, end) if lower in layout.wires else None
            if found is None:
                unassigned[lower].append(number)
                continue
            width, tag, index = found
            judged.append((number, lower, width, tag, index))
        else:
            cut = cuts_between[(lower, upper)]
            index, near = find_via(layout.vias[cut], start, end, reach) if cut in layout.vias else (None, False)
            if index is None:
                unassigned[cut].append(number)
                continue
            near_vias += near
            via_users[(cut, index)].append(number)
            judged.append((number, cut, None, None, index))

    # Judge against the limits
    per_layer = defaultdict(Worst)
    uneven_vias = 0
    offenders = []
    for number, layer, width, tag, index in judged:
        lower, start, upper, end, current = segments[number]
        milliamps = current * 1e3
        where = f"({um((start[0] + end[0]) / 2, dbu)}, {um((start[1] + end[1]) / 2, dbu)})"
        if width is None:
            name, cuts, _ = layout.vias[layer].items[index][1]
            # The solver splits a large via into one segment per cut, and merges some of them again where
            # their nodes lie close together. Every segment of a shared via is judged as a single cut, which
            # is exact for an even split and pessimistic where cuts were merged.
            users = len(via_users[(layer, index)])
            if users > 1:
                uneven_vias += users != cuts
                cuts = 1
            share = milliamps / (cuts * limits[layer][1])
            text = f"{milliamps:.4g} mA through {cuts} cut{'s' if cuts > 1 else ''} of {name} at {where}"
        else:
            if width <= 0:
                unassigned[layer].append(number)
                continue
            share = milliamps / (width / dbu * limits[layer][1])
            text = f"{milliamps:.4g} mA on {um(width, dbu)} um of {tag} at {where}"
        per_layer[layer].add(share, text)
        if share > 1:
            offenders.append((share, layer, text))

    order = [layer.getName() for layer in tech.getLayers()]
    for layer in sorted(per_layer, key=order.index):
        worst = per_layer[layer]
        unit = "mA/um" if limits[layer][0] == "ROUTING" else "mA/cut"
        say(f"{net_name} {layer}: {count(worst.count, 'segment')}, limit {limits[layer][1]:g} {unit}, "
            f"worst {100 * worst.top[0]:.1f}% ({worst.top[1]}), {worst.over} over")
    if near_vias:
        say(f"{net_name}: {count(near_vias, 'via segment')} within {VIA_REACH_UM:g} um of their via, not on it")
    if uneven_vias:
        say(f"{net_name}: {count(uneven_vias, 'via segment')} of vias split into fewer segments than cuts, "
            "judged as one cut each")
    if offenders:
        for share, layer, text in sorted(offenders, reverse=True)[:SHOWN]:
            say(f"{net_name} {layer}: {100 * share:.1f}% of the limit, {text}")
        say(f"FAIL {net_name}: {count(len(offenders), 'segment')} over the limit")
        faults += 1
    lost = sum(map(len, unassigned.values()))
    if lost:
        for layer, numbers in sorted(unassigned.items()):
            lower, start, upper, end, current = segments[numbers[0]]
            say(f"{net_name} {layer}: {count(len(numbers), 'segment')} on no shape of the net, "
                f"first from ({um(start[0], dbu)}, {um(start[1], dbu)}) to ({um(end[0], dbu)}, {um(end[1], dbu)})")
        say(f"FAIL {net_name}: {count(lost, 'segment')} without a width or cut count")
        faults += 1

    report_rings(net_name, layout, segments, limits, dbu)
    faults += report_feed(net, block, layout, segments, dbu)
    report_solver_total(net_name, log_path)
    return faults


def report_rings(net_name, layout, segments, limits, dbu):
    """The largest current along each side of the core ring, on the ring's own width."""
    if not layout.rings:
        say(f"{net_name}: no ring")
        return
    load = [0.0] * len(layout.rings)
    for lower, start, upper, end, current in segments:
        for number, (layer, rect) in enumerate(layout.rings):
            if lower == upper == layer and contains(rect, start) and contains(rect, end):
                load[number] = max(load[number], current)
    left = min(rect[0] for _, rect in layout.rings)
    low = min(rect[1] for _, rect in layout.rings)
    right = max(rect[2] for _, rect in layout.rings)
    high = max(rect[3] for _, rect in layout.rings)
    for number, (layer, rect) in enumerate(layout.rings):
        if rect[2] - rect[0] >= rect[3] - rect[1]:
            side, width = ("north" if rect[1] + rect[3] > low + high else "south"), rect[3] - rect[1]
        else:
            side, width = ("east" if rect[0] + rect[2] > left + right else "west"), rect[2] - rect[0]
        milliamps = 1e3 * load[number]
        share = milliamps / (width / dbu * limits[layer][1])
        say(f"{net_name} ring {side} ({layer}, {um(width, dbu)} um): at most {milliamps:.4g} mA, "
            f"{100 * share:.1f}% of its limit")


def report_feed(net, block, layout, segments, dbu):
    """Current that leaves the net's feed points, for each supply pad where they lie in pads."""
    net_name = net.getName()
    if not layout.pins:
        say(f"{net_name}: no block pin")
        return 0

    # Pick the pins that the solver feeds: those in pads if any, on their highest layer
    boxes = []
    for inst in block.getInsts():
        if inst.getMaster().getType().startswith(("PAD", "COVER")):
            box = inst.getBBox()
            boxes.append((inst, (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    bonded = [(layer, rect) for layer, rect in layout.pins if any(inside(rect, box) for _, box in boxes)]
    fed = bonded or layout.pins
    top = max(layer.getRoutingLevel() for layer, _ in fed)
    fed = [(layer.getName(), rect) for layer, rect in fed if layer.getRoutingLevel() == top]

    # Widen each fed pin in a pad to all of that pad's pin shapes on the net, since the solver joins
    # them inside the cell without writing a segment
    regions = {}
    for layer, rect in fed:
        holder = next((inst for inst, box in boxes if inside(rect, box)), None) if bonded else None
        name = holder.getName() if holder else ""
        regions.setdefault(name, (holder, []))[1].append((layer, rect))
    for holder, shapes in regions.values():
        for iterm in holder.getITerms() if holder else []:
            if iterm.getNet() is not None and iterm.getNet().getName() == net_name:
                shapes += [(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
                           for layer, rect in iterm.getGeometries() if layer.getType() == "ROUTING"]

    # Add up the current of every segment that leaves a region
    step = round(BIN_UM * dbu)
    grids = defaultdict(lambda: Grid(step))
    regions = list(regions.values())
    for number, (_, shapes) in enumerate(regions):
        for layer, rect in shapes:
            grids[layer].add(rect, number)
    drawn = [0.0] * len(regions)
    for lower, start, upper, end, current in segments:
        at_start = {grids[lower].items[index][1] for index in grids[lower].at(start)} if lower in grids else set()
        at_end = {grids[upper].items[index][1] for index in grids[upper].at(end)} if upper in grids else set()
        for number in at_start ^ at_end:
            drawn[number] += current
    total = 1e3 * sum(drawn)
    if not bonded:
        say(f"{net_name}: {total:.4g} mA leaves its {count(len(fed), 'block pin shape')} on {fed[0][0]}")
        return 0

    # Name the supply pad beside each bond pad
    faults = 0
    cells = [(inst, box) for inst, box in boxes if inst.getMaster().getType() == "PAD_POWER"]
    cells = cells or [(inst, box) for inst, box in boxes if inst.getMaster().getType().startswith("PAD")]
    for number, (holder, shapes) in enumerate(regions):
        pad = holder
        box = next(box for inst, box in boxes if inst is holder)
        centre = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
        if not holder.getMaster().getType().startswith("PAD") and cells:
            pad = min(cells, key=lambda entry: distance(entry[1], centre))[0]
        where = f"({um(centre[0], dbu)}, {um(centre[1], dbu)})"
        say(f"{net_name} pad {pad.getName()} ({pad.getMaster().getName()}) fed at {where}: "
            f"{1e3 * drawn[number]:.4g} mA")
        if drawn[number] == 0:
            say(f"FAIL {net_name}: no current leaves the pins of {holder.getName()}")
            faults += 1
    say(f"{net_name}: {total:.4g} mA from {count(len(regions), 'supply pad')}")
    # The I/O library's README, its datasheets for each corner and its drive and input notes state no DC
    # current for sg13g2_IOPadVdd or sg13g2_IOPadVss, so a pad is judged by the metal on either side of it.
    say(f"{net_name}: the I/O library states no DC current limit for its supply pads, so only their metal is judged")
    return faults


def report_solver_total(net_name, log_path):
    """The net's current from the solver's own total power, for comparison with the current that leaves the pins."""
    logs = {path: path.read_text() for path in log_path.parent.glob("*.log")}
    power = re.search(r"Total power\s*:\s*(\S+)\s*W", logs.get(log_path, ""))
    # A ground net's log gives 0 V, so the highest supply of the other nets stands in.
    volts = [float(value) for text in logs.values() for value in re.findall(r"Supply voltage\s*:\s*(\S+)\s*V", text)]
    if power is None or not volts or max(volts) <= 0:
        say(f"{net_name}: no total power in {log_path}")
        return
    say(f"{net_name}: the solver's total power gives {1e3 * float(power.group(1)) / max(volts):.4g} mA")


def main():
    parser = argparse.ArgumentParser(description="DC current density of the supply nets of a signoff run")
    parser.add_argument("run", type=Path, help="signoff output folder (holds ir/ and layout/)")
    parser.add_argument("--net", action="append", help="supply net (default: every ir/NET.current.csv)")
    parser.add_argument("--lef", default=FLOW_LEF, help="technology LEF with the limits")
    parser.add_argument("--kit-lef", default=KIT_LEF, help="the kit's copy, which must give the same limits")
    parser.add_argument("--odb", type=Path, help="layout (default: RUN/layout/final.odb)")
    args = parser.parse_args()

    faults = 0
    try:
        # Read the limits from both copies of the technology LEF
        lef = Path(os.path.expandvars(args.lef))
        kit_lef = Path(os.path.expandvars(args.kit_lef))
        limits = read_limits(lef)
        other = read_limits(kit_lef)
        if other != limits:
            differ = sorted(name for name in limits.keys() | other.keys() if limits.get(name) != other.get(name))
            raise Failure(f"{lef} and {kit_lef} differ in DCCURRENTDENSITY on {', '.join(differ)}")
        units = {"ROUTING": "mA/um", "CUT": "mA/cut"}
        listed = ", ".join(f"{name} {value:g} {units[kind]}" for name, (kind, value) in limits.items())
        say(f"limits from {lef}: {listed}")
        # The LEF names no temperature. The SG13G2 Process Specification (Rev. 1.2, section 2.15, Maximum
        # Current Densities) gives the same figures, per via for the cuts, for 11 years at 105 C.
        say("the LEF names no temperature; the kit's process specification gives these limits for 11 years at 105 C")

        # Open the layout
        odb_path = args.odb or args.run / "layout" / "final.odb"
        if not odb_path.is_file():
            raise Failure(f"{odb_path} is missing")
        database = odb.dbDatabase.create()
        odb.read_db(database, str(odb_path))
        if database.getChip() is None or database.getChip().getBlock() is None:
            raise Failure(f"{odb_path} holds no block")
        block = database.getChip().getBlock()
        tech = database.getTech()
        say(f"layout {block.getName()} from {odb_path}")

        # Check each net
        found = (args.run / "ir").glob("*.current.csv")
        nets = args.net or sorted(path.name[:-len(".current.csv")] for path in found)
        if not nets:
            raise Failure(f"{args.run / 'ir'} holds no NET.current.csv")
        for net_name in nets:
            faults += check_net(net_name, args.run / "ir" / f"{net_name}.current.csv", block, tech, limits,
                                args.run / "ir" / f"{net_name}.log")
    except Failure as failure:
        say(f"FAIL {failure}")
        faults += 1
    except Exception as error:
        say(f"FAIL the check stopped: {type(error).__name__}: {error}")
        faults += 1
    say("FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    if odb is None:
        # The odb module lives inside OpenROAD, so the script runs again under its Python.
        try:
            os.execvp("openroad", ["openroad", "-python", "-no_splash", "-no_init", "-exit", __file__, *sys.argv[1:]])
        except OSError as error:
            say(f"FAIL openroad cannot be started: {error}")
            say("FAIL")
            sys.exit(1)
    sys.exit(main())
