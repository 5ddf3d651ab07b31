#!/usr/bin/env python3
# Outline goal from the synthesized area

import argparse
import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STAT = os.path.join(ROOT, "build/flow/reports/ihp-sg13g2/kx_core/base/synth_stat.txt")
SRAMS = {"RM_IHPSG13_1P_512x16_c2_bm_bist": 8, "RM_IHPSG13_1P_512x64_c2_bm_bist": 4}
CONN_BANK = "RM_IHPSG13_1P_512x64_c2_bm_bist"
EDGE_BANK = "RM_IHPSG13_1P_512x16_c2_bm_bist"


class InputError(Exception):
    pass


def report(message):
    print(f"outline_goal: {message}", flush=True)


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def lef_sizes(path, names):
    sizes = {}
    macro = None
    for line in read(path).splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro in names and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            sizes[macro] = (float(words[1]), float(words[3]))
    missing = sorted(set(names) - set(sizes))
    if missing:
        raise InputError(f"{path} gives no SIZE for {', '.join(missing)}")
    return sizes


def tcl_numbers(path, array, names):
    text = read(path)
    values = {}
    for name in names:
        match = re.search(rf"^set ::{array}\({name}\) ([0-9.]+)\s*$", text, re.M)
        if not match:
            raise InputError(f"{path} does not set ::{array}({name}) to a number")
        values[name] = float(match.group(1))
    return values


def synth_stat(path):
    text = read(path)
    total = re.search(r"Chip area for top module '\\?kx_core': ([0-9.]+)", text)
    if not total:
        raise InputError(f"{path} has no chip area for the top module kx_core")

    # Take the cell counts of the whole design from the hierarchy section
    hierarchy = text.split("=== design hierarchy ===")
    if len(hierarchy) != 2:
        raise InputError(f"{path} has no design hierarchy section")
    counts = {}
    areas = {}
    listing = re.search(r"^\s+\d+\s+\S+\s+cells\n((?:\s+\d+\s+\S+\s+\w+\n)+)", hierarchy[1], re.M)
    if not listing:
        raise InputError(f"{path} has no cell list in its design hierarchy section")
    for line in listing.group(1).splitlines():
        count, area, cell = line.split()
        counts[cell] = int(count)
        areas[cell] = float(area)
    return float(total.group(1)), counts, areas


def pad_rows(path, supply_gap, pitch):
    rows = []
    for line in read(path).splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise InputError(f"{path}: expected 4 fields in '{line}'")
        rows.append(fields)

    # Fill beside every supply pad as flow/lib/pads.tcl does
    lengths = {}
    for edge in ("west", "east", "north", "south"):
        used = 0.0
        previous_supply = True
        count = 0
        for row in rows:
            if row[0] != edge:
                continue
            supply = re.fullmatch(r"sg13g2_IOPad(IO)?V(dd|ss)", row[2]) is not None
            if supply or (previous_supply and count):
                used += supply_gap
            used += pitch
            previous_supply = supply
            count += 1
        if previous_supply and count:
            used += supply_gap
        if not count:
            raise InputError(f"{path} has no pads on the {edge} edge")
        lengths[edge] = used
    return lengths


def main():
    parser = argparse.ArgumentParser(description="core, partition and die outline at the starting utilization")
    parser.add_argument("--stat", default=STAT, help="synthesis report of kx_core (synth_stat.txt)")
    parser.add_argument("--root", default=ROOT, help="project root")
    parser.add_argument("--pdk", default=os.environ.get("PDK_ROOT", ""), help="PDK root (PDK_ROOT)")
    arguments = parser.parse_args()
    if not arguments.pdk:
        raise InputError("PDK_ROOT is not set")

    # Read the floorplan targets and the ring geometry of the flow
    setup = os.path.join(arguments.root, "flow/kx_core/setup.tcl")
    target = tcl_numbers(setup, "kx", ["utilization", "core_margin", "halo", "edge_channel", "bank_gap",
                                       "side_channel_min", "edge_column", "conn_bank_width"])
    pads_tcl = os.path.join(arguments.root, "flow/lib/pads.tcl")
    ring = tcl_numbers(pads_tcl, "pad_ring", ["seal", "bond", "length", "pitch", "gap_x", "gap_y", "supply_gap"])
    report(f"targets from {setup}: utilization {target['utilization']:.2f}, halo {target['halo']:.1f} um, "
           f"side channel {target['side_channel_min']:.1f} um, edge channel {target['edge_channel']:.1f} um, "
           f"bank gap {target['bank_gap']:.1f} um, edge column {target['edge_column']:.1f} um")

    # Read the macro sizes
    lef_dir = os.path.join(arguments.pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    sizes = {}
    for name in SRAMS:
        sizes.update(lef_sizes(os.path.join(lef_dir, f"{name}.lef"), [name]))
    for name, (width, height) in sizes.items():
        report(f"{name} {width:.2f} x {height:.2f} um from {lef_dir}/{name}.lef")
    if abs(sizes[CONN_BANK][0] - target["conn_bank_width"]) > 0.005:
        raise InputError(f"{setup} gives a connection bank {target['conn_bank_width']} um wide, "
                         f"the LEF {sizes[CONN_BANK][0]} um")

    # Split the synthesized area into SRAMs and standard cells
    total, counts, areas = synth_stat(arguments.stat)
    sram_area = 0.0
    for name, wanted in SRAMS.items():
        if counts.get(name) != wanted:
            raise InputError(f"{arguments.stat} lists {counts.get(name, 0)} of {name}, expected {wanted}")
        area = wanted * sizes[name][0] * sizes[name][1]
        if abs(areas[name] - area) > 0.01 * area:
            raise InputError(f"{arguments.stat} gives {areas[name]:.4g} um2 for {name}, the LEF {area:.0f} um2")
        sram_area += area
    synthesized = total - sram_area
    report(f"kx_core {total:.1f} um2 in {arguments.stat}: SRAMs {sram_area:.1f} um2, standard cells {synthesized:.1f} um2")

    # Add the growth of scan replacement, which swaps every flop for its scan twin
    stdcell_lef = os.path.join(arguments.pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef")
    flops = [cell for cell in counts if cell.startswith("sg13g2_df")]
    twins = {cell: cell.replace("sg13g2_", "sg13g2_s", 1) for cell in flops}
    cell_sizes = lef_sizes(stdcell_lef, flops + list(twins.values()))
    growth = 0.0
    for cell, twin in twins.items():
        step = cell_sizes[twin][0] * cell_sizes[twin][1] - cell_sizes[cell][0] * cell_sizes[cell][1]
        growth += counts[cell] * step
        report(f"scan replacement {counts[cell]} x {cell} to {twin}, {step:.4f} um2 each, from {stdcell_lef}")
    cells = synthesized + growth
    report(f"standard cells after scan replacement {cells:.1f} um2")

    # Size the keep-outs: connection stacks at both ends, edge banks in the west and east columns.
    # The channels beside the banks count as lost to the rows, since they are kept for wires and pins.
    halo = target["halo"]
    channel = target["side_channel_min"] + halo
    conn_width, bank_height = sizes[CONN_BANK]
    stack_width = conn_width + 2 * channel
    stack_height = target["edge_channel"] + 2 * bank_height + target["bank_gap"] + halo
    stacks = 2 * stack_width * stack_height
    report(f"connection stacks 2 x {stack_width:.2f} x {stack_height:.2f} um "
           f"(two banks, halo, side channels, edge channel and gap): {stacks:.1f} um2")
    edge_width, edge_height = sizes[EDGE_BANK]
    column_width = target["edge_column"] + edge_width + halo
    column_height = edge_height + 2 * halo
    columns = SRAMS[EDGE_BANK] * column_width * column_height
    report(f"ingress and egress banks {SRAMS[EDGE_BANK]} x {column_width:.2f} x {column_height:.2f} um "
           f"(bank, halo, edge column): {columns:.1f} um2")

    # Find the long edges from the pad ring
    lengths = pad_rows(os.path.join(arguments.root, "flow/pads.tsv"), ring["supply_gap"], ring["pitch"])
    section = ring["seal"] + ring["bond"] + ring["length"]
    long_row = max(lengths["west"], lengths["east"])
    die_height = long_row + 2 * section
    outline_height = die_height - 2 * (section + ring["gap_y"])
    core_height = outline_height - 2 * target["core_margin"]
    report(f"long pad row {long_row:.1f} um, ring section {section:.1f} um, die height {die_height:.2f} um, "
           f"partition height {outline_height:.2f} um, core height {core_height:.2f} um")

    # Size the core by area alone, then hold it to the width of the connection stacks
    rows = cells / target["utilization"]
    keep_outs = stacks + columns
    by_area = (rows + keep_outs) / core_height
    report(f"core at {100 * target['utilization']:.0f}% of the rows {by_area:.2f} x {core_height:.2f} um "
           f"(rows {rows:.1f} um2, keep-outs {keep_outs:.1f} um2)")
    report(f"core width floor of the connection stacks {stack_width:.2f} um")
    for label, width in (("by area alone", by_area), ("goal", max(by_area, stack_width))):
        # Round the partition up to 10 um as the flow does, and place the pad ring round it
        exact_width = width + 2 * target["core_margin"]
        outline_width = math.ceil(exact_width / 10.0) * 10.0
        core_area = (outline_width - 2 * target["core_margin"]) * core_height
        row_share = cells / (core_area - keep_outs)
        die_width = outline_width + 2 * (section + ring["gap_x"])
        report(f"{label} partition {outline_width:.2f} x {outline_height:.2f} um ({exact_width:.2f} um before rounding), "
               f"rows {100 * row_share:.1f}% used, cells and macros {100 * (cells + sram_area) / core_area:.1f}% of the core")
        report(f"{label} die {die_width:.2f} x {die_height:.2f} um, aspect ratio {die_height / die_width:.2f}:1")

        # Check that the short edges still hold their pads
        short_row = outline_width + 2 * ring["gap_x"]
        for edge in ("north", "south"):
            if lengths[edge] > short_row:
                raise InputError(f"the {edge} pads need {lengths[edge]:.1f} um of a {short_row:.1f} um row")
        report(f"{label} short pad rows {lengths['north']:.1f} and {lengths['south']:.1f} um of {short_row:.1f} um")


if __name__ == "__main__":
    try:
        main()
    except (InputError, ValueError) as error:
        report(f"FAIL: {error}")
        sys.exit(1)
