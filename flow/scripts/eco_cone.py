#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_cone.py
# Changed register cones, mapped onto spare cell types
# ------------------------------------------------------------------

import argparse
import fnmatch
import glob
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys

WIDTH = 1024
MASK = (1 << WIDTH) - 1


def fail(message):
    print(f"FAIL eco_cone: {message}")
    sys.exit(1)


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        return source.read()


def read_cells(paths):
    """Output functions of combinational cells, and the sequential cells."""
    functions = {}
    sequential = set()
    cell_pattern = re.compile(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{")
    pin_pattern = re.compile(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", re.S)
    for path in paths:
        text = liberty_text(path)
        starts = [(match.start(), match.group(1)) for match in cell_pattern.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            if re.search(r"\n\s*(ff|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
                sequential.add(name)
                continue
            outputs = {}
            for pin, pin_body in pin_pattern.findall(body):
                if re.search(r"direction\s*:\s*output", pin_body):
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    if function:
                        outputs[pin] = function.group(1)
            if outputs:
                functions[name] = outputs
    return functions, sequential


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", text):
        raise ValueError(f"unread function {function}")
    return text


def verilog_expression(function, names):
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: names[match.group(1)], function)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------

def netlist_json(netlist, libraries, work, label):
    output = os.path.join(work, f"{label}.json")
    script = os.path.join(work, f"{label}.ys")
    with open(script, "w") as handle:
        for library in libraries:
            handle.write(f"read_liberty -lib {library}\n")
        handle.write(f"read_verilog {netlist}\n")
        handle.write("hierarchy -top dollarbird_vct\n")
        handle.write(f"write_json {output}\n")
    log = os.path.join(work, f"{label}.log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-s", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(output):
        fail(f"yosys could not read {netlist} (see {log})")
    with open(output) as handle:
        return json.load(handle)["modules"]["dollarbird_vct"]


def random_word(key):
    return int.from_bytes(hashlib.shake_256(key.encode()).digest(WIDTH // 8), "little")


class Netlist:
    def __init__(self, module, functions, sequential, macros):
        self.cells = module["cells"]
        self.functions = functions
        self.sequential = sequential
        self.macros = macros
        self.driver = {}
        self.port_bits = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                self.port_bits[(name, index)] = bit
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name, index)
        self.loads = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"].get(pin)
                for index, bit in enumerate(bits):
                    if direction == "output":
                        self.driver[bit] = ("cell", name, pin, index)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin, index))
        self.keys = {name: self.cell_key(name) for name in self.cells}
        self.values = {}

    def is_state(self, cell_type):
        return cell_type in self.sequential or cell_type in self.macros

    def cell_key(self, name):
        # Clock gates carry synthesis numbers, so a gate is known by the
        # first register that its gated clock reaches.
        cell = self.cells[name]
        if cell["type"].startswith("ICG"):
            reached = []
            for bit in cell["connections"].get("GCLK", []):
                reached += [load for load, pin, index in self.loads.get(bit, [])]
            if not reached:
                return f"icg:{name}"
            return "icg:" + min(reached)
        # Yosys names a register after its cell type, which a change of
        # its set or enable logic renames.
        if self.is_state(cell["type"]):
            return re.sub(r"\$_[A-Z0-9_]+$", "", name)
        return name

    def value(self, bit):
        if bit in ("0", "x", "z"):
            return 0
        if bit == "1":
            return MASK
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.values[current] = random_word(f"undriven:{current}")
                stack.pop()
                continue
            if source[0] == "port":
                self.values[current] = random_word(f"port:{source[1]}[{source[2]}]")
                stack.pop()
                continue
            _, name, pin, index = source
            cell = self.cells[name]
            if self.is_state(cell["type"]):
                self.values[current] = random_word(f"state:{self.keys[name]}/{pin}[{index}]")
                stack.pop()
                continue
            if cell["type"] not in self.functions or pin not in self.functions[cell["type"]]:
                fail(f"no function for {cell['type']}/{pin} of {name}")
            inputs = {}
            waiting = False
            for input_pin, bits in cell["connections"].items():
                if cell["port_directions"].get(input_pin) != "input":
                    continue
                input_bit = bits[0]
                if input_bit in ("0", "1", "x", "z"):
                    inputs[input_pin] = self.value(input_bit)
                elif input_bit in self.values:
                    inputs[input_pin] = self.values[input_bit]
                else:
                    stack.append(input_bit)
                    waiting = True
            if waiting:
                continue
            self.values[current] = eval(python_expression(self.functions[cell["type"]][pin]), {}, inputs) & MASK
            stack.pop()
        return self.values[bit]

    def sinks(self):
        """Every input of a register, clock gate or macro, and every output port."""
        result = {}
        for name, cell in self.cells.items():
            if not self.is_state(cell["type"]):
                continue
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) != "input":
                    continue
                for index, bit in enumerate(bits):
                    result[f"{self.keys[name]}/{pin}[{index}]"] = (bit, name, pin)
        for (name, index), bit in self.port_bits.items():
            if self.driver.get(bit, ("",))[0] != "port":
                result[f"port:{name}[{index}]"] = (bit, None, name)
        return result

    def cone(self, bit):
        """Combinational cells behind a bit, and the leaves where it stops."""
        cells, leaves, stack, seen = [], {}, [bit], set()
        while stack:
            current = stack.pop()
            if current in seen or current in ("0", "1", "x", "z"):
                continue
            seen.add(current)
            source = self.driver.get(current)
            if source is None:
                fail(f"undriven bit {current} in the changed cone")
            if source[0] == "port":
                leaves[current] = {"kind": "port", "name": source[1], "index": source[2]}
                continue
            _, name, pin, index = source
            cell = self.cells[name]
            if self.is_state(cell["type"]):
                if cell["type"] in self.macros or cell["type"].startswith("ICG"):
                    fail(f"changed cone reaches {cell['type']} {name}")
                leaves[current] = {"kind": "register", "name": name, "pin": pin}
                continue
            cells.append(name)
            for input_pin, bits in cell["connections"].items():
                if cell["port_directions"].get(input_pin) == "input":
                    stack.append(bits[0])
        return cells, leaves


# ------------------------------------------------------------------
# Cone module and mapping
# ------------------------------------------------------------------

def write_cone(netlist, base, changed, path):
    base_names = {key: name for name, key in base.keys.items()}
    lines, leaf_names, outputs, all_cells = [], {}, {}, []
    leaves = {}
    for key, (bit, cell_name, pin) in changed.items():
        cells, cone_leaves = netlist.cone(bit)
        all_cells += [cell for cell in cells if cell not in all_cells]
        leaves.update(cone_leaves)
        outputs[f"out{len(outputs)}"] = {"bit": bit, "cell": base_names[netlist.keys[cell_name]], "pin": pin,
                                         "key": key}

    def wire(bit):
        if bit in ("0", "1"):
            return f"1'b{bit}"
        if bit in leaf_names:
            return leaf_names[bit]
        return f"n{bit}"

    for index, bit in enumerate(sorted(leaves, key=lambda item: json.dumps(leaves[item], sort_keys=True))):
        leaf_names[bit] = f"leaf{index}"
    ports = list(leaf_names.values()) + list(outputs)
    lines.append(f"module eco_cone({', '.join(ports)});")
    for name in leaf_names.values():
        lines.append(f"  input {name};")
    for name in outputs:
        lines.append(f"  output {name};")
    wires = set()
    for cell_name in all_cells:
        cell = netlist.cells[cell_name]
        for pin, bits in cell["connections"].items():
            if bits[0] not in leaf_names and bits[0] not in ("0", "1"):
                wires.add(bits[0])
    for bit in sorted(wires, key=str):
        lines.append(f"  wire n{bit};")
    for cell_name in all_cells:
        cell = netlist.cells[cell_name]
        names = {pin: wire(bits[0]) for pin, bits in cell["connections"].items()}
        for pin, function in netlist.functions[cell["type"]].items():
            if pin in cell["connections"]:
                lines.append(f"  assign {wire(cell['connections'][pin][0])} = {verilog_expression(function, names)};")
    for name, output in outputs.items():
        lines.append(f"  assign {name} = {wire(output['bit'])};")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    leaf_table = {}
    for bit, leaf in leaves.items():
        if leaf["kind"] == "register":
            key = netlist.keys[leaf["name"]]
            if key not in base_names:
                fail(f"leaf register {key} is not in the base")
            leaf = dict(leaf, name=base_names[key])
        leaf_table[leaf_names[bit]] = leaf
    return leaf_table, outputs, all_cells


# ABC maps onto these gate types, and each becomes one spare type
SPARE_GATES = {
    "$_NOT_":  ("INVx1_ASAP7_75t_L", ["A"], "Y"),
    "$_BUF_":  ("BUFx2_ASAP7_75t_L", ["A"], "Y"),
    "$_NAND_": ("NAND2x1_ASAP7_75t_L", ["A", "B"], "Y"),
    "$_NOR_":  ("NOR2x1_ASAP7_75t_L", ["A", "B"], "Y"),
    "$_XOR_":  ("XOR2x1_ASAP7_75t_L", ["A", "B"], "Y"),
    "$_XNOR_": ("XNOR2x1_ASAP7_75t_L", ["A", "B"], "Y"),
    "$_AOI4_": ("AOI22x1_ASAP7_75t_L", ["A1", "A2", "B1", "B2"], "Y"),
    "$_OAI4_": ("OAI22x1_ASAP7_75t_L", ["A1", "A2", "B1", "B2"], "Y"),
}
GATE_PINS = {"$_NOT_": ["A"], "$_BUF_": ["A"], "$_NAND_": ["A", "B"], "$_NOR_": ["A", "B"],
             "$_XOR_": ["A", "B"], "$_XNOR_": ["A", "B"], "$_AOI4_": ["A", "B", "C", "D"],
             "$_OAI4_": ["A", "B", "C", "D"]}


def map_cone(cone_path, spare_cells, work):
    gates = [gate for gate, (cell, _, _) in SPARE_GATES.items() if cell in spare_cells]
    abc_gates = sorted(gate[2:-1] for gate in gates if gate not in ("$_NOT_", "$_BUF_"))
    techmap = os.path.join(work, "eco_cone_techmap.v")
    with open(techmap, "w") as handle:
        for gate in gates:
            cell, pins, output = SPARE_GATES[gate]
            generic = GATE_PINS[gate]
            handle.write(f"module \\{gate} ({', '.join(generic)}, Y);\n")
            handle.write(f"  input {', '.join(generic)};\n  output Y;\n")
            connections = ", ".join(f".{pin}({name})" for pin, name in zip(pins, generic))
            handle.write(f"  {cell} _TECHMAP_REPLACE_ ({connections}, .{output}(Y));\nendmodule\n")
    mapped = os.path.join(work, "eco_cone_mapped.json")
    script = os.path.join(work, "eco_cone_map.ys")
    with open(script, "w") as handle:
        handle.write(f"read_verilog {cone_path}\n")
        handle.write("synth -top eco_cone -flatten -noabc\n")
        handle.write(f"abc -g {','.join(abc_gates)}\n")
        handle.write("opt_clean -purge\n")
        handle.write(f"techmap -map {techmap}\n")
        handle.write("opt_clean -purge\n")
        handle.write("stat\n")
        handle.write(f"write_verilog -noattr {os.path.join(work, 'eco_cone_mapped.v')}\n")
        handle.write(f"write_json {mapped}\n")
    log = os.path.join(work, "eco_cone_map.log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-s", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"yosys could not map the cone (see {log})")
    with open(mapped) as handle:
        return json.load(handle)["modules"]["eco_cone"]


def check_mapping(mapped, functions, netlist, leaves, outputs):
    """The mapped gates give the cone's outputs for random leaf values."""
    values = {"0": 0, "1": MASK}
    driver = {}
    for name, port in mapped["ports"].items():
        bit = port["bits"][0]
        if port["direction"] == "input":
            leaf = leaves[name]
            key = (f"state:{netlist.keys_by_base[leaf['name']]}/{leaf['pin']}[0]" if leaf["kind"] == "register"
                   else f"port:{leaf['name']}[{leaf['index']}]")
            values[bit] = random_word(key)
    outputs_of = {cell: output for cell, _, output in SPARE_GATES.values()}
    for name, cell in mapped["cells"].items():
        if cell["type"] not in outputs_of:
            fail(f"mapped cell {cell['type']} is no spare type")
        pin = outputs_of[cell["type"]]
        driver[cell["connections"][pin][0]] = (cell, pin)

    def evaluate(bit):
        if bit in values:
            return values[bit]
        if bit not in driver:
            fail(f"mapped cone bit {bit} has no driver")
        cell, pin = driver[bit]
        inputs = {input_pin: evaluate(bits[0]) for input_pin, bits in cell["connections"].items()
                  if input_pin != pin}
        values[bit] = eval(python_expression(functions[cell["type"]][pin]), {}, inputs) & MASK
        return values[bit]

    for name, output in outputs.items():
        if evaluate(mapped["ports"][name]["bits"][0]) != netlist.value(output["bit"]):
            fail(f"the mapped cone differs from the patched netlist at {name}")


def tcl_word(text):
    return "{" + str(text) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--expect", required=True, action="append",
                        help="pattern of the sinks that the change may alter")
    parser.add_argument("--spares", required=True, help="spare cell masters, comma separated")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True, help="Tcl file of the mapped patch")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    cell_libraries = []
    for vt in ("L", "SL"):
        cell_libraries += sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_*_{vt}VT_SS_nldm_2*.lib*"))
    macros = ["fakeram7_256x256", "fakeram7_64x256", "fakeregfile_128x64", "fakeregfile_64x64"]
    macro_libraries = [f"{platform}/lib/NLDM/{macro}.lib" for macro in macros]
    for path in cell_libraries + macro_libraries:
        if not os.path.exists(path):
            fail(f"no library {path}")
    functions, sequential = read_cells(cell_libraries)
    print(f"liberty: {len(functions)} combinational and {len(sequential)} sequential cells")

    # Yosys reads compressed Liberty only through a plain copy
    plain = []
    for path in cell_libraries + macro_libraries:
        if path.endswith(".gz"):
            copy = os.path.join(arguments.work, os.path.basename(path)[:-3])
            if not os.path.exists(copy):
                with open(copy, "w") as handle:
                    handle.write(liberty_text(path))
            plain.append(copy)
        else:
            plain.append(path)

    base = Netlist(netlist_json(arguments.base, plain, arguments.work, "base"), functions, sequential, macros)
    new = Netlist(netlist_json(arguments.new, plain, arguments.work, "new"), functions, sequential, macros)
    base_sinks, new_sinks = base.sinks(), new.sinks()
    print(f"sinks: base {len(base_sinks)}, patched {len(new_sinks)}")

    only_base = sorted(set(base_sinks) - set(new_sinks))
    only_new = sorted(set(new_sinks) - set(base_sinks))
    changed = {}
    for key in sorted(set(base_sinks) & set(new_sinks)):
        if base.value(base_sinks[key][0]) != new.value(new_sinks[key][0]):
            changed[key] = new_sinks[key]
    for key in only_base:
        print(f"only in the base: {key}")
    for key in only_new:
        print(f"only in the patched netlist: {key}")
    for key in changed:
        print(f"changed: {key}")
    unexpected = [key for key in list(changed) + only_base + only_new
                  if not any(fnmatch.fnmatchcase(key, pattern) for pattern in arguments.expect)]
    if unexpected:
        fail(f"{len(unexpected)} sinks differ outside {arguments.expect}: {unexpected[:5]}")
    if not changed:
        fail("no sink differs")
    if only_base or only_new:
        fail("the change adds or removes registers, which spares cannot take")

    cone_path = os.path.join(arguments.work, "eco_cone.v")
    leaves, outputs, cone_cells = write_cone(new, base, changed, cone_path)
    types = sorted({new.cells[cell]["type"] for cell in cone_cells})
    print(f"patched cone: {len(cone_cells)} cells ({', '.join(types)}), {len(leaves)} leaves")
    for name, leaf in sorted(leaves.items()):
        print(f"  {name}: {leaf}")

    spare_cells = set(arguments.spares.split(","))
    mapped = map_cone(cone_path, spare_cells, arguments.work)
    new.keys_by_base = base.keys
    check_mapping(mapped, functions, new, leaves, outputs)
    print("mapped cone: equal to the patched netlist's cone on random leaf values")

    # Patch as Tcl data: gates with their pins on patch nets, the leaves
    # and the register inputs that the outputs drive
    bit_names = {}
    for name, port in mapped["ports"].items():
        bit_names[port["bits"][0]] = name
    gates = []
    for name, cell in sorted(mapped["cells"].items()):
        if cell["type"] not in spare_cells:
            fail(f"mapped cell {cell['type']} is no spare type")
        pins = []
        for pin, bits in sorted(cell["connections"].items()):
            bit = bits[0]
            net = bit_names.get(bit, f"internal{bit}") if bit not in ("0", "1") else f"const{bit}"
            pins.append(f"{pin} {net}")
        gates.append((cell["type"], pins))
    if not gates:
        fail("the mapped cone holds no gate")
    counts = {}
    for cell_type, _ in gates:
        counts[cell_type] = counts.get(cell_type, 0) + 1
    print("mapped cone: " + ", ".join(f"{count} {cell}" for cell, count in sorted(counts.items())))
    with open(arguments.out, "w") as handle:
        handle.write("# Generated by flow/scripts/eco_cone.py\n")
        handle.write("set patch_gates {\n")
        for cell_type, pins in gates:
            handle.write(f"  {{{cell_type} {{{' '.join(tcl_word(pin) for pin in pins)}}}}}\n")
        handle.write("}\n")
        handle.write("set patch_leaves {\n")
        for name, leaf in sorted(leaves.items()):
            if leaf["kind"] == "register":
                handle.write(f"  {name} {{register {tcl_word(leaf['name'])} {leaf['pin']}}}\n")
            else:
                handle.write(f"  {name} {{port {tcl_word(leaf['name'])} {leaf['index']}}}\n")
        handle.write("}\n")
        handle.write("set patch_outputs {\n")
        for name, output in outputs.items():
            handle.write(f"  {name} {{{tcl_word(output['cell'])} {output['pin']}}}\n")
        handle.write("}\n")
    print(f"eco_cone: PASS, {len(gates)} gates written to {arguments.out}")


if __name__ == "__main__":
    main()
