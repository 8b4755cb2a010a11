#!/usr/bin/env python3
# ------------------------------------------------------------------
# four_state_sim.py
# Icarus run of the RTL from an unknown start
# ------------------------------------------------------------------

import argparse
import glob
import os
import re
import subprocess
import sys

SCRIPT_DIR = os.path.dirname(os.path.abspath(__file__))
ROOT_DIR = os.path.dirname(SCRIPT_DIR)
CASES = ("core", "core_cfg", "all")
CONTROLS = 16


class CheckError(Exception):
    pass


def kit_models(sources, path):
    """Copies the kit's regular-Vt Verilog of every kit cell in the RTL under its low-Vt name, or the
    function model in tests/cells where the kit's needs its timing checks."""
    cells = set()
    for source in sources:
        with open(source) as handle:
            cells |= set(re.findall(r"\b(\w+)_ASAP7_75t_L\b", handle.read()))
    kit_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    text = ""
    for kit_file in sorted(glob.glob(os.path.join(kit_dir, "*.v"))):
        with open(kit_file) as handle:
            text += handle.read() + "\n"
    models = []
    for cell in sorted(cells):
        own = os.path.join(ROOT_DIR, "tests", "cells", f"{cell}_ASAP7_75t_L.sv")
        if os.path.exists(own):
            with open(own) as handle:
                models.append(handle.read() + "\n")
            continue
        match = re.search(rf"^\s*module\s+{cell}_ASAP7_75t_R\b.*?^\s*endmodule\b", text, re.M | re.S)
        if not match:
            raise CheckError(f"the kit has no Verilog of {cell}")
        model = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", match.group(0), flags=re.M | re.S)
        models.append(model.replace(f"{cell}_ASAP7_75t_R", f"{cell}_ASAP7_75t_L") + "\n")
    with open(path, "w") as handle:
        handle.write("".join(models))
    return sorted(cells)


def run(command, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT_DIR,
                                timeout=1800)
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.read()[-2000:]
        raise CheckError(f"{os.path.basename(command[0])} failed (exit {result.returncode}), "
                         f"see {log_path}\n{tail}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--replace", action="append", default=[],
                        help="a file whose modules take the place of the RTL's modules of the same names")
    args = parser.parse_args()
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME does not name the OpenROAD flow with the ASAP7 platform")
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)

    # Sources, with any replaced module left out
    rtl = sorted(glob.glob(os.path.join(ROOT_DIR, "rtl", "*.sv")))
    package = os.path.join(ROOT_DIR, "rtl", "vct_pkg.sv")
    rtl = [package] + [path for path in rtl if path != package]
    replaced = set()
    for path in args.replace:
        with open(path) as handle:
            replaced |= set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    if args.replace:
        kept = []
        for path in rtl:
            with open(path) as handle:
                modules = set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
            if not modules & replaced:
                kept.append(path)
        if len(kept) == len(rtl):
            raise CheckError(f"no RTL module is named like those in {', '.join(args.replace)}")
        rtl = kept + [os.path.abspath(path) for path in args.replace]
        print(f"replaced modules: {', '.join(sorted(replaced))}")
    models = sorted(glob.glob(os.path.join(ROOT_DIR, "rtl", "models", "*.sv")))
    cell_path = os.path.join(build, "kit_cells.v")
    cells = kit_models(rtl, cell_path)
    print(f"kit cells modelled from the kit's Verilog: {', '.join(cells)}")

    # Build
    binary = os.path.join(build, "four_state_sim.vvp")
    if os.path.exists(binary):
        os.remove(binary)
    run(["iverilog", "-g2012", "-o", binary, "-s", "four_state_sim",
         os.path.join(SCRIPT_DIR, "four_state_sim.sv"), cell_path, *models, *rtl],
        os.path.join(build, "iverilog.log"))

    # Runs
    failures = 0
    for case in CASES:
        log_path = os.path.join(build, f"{case}.log")
        run(["vvp", "-n", binary, f"+case={case}"], log_path)
        with open(log_path) as handle:
            lines = handle.read().splitlines()
        outputs = {}
        for line in lines:
            match = re.match(r"OUTPUT (\w+) in reset (\d+) of (\d+), after (\d+) of (\d+) unknown$", line)
            if match:
                outputs[match.group(1)] = tuple(int(group) for group in match.groups()[1:])
        if f"DONE {case}" not in lines or len(outputs) != CONTROLS:
            raise CheckError(f"run {case} ended without its summary, see {log_path}")
        in_reset = max(counts[1] for counts in outputs.values())
        after = max(counts[3] for counts in outputs.values())
        if in_reset == 0 or after == 0:
            raise CheckError(f"run {case} sampled nothing, see {log_path}")
        unknown_in_reset = {name: counts[0] for name, counts in outputs.items() if counts[0] > 0}
        unknown = {name: counts[2] for name, counts in outputs.items() if counts[2] > 0}
        if unknown_in_reset:
            print(f"NOTE {case}: unknown in the reset "
                  f"({', '.join(f'{name} {count}' for name, count in sorted(unknown_in_reset.items()))} "
                  f"of {in_reset} samples)")
        if unknown:
            failures += 1
            print(f"FAIL {case}: {len(unknown)} control outputs unknown from the release on "
                  f"({', '.join(f'{name} {count}' for name, count in sorted(unknown.items()))} "
                  f"of {after} samples)")
            for line in lines:
                if line.startswith("UNKNOWN "):
                    print(f"  {line}")
        else:
            print(f"PASS {case}: {CONTROLS} control outputs known in all {after} samples from the release on")

    if failures:
        print(f"four_state_sim: FAIL, {failures} of {len(CASES)} runs")
        return 1
    print(f"four_state_sim: PASS, {len(CASES)} runs")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, subprocess.TimeoutExpired, OSError) as error:
        print(f"FAIL four_state_sim: {error}")
        sys.exit(1)
