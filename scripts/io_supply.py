#!/usr/bin/env python3
# I/O supply current check

import argparse
import os
import re
import sys
from pathlib import Path

from em_check import FLOW_LEF, Failure, read_limits

ROOT = Path(__file__).resolve().parent.parent
IO_LEF = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
IO_LIBS = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib",
           "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]
NETS = {"IOVDD": "iovdd", "IOVSS": "iovss"}
SUPPLY_PADS = {"sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}

# Board load and highest transition rate (per second) of each output. The line outputs are launched
# on line_clk, so they change at most once per line clock. spi_miso and irq_n come from scan flops,
# which in the shift mode can change on every edge of the 20 MHz shift clock, faster than the SPI
# clock (5 MHz) or the register writes (40 SPI clocks each) let them change in the functional mode.
LINE_CLOCK_HZ = 38.88e6
SHIFT_CLOCK_HZ = 20e6
CORE_CLOCK_HZ = 116.64e6
OUTPUTS = {
    "out_data": (10e-12, LINE_CLOCK_HZ),
    "out_fp": (10e-12, LINE_CLOCK_HZ),
    "spi_miso": (5e-12, SHIFT_CLOCK_HZ),
    "irq_n": (5e-12, SHIFT_CLOCK_HZ),
}

# Every input is taken at the rate of the core clock pad, the fastest of them
INPUT_RATE = 2 * CORE_CLOCK_HZ

# Narrowest metal between the bond-pad pin and the first rail of the pad's own net, measured on the
# I/O library's layout of each cell, since its LEF hides that metal under obstructions. The IOVdd pad
# crosses the iovss rails on three TopMetal2 fingers of 18.33 um, and the IOVss pad bridges the gap
# before its first rail on Metal2 fingers alone.
FEEDS = {
    "sg13g2_IOPadIOVdd": ("TopMetal2", 54.99),
    "sg13g2_IOPadIOVss": ("Metal2", 57.93),
}

SIDES = ("south", "south-east", "east", "north-east", "north", "north-west", "west", "south-west")
ROTATED = {"E", "W", "FE", "FW"}


def say(text):
    print(f"io_supply: {text}", flush=True)


def expand(path):
    return Path(os.path.expandvars(str(path)))


def read_text(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    return path.read_text()


def braces(text, start):
    """The text inside the braces that open at or after start."""
    depth, begin = 0, text.index("{", start)
    for position in range(begin, len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[begin + 1:position]
    raise Failure("unbalanced braces")


def signal_base(signal):
    return re.sub(r"\[\d+\]$", "", signal or "")


def read_sheets(path):
    """Sheet resistance of each routing layer of the technology LEF."""
    sheets = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", read_text(path), re.M | re.S):
        found = re.search(r"RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)\s*;", match.group(2))
        if found:
            sheets[match.group(1)] = float(found.group(1))
    return sheets


def read_io_lef(path):
    """Class, size and iovdd and iovss pin rectangles of every macro."""
    macros = {}
    for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", read_text(path), re.M | re.S):
        body = match.group(2)
        size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
        kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", body)
        if not size or not kind:
            raise Failure(f"{path}: {match.group(1)} has no SIZE or CLASS")
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(iovdd|iovss)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
            layer, rects = None, []
            for line in pin.group(2).splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    rects.append((layer, *map(float, words[1:5])))
            pins[pin.group(1)] = rects
        macros[match.group(1)] = (kind.group(1), float(size.group(1)), float(size.group(2)), pins)
    if not macros:
        raise Failure(f"{path} holds no MACRO")
    return macros


def rails(rects, width, corner):
    """Width on each layer of the rails that carry the ring through a cell: those across its whole
    width, or in a corner those that leave its edge at x = width (its layout draws the bend)."""
    found = {}
    for layer, left, bottom, right, top in rects:
        if right >= width - 1e-3 and (corner or left <= 1e-3):
            found[layer] = found.get(layer, 0.0) + top - bottom
    return found


def capacity(layers, limits, sheets):
    """DC limit (A) of stacked rails. They share a current by their conductance, so the layer with the
    smallest product of limit and sheet resistance reaches its limit first."""
    missing = [layer for layer in layers if layer not in limits or layer not in sheets]
    if missing:
        raise Failure(f"the technology LEF gives no DCCURRENTDENSITY or RPERSQ for {', '.join(missing)}")
    if not layers:
        return 0.0
    conductance = sum(width / sheets[layer] for layer, width in layers.items())
    return 1e-3 * conductance * min(limits[layer][1] * sheets[layer] for layer in layers)


def read_liberty(path, cells):
    """I/O supply voltage, and each cell's largest leakage (W) and energy per output cycle (J) on iovdd."""
    text = read_text(path)
    units = {
        "leakage_power_unit": r'leakage_power_unit\s*:\s*"1pW"',
        "capacitive_load_unit": r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)",
        "voltage_unit": r'voltage_unit\s*:\s*"1V"',
    }
    for name, pattern in units.items():
        if not re.search(pattern, text):
            raise Failure(f"{path}: {name} is not the one this check reads")
    volts = re.search(r"voltage_map\s*\(\s*iovdd\s*,\s*([0-9.]+)\s*\)", text)
    if not volts:
        raise Failure(f"{path} maps no voltage to iovdd")

    figures = {}
    for cell in cells:
        found = re.search(rf"\bcell\s*\(\s*\"?{cell}\"?\s*\)", text)
        if not found:
            raise Failure(f"{path} has no cell {cell}")
        body = braces(text, found.end())
        leakage = [float(value) for group, value in
                   re.findall(r"leakage_power\s*\(\s*\)\s*\{([^}]*?value\s*:\s*([0-9.eE+-]+)\s*;[^}]*)\}", body)
                   if re.search(r"related_pg_pin\s*:\s*iovdd\b", group)]

        # Take the largest entry of each table, whatever the slew and load
        energy = 0.0
        for group in re.finditer(r"internal_power\s*\(\s*\)", body):
            inner = braces(body, group.end())
            if not re.search(r"related_pg_pin\s*:\s*iovdd\b", inner):
                continue
            cycle = 0.0
            for kind in ("rise_power", "fall_power"):
                table = re.search(kind + r"\s*\([^)]*\)\s*\{[^}]*?values\s*\(([^)]*)\)\s*;", inner)
                if not table:
                    raise Failure(f"{path}: an iovdd internal_power of {cell} has no {kind} values")
                cycle += max(float(value) for value in re.findall(r"-?[0-9.]+(?:[eE][+-]?[0-9]+)?", table.group(1)))
            energy = max(energy, cycle)
        figures[cell] = (1e-12 * max(leakage, default=0.0), 1e-12 * energy)
    return float(volts.group(1)), figures


def read_pads(path):
    rows = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise Failure(f"{path}: line {number} cannot be read: {line!r}")
        rows.append(fields)
    return rows


def read_def(path):
    """Die area and each component's name, master and placement, in microns."""
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not units or not die or not section:
        raise Failure(f"{path} has no UNITS, DIEAREA or COMPONENTS")
    dbu = int(units.group(1))
    components = []
    for statement in section.group(1).split(";")[:-1]:
        named = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not named:
            raise Failure(f"{path}: a component cannot be read: {' '.join(statement.split())!r}")
        placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        place = (int(placed.group(1)) / dbu, int(placed.group(2)) / dbu, placed.group(3)) if placed else None
        components.append((named.group(1), named.group(2), place))
    return tuple(int(value) / dbu for value in die.groups()), components


def place_ring(die, components, macros):
    """Pad ring cells in order anticlockwise from the south-west corner, each with its side and its
    span along each side, and the gaps between neighbours."""
    left, bottom, right, top = die
    cells = []
    for name, master, place in components:
        if master not in macros or not macros[master][0].startswith("PAD"):
            continue
        if place is None:
            raise Failure(f"{name} ({master}) is not placed")
        x, y, orient = place
        width, height = macros[master][1:3]
        if orient in ROTATED:
            width, height = height, width
        distance = {"south": y - bottom, "north": top - y - height, "east": right - x - width, "west": x - left}
        near = [side for side in distance if distance[side] <= min(distance.values()) + 1e-3]
        side = "-".join(near)
        if side not in SIDES:
            raise Failure(f"{name} lies on no side of the pad ring")
        spans = {"south": (x, x + width), "east": (y, y + height),
                 "north": (-x - width, -x), "west": (-y - height, -y)}
        cells.append({"name": name, "master": master, "side": side, "spans": spans})
    if sum("-" in cell["side"] for cell in cells) != 4:
        raise Failure("the pad ring does not have four corners")

    # Walk the ring
    def along(cell):
        side = cell["side"]
        return SIDES.index(side), 0.0 if "-" in side else cell["spans"][side][0]
    cells.sort(key=along)
    cells.insert(0, cells.pop())

    # Find where neighbours do not abut
    gaps = []
    for number, cell in enumerate(cells):
        following = cells[(number + 1) % len(cells)]
        axis = following["side"] if "-" in cell["side"] else cell["side"]
        if "-" in axis:
            raise Failure(f"the corners {cell['name']} and {following['name']} have no pad between them")
        end, start = cell["spans"][axis][1], following["spans"][axis][0]
        if start < end - 1e-3:
            raise Failure(f"{cell['name']} and {following['name']} overlap by {end - start:.3f} um")
        if start > end + 1e-3:
            gaps.append((number, start - end))
    return cells, gaps


def runs(cells, net, gaps):
    """Runs of cells between supply pads of the net, each with the pad that feeds it from either end,
    or None where a gap in the ring or a cell without a rail of the net ends it."""
    count = len(cells)
    breaks = {number for number, _ in gaps}
    for number, cell in enumerate(cells):
        if not cell["capacity"][net]:
            breaks.update({number, (number - 1) % count})
    sources = {number for number, cell in enumerate(cells) if cell["supply"] == net}
    start = next((number for number in range(count) if number in sources or number in breaks), None)
    if start is None:
        return [(None, list(range(count)), None)]

    # Walk once round from the first pad or gap
    found, begin, members = [], start if start in sources else None, []
    for step in range(1, count + 1):
        number = (start + step) % count
        if number in sources:
            found.append((begin, members, number))
            begin, members = number, []
        else:
            members.append(number)
        if number in breaks:
            found.append((begin, members, None))
            begin, members = None, []
    return found


def draw(kind, signal, volts, leakage, energy):
    """Average current (A) of a pad cell on the I/O supply: its board load, its own energy per
    transition and its leakage."""
    load, rate = 0.0, 0.0
    if kind == "PAD OUTPUT":
        if signal_base(signal) not in OUTPUTS:
            raise Failure(f"no board load or rate for the output {signal}")
        load, rate = OUTPUTS[signal_base(signal)]
    elif kind == "PAD INPUT":
        rate = INPUT_RATE
    elif kind != "PAD POWER":
        raise Failure(f"{signal} is a pad of class {kind}, which this check does not model")
    return (load * volts + energy / volts) * rate / 2 + leakage / volts


def judge(net, cells, gaps, limits):
    """Current and share of the limit of each supply pad and of the ring on each side."""
    figures, faults = [], []
    through = [0.0] * len(cells)
    pads = {number: (cell["load"], {}) for number, cell in enumerate(cells) if cell["supply"] == net}
    for begin, members, end in runs(cells, net, gaps):
        loads = [cells[number]["load"] for number in members]
        if begin is None and end is None:
            if sum(loads):
                faults.append(f"{net}: {1e3 * sum(loads):.3g} mA from {cells[members[0]]['name']} to "
                              f"{cells[members[-1]]['name']} reach no {net} pad")
            continue

        # A cell passes on at most the current of the cells on one side of it, up to the end of the run
        for position, number in enumerate(members):
            before = sum(loads[:position + 1]) if end is not None else 0.0
            after = sum(loads[position:]) if begin is not None else 0.0
            through[number] = max(before, after)
        for pad in {begin, end} - {None}:
            pads[pad][1][tuple(members)] = sum(loads)
            through[pad] = max(through[pad], sum(loads) + cells[pad]["load"])

    # Judge each pad on the cells up to the next pad either way, then all of the net's current on one pad
    def feed_limit(master):
        layer, width = FEEDS[master]
        return 1e-3 * width * limits[layer][1], f"{width:g} um of {layer}"

    for number, (own, fed) in pads.items():
        cell = cells[number]
        limit, metal = feed_limit(cell["master"])
        current = own + sum(fed.values())
        count = sum(cells[member]["signal"] is not None for members in fed for member in members)
        figures.append((current / limit, f"{net} pad {cell['signal']}"))
        say(f"{net} pad {cell['signal']}: at most {1e3 * current:.2f} mA for {count} pads up to the next "
            f"{net} pad either way, limit {1e3 * limit:.1f} mA ({metal}), "
            f"{100 * current / limit:.1f}%")
    if pads:
        limit = min(feed_limit(cells[number]["master"])[0] for number in pads)
        total = sum(cell["load"] for cell in cells)
        figures.append((total / limit, f"{net} on one pad"))
        say(f"{net}: all {1e3 * total:.2f} mA on one pad would use {100 * total / limit:.1f}% of the limit")

    # Judge the ring side by side
    for side in SIDES:
        members = [number for number, cell in enumerate(cells) if cell["side"] == side and cell["capacity"][net]]
        if not members:
            continue
        worst = max(members, key=lambda number: through[number] / cells[number]["capacity"][net])
        limit = cells[worst]["capacity"][net]
        figures.append((through[worst] / limit, f"{net} ring {side}"))
        say(f"{net} ring {side}: at most {1e3 * through[worst]:.2f} mA at {cells[worst]['name']}, "
            f"limit {1e3 * limit:.1f} mA, {100 * through[worst] / limit:.1f}%")
    return figures, faults


def main():
    parser = argparse.ArgumentParser(description="DC current of the I/O supply pads and ring of the chip")
    parser.add_argument("run", type=Path, help="the chip's signoff output folder (holds layout/final.def)")
    parser.add_argument("--def", dest="def_path", type=Path, help="layout (default: RUN/layout/final.def)")
    parser.add_argument("--pads", type=Path, default=ROOT / "flow" / "pads.tsv", help="pad table")
    parser.add_argument("--io-lef", default=IO_LEF, help="I/O cell LEF that the layout was built with")
    parser.add_argument("--lef", default=FLOW_LEF, help="technology LEF with the limits")
    parser.add_argument("--lib", action="append", help="I/O Liberty of a corner (default: slow and fast)")
    args = parser.parse_args()

    figures, faults = [], []
    try:
        # Read the limits and the I/O cells
        tech_lef, io_lef = expand(args.lef), expand(args.io_lef)
        limits = read_limits(tech_lef)
        sheets = read_sheets(tech_lef)
        macros = read_io_lef(io_lef)
        say(f"limits and sheet resistances from {tech_lef}, rails from {io_lef}")

        # Match the pad table with the layout
        rows = read_pads(args.pads)
        def_path = args.def_path or args.run / "layout" / "final.def"
        die, components = read_def(def_path)
        say(f"{len(rows)} pads in {args.pads}, {len(components)} components in {def_path}")
        signals = {}
        for edge, signal, cell, instance in rows:
            found = [name for name, master, _ in components
                     if master == cell and name.startswith((instance + "/", instance + "."))]
            if len(found) != 1:
                raise Failure(f"{instance} ({cell}, {signal}) is placed {len(found)} times in {def_path}")
            signals[found[0]] = (signal, edge)
        cells, gaps = place_ring(die, components, macros)
        for cell in cells:
            kind, width, _, pins = macros[cell["master"]]
            signal, edge = signals.pop(cell["name"], (None, cell["side"]))
            if signal is None and "SPACER" not in kind:
                raise Failure(f"{cell['name']} ({cell['master']}) in the layout is not in the pad table")
            if edge != cell["side"]:
                raise Failure(f"{signal} is on the {cell['side']} side, and the pad table puts it {edge}")
            cell["signal"], cell["supply"], cell["load"] = signal, SUPPLY_PADS.get(cell["master"]), 0.0
            cell["rails"] = {net: rails(pins.get(pin, []), width, "-" in cell["side"]) for net, pin in NETS.items()}
            cell["capacity"] = {net: capacity(cell["rails"][net], limits, sheets) for net in NETS}
        if signals:
            raise Failure(f"{', '.join(sorted(signals)[:5])} of the pad table are not in the pad ring")

        # Describe the ring
        spacers = sum("SPACER" in macros[cell["master"]][0] for cell in cells)
        say(f"pad ring: {len(cells) - spacers} pads, {spacers} corners and fillers")
        for number, size in gaps:
            say(f"pad ring open for {size:.3f} um after {cells[number]['name']}")
        if not gaps:
            say("pad ring: every cell abuts the next all the way round")
        for net in NETS:
            kinds = {}
            for cell in cells:
                key = ", ".join(f"{layer} {width:g}" for layer, width in cell["rails"][net].items()) or "none"
                kinds.setdefault(key, [cell["capacity"][net], set()])[1].add(cell["master"])
            for key, (limit, masters) in sorted(kinds.items(), key=lambda item: item[1][0]):
                say(f"{net} rails (um) {key}: limit {1e3 * limit:.1f} mA, in {', '.join(sorted(masters))}")

        # Find each cell's current, the highest over the corners
        masters = sorted({cell["master"] for cell in cells if "SPACER" not in macros[cell["master"]][0]})
        for lib in args.lib or IO_LIBS:
            volts, energies = read_liberty(expand(lib), masters)
            total = 0.0
            for cell in cells:
                if cell["master"] in energies:
                    current = draw(macros[cell["master"]][0], cell["signal"], volts, *energies[cell["master"]])
                    cell["load"] = max(cell["load"], current)
                    total += current
            say(f"{expand(lib).stem}: IOVDD {volts:g} V, {1e3 * total:.2f} mA in all")
        for base, (load, rate) in OUTPUTS.items():
            each = [cell["load"] for cell in cells if signal_base(cell["signal"]) == base]
            if each:
                say(f"{base}: {1e12 * load:g} pF at {rate / 1e6:g}M transitions/s, "
                    f"at most {1e3 * max(each):.3f} mA each")
        say("every cell returns to IOVSS the average current that it draws from IOVDD")
        say("the I/O library states no DC current limit for sg13g2_IOPadIOVdd or sg13g2_IOPadIOVss, "
            "so each supply pad is judged by its metal from the bond pad to the ring")

        # Judge both nets
        for net in NETS:
            found, failed = judge(net, cells, gaps, limits)
            figures += found
            faults += failed
        share, where = max(figures)
        say(f"worst: {100 * share:.1f}% of the limit ({where})")
        faults += [f"{where} at {100 * share:.1f}% of its limit" for share, where in figures if share > 1]
    except Failure as failure:
        faults.append(str(failure))
    except Exception as error:
        faults.append(f"the check stopped: {type(error).__name__}: {error}")
    for fault in faults:
        say(f"FAIL {fault}")
    say("FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
