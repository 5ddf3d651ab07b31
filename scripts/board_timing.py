#!/usr/bin/env python3
"""Board timing sheet from the flat timing sessions"""

import argparse
import csv
import re
import subprocess
import sys
import textwrap
from pathlib import Path

CORNERS = {"slow_1p08V_125C": "slow", "fast_1p32V_m40C": "fast"}

# Checks of each pin group: group, check, mode, parameter, kind, reference clock, period, the
# constraint's external delay or bound, and the requirement. Kinds:
#   setup_in  setup time before the next edge, period - delay - slack, at most period - delay
#   hold_in   hold time after the edge, delay - slack, at most the minimum input delay
#   latest_in latest change after the falling edge, delay + slack, at least the maximum input delay
#   first_in  earliest change after the falling edge, delay - slack, at most the minimum input delay
#   valid_out output valid after the edge, period - delay - slack, at most period - delay
#   hold_out  output held after the edge, slack, at least 0
#   bound     delay within a max-delay bound, bound - slack
#   pin_bound delay from the clock pin, the clock's arrival at the launching register plus the path
#   pin_delay delay from pin to pin, the longest path at the slow corner and the shortest at the fast
CHECKS = [
    ("line_in", "setup", "func", "input setup time", "setup_in", "line_clk", 25.7202, 13.0),
    ("line_in", "hold", "func", "input hold time", "hold_in", "line_clk", 25.7202, 2.0),
    ("line_out", "setup", "func", "output valid", "valid_out", "line_clk", 25.7202, 13.7202),
    ("line_out", "hold", "func", "output hold (minimum output delay)", "hold_out", "line_clk", 25.7202, 0.0),
    ("spi_in", "setup", "func", "latest change after the falling edge", "latest_in", "spi_sclk", 200.0, 80.0),
    ("spi_in", "hold", "func", "earliest change after the falling edge", "first_in", "spi_sclk", 200.0, 0.0),
    ("spi_out", "setup", "func", "output valid", "valid_out", "spi_sclk", 200.0, 80.0),
    ("spi_out", "hold", "func", "output hold (minimum output delay)", "hold_out", "spi_sclk", 200.0, 0.0),
    ("spi_release", "disable", "func", "disable time from ``spi_cs_n`` rise", "pin_delay", None, None, None),
    ("spi_release", "enable", "func", "enable time from ``spi_cs_n`` fall", "pin_delay", None, None, None),
    ("reset", "setup", "func", "delay to the reset synchronizers", "bound", None, None, 8.5),
    ("interrupt", "setup", "func", "delay from the register's clock pin", "bound", None, None, 8.5),
    ("interrupt", "setup", "func", "delay from the clk pin", "pin_bound", None, None, 8.5),
    ("scan_in", "setup", "shift", "input setup time", "setup_in", "line_clk", 50.0, 10.0),
    ("scan_in", "hold", "shift", "input hold time", "hold_in", "line_clk", 50.0, 4.0),
    ("scan_out", "setup", "shift", "output valid", "valid_out", "line_clk", 50.0, 10.0),
    ("scan_out", "hold", "shift", "output hold (minimum output delay)", "hold_out", "line_clk", 50.0, 0.0),
    ("scan_en", "setup", "shift", "settling time before the next edge", "setup_in", "tester", 50.0, 10.0),
    ("scan_en", "hold", "shift", "hold time", "hold_in", "tester", 50.0, 4.0),
    ("test_mode", "setup", "shift", "settling time before the next edge", "setup_in", "tester", 50.0, 10.0),
    ("test_mode", "hold", "shift", "hold time", "hold_in", "tester", 50.0, 4.0),
]

SECTIONS = [
    ("Line interface", ["line_in", "line_out"],
     "The line pins are timed against the rising edge of ``line_clk`` at its pin (38.88 MHz, 25.720 ns). "
     "Inputs are valid from 2 ns to 13 ns after the edge, so the board gives 12.720 ns of setup and 2 ns "
     "of hold. Outputs must be valid within 12 ns of the edge into 10 pF, and may change at the edge "
     "at the earliest."),
    ("Host interface", ["spi_in", "spi_out", "spi_release"],
     "SPI runs in mode 0 at 5 MHz (200 ns). The host changes ``spi_mosi`` and ``spi_cs_n`` on the falling "
     "edge of ``spi_sclk``, at most 40% of the period (80 ns) after it, which leaves 20 ns before the next "
     "rising edge. The first two rows give the latest and the earliest change after the falling edge that "
     "the chip accepts, each against its own worst path, which can end on a register of either edge. "
     "``spi_miso`` changes on the falling edge and must be valid 80 ns before the next rising edge, "
     "that is within 120 ns of the rising edge before it, into 5 pF. Note that the worst output path can "
     "start at ``spi_cs_n``. "
     "The enable of the ``spi_miso`` pad follows ``spi_cs_n`` without a register. The last two rows give "
     "the delay from ``spi_cs_n`` at its pin to ``spi_miso`` at its pin through the pad's three-state arcs, "
     "the longest at the slow corner and the shortest at the fast corner. The disable time ends when the "
     "pad is off (high impedance), and the enable time when it drives again. They have no requirement."),
    ("Reset and interrupt", ["reset", "interrupt"],
     "``rst_n`` is asserted asynchronously and released through the reset synchronizers, so it needs no "
     "setup or hold to any clock. Its delay to the synchronizers, with their recovery time, is bounded "
     "to 8.5 ns. ``irq_n`` is a level that the host samples at its own time. The interface bounds it to "
     "8.5 ns into 5 pF from the ``clk`` edge at its register. The second row adds the insertion delay "
     "of ``clk`` from its pin to that register, for the board's own budget, and has no requirement."),
    ("Scan shift", ["scan_in", "scan_out", "scan_en", "test_mode"],
     "In shift the clocks run at 20 MHz (50 ns) from one tester edge. The tester changes every input 4 "
     "to 10 ns after the edge and strobes every output 10 ns before the next one. The scan inputs are "
     "``in_data[0]`` to ``in_data[30]`` and the scan outputs ``out_data[0]`` to ``out_data[30]``. "
     "``test_mode`` and ``scan_en`` are held at 1 while shifting. Their rows time each of them on its "
     "own, as if it changed in the tester's window, and give how late after a shift edge it may settle."),
]

GROUP_PINS = {
    "line_in": "``in_data``, ``in_fp``",
    "line_out": "``out_data``, ``out_fp``",
    "spi_in": "``spi_mosi``, ``spi_cs_n``",
    "spi_out": "``spi_miso``",
    "spi_release": "``spi_miso``",
    "reset": "``rst_n``",
    "interrupt": "``irq_n``",
    "scan_in": "``in_data[30:0]``",
    "scan_out": "``out_data[30:0]``",
    "scan_en": "``scan_en``",
    "test_mode": "``test_mode``",
}


def fail(message):
    print(f"board_timing: FAIL {message}")
    sys.exit(1)


def number(row, key, path):
    try:
        return float(row[key])
    except (KeyError, ValueError):
        fail(f"{path}: no number in '{key}' of {row.get('group')} {row.get('check')}")


def session_check(check, short):
    name, kind = check[1], check[4]
    if kind == "pin_delay":
        return f"{name}_{'max' if short == 'slow' else 'min'}"
    return name


def read_sessions(work):
    rows = {}
    for mode in ("func", "shift"):
        for corner in CORNERS:
            path = work / mode / corner / "board.tsv"
            if not path.is_file():
                fail(f"missing {path}")
            with path.open() as handle:
                table = list(csv.DictReader(handle, delimiter="\t"))
            if not table:
                fail(f"{path} has no rows")
            for row in table:
                if row.get("mode") != mode or row.get("corner") != corner:
                    fail(f"{path}: a row of another session: {row}")
                rows[(mode, corner, row["group"], row["check"])] = (row, path)
            print(f"board_timing: read {len(table)} rows of {mode} {corner}")
    return rows


def figure(check, row, path):
    group, name, mode, parameter, kind, clock, period, value = check
    slack = number(row, "slack", path)
    where = f"{path}: {group} {name}"

    # Hold the constraints to the requirement, so that a changed constraint never passes unnoticed
    if kind in ("setup_in", "hold_in"):
        if row["launch_edge"] != f"{clock}/rise" or abs(number(row, "launch_time", path)) > 1e-4:
            fail(f"{where} launched at {row['launch_edge']} {row['launch_time']}, not at the rise of {clock}")
        if abs(number(row, "external", path) - value) > 1e-4:
            fail(f"{where} input delay {row['external']} ns, the requirement gives {value} ns")
    elif kind in ("latest_in", "first_in"):
        if row["launch_edge"] != f"{clock}/fall" or abs(number(row, "launch_time", path) - period / 2) > 1e-4:
            fail(f"{where} launched at {row['launch_edge']} {row['launch_time']}, not at the fall of {clock}")
        if abs(number(row, "external", path) - value) > 1e-4:
            fail(f"{where} input delay {row['external']} ns, the requirement gives {value} ns")
    elif kind in ("valid_out", "hold_out"):
        edge_time = period if kind == "valid_out" else 0.0
        if row["capture_edge"] != f"{clock}/rise" or abs(number(row, "capture_time", path) - edge_time) > 1e-4:
            fail(f"{where} captured at {row['capture_edge']} {row['capture_time']}, not at {clock} rise {edge_time}")
        if abs(abs(number(row, "external", path)) - value) > 1e-4:
            fail(f"{where} output delay {row['external']} ns, the requirement gives {value} ns")
    elif kind == "pin_delay":
        if row["start"] != "spi_cs_n" or row["end"] != "spi_miso":
            fail(f"{where} runs from {row['start']} to {row['end']}")
        return number(row, "delay", path), None, None, row["end"]
    elif abs(number(row, "bound", path) - value) > 1e-4:
        fail(f"{where} bound {row['bound']} ns, the requirement gives {value} ns")

    if kind == "setup_in":
        return period - value - slack, period - value, "max", row["start"]
    if kind == "hold_in":
        return value - slack, value, "max", row["start"]
    if kind == "latest_in":
        return value + slack, value, "min", row["start"]
    if kind == "first_in":
        return value - slack, value, "max", row["start"]
    if kind == "valid_out":
        return period - value - slack, period - value, "max", row["end"]
    if kind == "hold_out":
        return slack, 0.0, "min", row["end"]
    pin = row["start"] if group == "reset" else row["end"]
    if kind == "bound":
        return value - slack, value, "max", pin
    latency = number(row, "latency", path)
    return latency + number(row, "arrival", path), value, "max", pin


def paragraph(text):
    # Keep every inline literal on one line
    text = re.sub(r"``[^`]*``", lambda match: match.group(0).replace(" ", "\0"), text)
    lines = textwrap.wrap(text, 110, break_on_hyphens=False, break_long_words=False)
    return [line.replace("\0", " ") for line in lines] + [""]


def table(lines, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    lines.append("")


def git_commit(root):
    try:
        commit = subprocess.run(["git", "-C", str(root), "rev-parse", "--short", "HEAD"],
                                check=True, capture_output=True, text=True).stdout.strip()
        # The sign-off run itself rewrites the run table and the generated sheets before this one
        dirty = subprocess.run(["git", "-C", str(root), "status", "--porcelain", "--untracked-files=no", "--",
                                ".", ":!runs/signoff.csv", ":!doc/board_timing.rst", ":!doc/pad_list.rst"],
                               check=True, capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"no git commit: {error}")
    return commit + (" with uncommitted changes" if dirty else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, type=Path, help="flat timing sessions with board.tsv")
    parser.add_argument("--run", required=True, help="name of the run that the figures come from")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    if not args.run.strip():
        fail("no run name")
    root = Path(__file__).resolve().parent.parent

    rows = read_sessions(args.work)
    # The pin delays are timed both ways in every session, and the sheet takes one side at each corner
    expected = {(check[2], corner, check[0], name) for check in CHECKS for corner in CORNERS
                for name in ([f"{check[1]}_max", f"{check[1]}_min"] if check[4] == "pin_delay" else [check[1]])}
    extra = sorted(set(rows) - expected)
    if extra:
        fail(f"rows that the sheet does not know: {extra}")

    # Work out every figure at both corners
    results = {}
    misses = []
    for check in CHECKS:
        group, name, mode, parameter, kind = check[:5]
        figures = {}
        for corner, short in CORNERS.items():
            key = (mode, corner, group, session_check(check, short))
            if key not in rows:
                fail(f"no {group} {key[3]} row for {mode} {corner}")
            row, path = rows[key]
            figures[short] = figure(check, row, path)
        if kind == "pin_delay":
            results[(group, parameter)] = (figures, None, None, None, "slow")
            print(f"board_timing: {group} {parameter}: slow {figures['slow'][0]:.3f} fast {figures['fast'][0]:.3f}"
                  ", no requirement")
            continue
        limit = figures["slow"][1]
        bound = figures["slow"][2]
        margins = {short: (limit - value if bound == "max" else value - limit)
                   for short, (value, _, _, _) in figures.items()}
        worst = min(margins, key=margins.get)
        results[(group, parameter)] = (figures, limit, bound, margins[worst], worst)
        # The delay from the clock pin is given for the board's own budget and has no requirement
        if kind == "pin_bound":
            continue
        if margins[worst] < 0:
            misses.append(f"{group} {parameter} {margins[worst]:+.3f} ns ({worst})")
        print(f"board_timing: {group} {parameter}: slow {figures['slow'][0]:.3f} fast {figures['fast'][0]:.3f}"
              f" ({'<=' if bound == 'max' else '>='} {limit:.3f}), margin {margins[worst]:+.3f} ns")

    commit = git_commit(root)
    lines = [
        "Kaolinite-DXC board timing",
        "==========================",
        "",
        f".. Generated by scripts/board_timing.py (make board-timing KX_RUN={args.run}).",
        "",
    ]
    lines += paragraph(
        "This sheet gives the timing of every signal pin of Kaolinite-DXC at the package pins, for "
        f"the board and the tester. The figures come from run ``{args.run}``, timed at commit {commit} "
        "by ``make board-timing``. It times both levels flat (scripts/flat_timing.tcl) from their routed "
        "netlists and the parasitics that ``make core-views`` and ``make chip-views`` extract with the kit's "
        "rules, at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C). Every clock is "
        "defined at its pin, so each figure counts from the clock edge at the package pin. The board loads "
        "are 10 pF on ``out_data`` and ``out_fp`` and 5 pF on ``spi_miso`` and ``irq_n``, and every input "
        "is driven like a ``sg13g2_buf_4``.")
    lines += paragraph(
        "The figures include the 5% derates and the clock uncertainty of the sign-off timing (0.26 ns "
        "setup, 0.05 ns hold), so they are the limits that the chip guarantees. A requirement marked "
        "<= is met when the figure is at most the limit, one marked >= when it is at least the limit. "
        "The margin is the smaller of the two corners, and the last column names the pin of the worst "
        "path and its corner. A negative hold time means that the pin may change before the edge.")
    for title, groups, text in SECTIONS:
        lines += [title, "-" * len(title), ""] + paragraph(text)
        body = []
        for check in CHECKS:
            group, parameter = check[0], check[3]
            if group not in groups:
                continue
            figures, limit, bound, margin, worst = results[(group, parameter)]
            pin = figures[worst][3]
            informative = check[4] in ("pin_bound", "pin_delay")
            body.append([
                GROUP_PINS[group], parameter, "none" if informative else f"{'<=' if bound == 'max' else '>='} {limit:.3f}",
                f"{figures['slow'][0]:.3f}", f"{figures['fast'][0]:.3f}", "" if informative else f"{margin:+.3f}",
                f"``{pin}`` ({worst})",
            ])
        table(lines, ["pins", "parameter", "requirement (ns)", "slow (ns)", "fast (ns)", "margin", "worst"], body)
    if misses:
        lines += ["Missed", "------", ""] + paragraph("These figures miss their requirement:")
        lines += [f"- {miss}" for miss in misses]
        lines.append("")

    args.out.write_text("\n".join(lines))
    print(f"board_timing: wrote {args.out} for run {args.run} at {commit}, {len(misses)} missed")


if __name__ == "__main__":
    main()
