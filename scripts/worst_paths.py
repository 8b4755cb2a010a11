#!/usr/bin/env python3
# ------------------------------------------------------------------
# worst_paths.py
# Worst setup and hold path of each mode and corner from a sign-off run
# ------------------------------------------------------------------
"""Prints, for each MODE/CORNER folder under the run's timing folder, the
path with the least slack in setup.rpt and in hold.rpt, as the timer
reported it. Usage: worst_paths.py build/signoff/dollarbird_vct/timing"""

import pathlib
import re
import sys


def paths(text):
    """Yields (slack, block) for each path report in an OpenSTA report."""
    for block in re.split(r"\n(?=Startpoint: )", text):
        found = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if block.startswith("Startpoint: ") and found:
            yield float(found.group(1)), block.strip()


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: worst_paths.py TIMING_FOLDER")
    root = pathlib.Path(sys.argv[1])
    folders = sorted(p for p in root.glob("*/*") if p.is_dir())
    if not folders:
        sys.exit(f"FAIL no MODE/CORNER folders under {root}")
    for folder in folders:
        for kind in ("setup", "hold"):
            report = folder / f"{kind}.rpt"
            if not report.is_file():
                sys.exit(f"FAIL no report {report}")
            found = list(paths(report.read_text()))
            if not found:
                sys.exit(f"FAIL no path in {report}")
            slack, block = min(found, key=lambda item: item[0])
            print(f"==== {folder.parent.name}/{folder.name} {kind}: worst slack {slack:.4f} ns")
            print(block)
            print()


if __name__ == "__main__":
    main()
