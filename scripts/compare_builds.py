#!/usr/bin/env python3
# Stage databases of two builds

import argparse
import hashlib
import re
import struct
import sys
from pathlib import Path

# GDS records whose payload holds dates (BGNLIB, BGNSTR)
DATED_RECORDS = {0x0102, 0x0502}

# SPEF header lines that name the date, the program or its version
SPEF_HEADER = re.compile(rb"^\*(DATE|PROGRAM|VERSION|VENDOR)\b[^\n]*\n", re.M)

# Final report lines of the flow that carry a timing figure
FIGURES = re.compile(r"^(worst slack|tns|wns)\b.*$|^\s+-?[0-9.]+\s+slack \((MET|VIOLATED)\)$", re.M)


class Failure(Exception):
    pass


def say(text):
    print(f"compare_builds: {text}", flush=True)


def gds_digest(path):
    """md5 of a GDS stream with the dates of its library and structures set to zero."""
    data = path.read_bytes()
    digest = hashlib.md5()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise Failure(f"{path}: record header cut short at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise Failure(f"{path}: record of length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        offset += length
        if kind == 0x0400:
            break
    else:
        raise Failure(f"{path}: no ENDLIB record")
    return digest.hexdigest()


def spef_digest(path):
    """md5 of a SPEF file without its date, program and version lines."""
    text = path.read_bytes()
    if not text.startswith(b"*SPEF"):
        raise Failure(f"{path}: no *SPEF header")
    return hashlib.md5(SPEF_HEADER.sub(b"", text)).hexdigest()


def plain_digest(path):
    return hashlib.md5(path.read_bytes()).hexdigest()


def digest(path):
    if path.suffix == ".gds":
        return gds_digest(path), "dates set aside"
    if path.suffix == ".spef":
        return spef_digest(path), "header set aside"
    return plain_digest(path), "whole file"


def final_figures(report):
    if not report.is_file():
        raise Failure(f"{report} is missing")
    lines = [match.group(0).strip() for match in FIGURES.finditer(report.read_text())]
    if not lines:
        raise Failure(f"{report}: no timing figure found")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", type=Path, help="results folder of one build")
    parser.add_argument("second", type=Path, help="results folder of the other build")
    parser.add_argument("--reports", nargs=2, type=Path, metavar=("FIRST", "SECOND"),
                        help="reports folders whose 6_finish.rpt are compared")
    parser.add_argument("--suffixes", default=".odb,.gds,.spef,.v,.def,.sdc",
                        help="kinds of file compared, by suffix")
    args = parser.parse_args()
    suffixes = set(args.suffixes.split(","))

    try:
        for folder in (args.first, args.second):
            if not folder.is_dir():
                raise Failure(f"{folder} is not a folder")
        names = {path.relative_to(args.first) for path in args.first.rglob("*") if path.suffix in suffixes}
        others = {path.relative_to(args.second) for path in args.second.rglob("*") if path.suffix in suffixes}
        if not names:
            raise Failure(f"{args.first}: no file to compare")
        differ = 0
        for name in sorted(names | others):
            if name not in names or name not in others:
                say(f"{name}: only in {args.first if name in names else args.second}")
                differ += 1
                continue
            first, how = digest(args.first / name)
            second, _ = digest(args.second / name)
            verdict = "identical" if first == second else "DIFFERS"
            if first != second:
                differ += 1
            say(f"{name}: {verdict} ({how}, {first[:8]} {second[:8]})")

        if args.reports:
            reports = [folder / "6_finish.rpt" for folder in args.reports]
            figures = [final_figures(report) for report in reports]
            if figures[0] == figures[1]:
                say(f"6_finish.rpt: {len(figures[0])} timing lines identical")
                for line in figures[0]:
                    say(f"  {line}")
            else:
                differ += 1
                say("6_finish.rpt: timing lines DIFFER")
                for first, second in zip(figures[0], figures[1]):
                    if first != second:
                        say(f"  {first} | {second}")

        say(f"{len(names | others)} files, {differ} differ")
        say("PASS" if differ == 0 else "FAIL")
        return 0 if differ == 0 else 1
    except (Failure, OSError) as error:
        say(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
