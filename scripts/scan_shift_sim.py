#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_shift_sim.py
# Scan shift simulation through every chain
# ------------------------------------------------------------------

import argparse
import glob
import gzip
import os
import random
import re
import subprocess
import sys

SCRIPT_DIR = os.path.dirname(os.path.abspath(__file__))
ROOT_DIR = os.path.dirname(SCRIPT_DIR)
CHAIN_COUNT = 16


class CheckError(Exception):
    pass


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,\n]')


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_texts(path, wanted):
    """Returns the body of every wanted cell group in one Liberty file."""
    text = read_text(path)
    found = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name not in wanted:
            continue
        depth = 1
        position = match.end()
        while depth > 0:
            next_open = text.find("{", position)
            next_close = text.find("}", position)
            if next_close < 0:
                raise CheckError(f"{path}: cell {name} is not closed")
            if 0 <= next_open < next_close:
                depth += 1
                position = next_open + 1
            else:
                depth -= 1
                position = next_close + 1
        found[name] = text[match.end():position - 1]
    return found


def parse_groups(text):
    """Parses Liberty statements into (kind, name, arguments, body) tuples."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    statements, position = parse_body(tokens, 0)
    if position != len(tokens):
        raise CheckError("unbalanced Liberty group")
    return statements


def parse_body(tokens, position):
    # A simple attribute ends at a semicolon or, without one, at the line end.
    statements = []
    while position < len(tokens) and tokens[position] != "}":
        name = tokens[position]
        position += 1
        if name in ("\n", ";"):
            continue
        if position < len(tokens) and tokens[position] == ":":
            end = position + 1
            while end < len(tokens) and tokens[end] not in (";", "\n", "}"):
                end += 1
            value = " ".join(tokens[position + 1:end]).strip('"')
            statements.append(("attribute", name, value, None))
            position = end + 1 if end < len(tokens) and tokens[end] != "}" else end
        elif position < len(tokens) and tokens[position] == "(":
            end = tokens.index(")", position)
            arguments = [token.strip('"') for token in tokens[position + 1:end] if token not in (",", "\n")]
            position = end + 1
            while tokens[position] == "\n":
                position += 1
            if tokens[position] == "{":
                body, position = parse_body(tokens, position + 1)
                statements.append(("group", name, arguments, body))
                position += 1
            else:
                statements.append(("complex", name, arguments, None))
                position += 1 if tokens[position] == ";" else 0
        else:
            raise CheckError(f"unparsed Liberty statement at '{name}'")
    return statements, position


def attributes(body):
    return {name: value for kind, name, value, _ in body if kind == "attribute"}


def describe_cell(name, text):
    cell = {"name": name, "pins": {}, "ff": [], "latch": [], "statetable": None}
    for kind, group, arguments, body in parse_groups(text):
        if kind != "group":
            if kind == "attribute" and group == "clock_gating_integrated_cell":
                cell["clock_gate"] = arguments
            continue
        if group == "pin":
            cell["pins"][arguments[0]] = attributes(body)
        elif group in ("ff", "latch"):
            cell[group].append({"names": arguments, **attributes(body)})
        elif group == "statetable":
            cell["statetable"] = {"inputs": arguments[0].split(), "outputs": arguments[1].split(),
                                  "table": attributes(body).get("table", "")}
    return cell


# ------------------------------------------------------------------
# Boolean functions
# ------------------------------------------------------------------

def parse_function(text):
    """Parses a Liberty function into a tree of ('or'|'xor'|'and', a, b), ('not', a) and names."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()']", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise CheckError(f"unparsed function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_not()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_not())
        return node

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        node = parse_primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_primary():
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise CheckError(f"unbalanced function '{text}'")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if re.match(r"[A-Za-z_]", token):
            return token
        raise CheckError(f"unparsed function '{text}'")

    tree = parse_or()
    if position != len(tokens):
        raise CheckError(f"unparsed function '{text}'")
    return tree


def to_verilog(tree):
    if isinstance(tree, str):
        return tree
    if tree[0] == "const":
        return f"1'b{tree[1]}"
    if tree[0] == "not":
        return f"~({to_verilog(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[tree[0]]
    return f"({to_verilog(tree[1])} {operator} {to_verilog(tree[2])})"


def evaluate(tree, values):
    if isinstance(tree, str):
        return values[tree]
    if tree[0] == "const":
        return tree[1]
    if tree[0] == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[tree[0]]


def names_in(tree):
    if isinstance(tree, str):
        return {tree}
    if tree[0] == "const":
        return set()
    return set().union(*(names_in(node) for node in tree[1:]))


# ------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------

def cell_model(cell):
    """Writes a zero-delay Verilog model of one Liberty cell."""
    ports = [pin for pin, attrs in cell["pins"].items() if attrs.get("direction") in ("input", "output")]
    lines = [f"module {cell['name']} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"  {cell['pins'][pin]['direction']} {pin};")

    if cell["latch"]:
        raise CheckError(f"{cell['name']}: latch groups have no model here")
    for flop in cell["ff"]:
        if "clear" in flop or "preset" in flop:
            raise CheckError(f"{cell['name']}: asynchronous clear and preset have no model here")
        state, state_inverse = flop["names"]
        clock = parse_function(flop["clocked_on"])
        edge = "posedge"
        if isinstance(clock, tuple) and clock[0] == "not" and isinstance(clock[1], str):
            edge, clock = "negedge", clock[1]
        if not isinstance(clock, str):
            raise CheckError(f"{cell['name']}: clocked_on '{flop['clocked_on']}' has no model here")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {state_inverse} = ~{state};")
        lines.append(f"  always @({edge} {clock}) {state} <= {to_verilog(parse_function(flop['next_state']))};")

    # Clock gate latch
    # A statetable row gives the next state for its inputs, and N keeps it.
    table = cell["statetable"]
    if table:
        if len(table["outputs"]) != 1:
            raise CheckError(f"{cell['name']}: statetable with several outputs")
        state = table["outputs"][0]
        loads, highs = [], []
        for row in table["table"].split(","):
            fields = [field.split() for field in row.split(":")]
            if len(fields) != 3 or len(fields[0]) != len(table["inputs"]) or fields[1] != ["-"]:
                raise CheckError(f"{cell['name']}: unparsed statetable row '{row.strip()}'")
            terms = []
            for signal, level in zip(table["inputs"], fields[0]):
                if level == "H":
                    terms.append(signal)
                elif level == "L":
                    terms.append(f"~{signal}")
                elif level != "-":
                    raise CheckError(f"{cell['name']}: statetable level '{level}'")
            product = "(" + (" & ".join(terms) or "1'b1") + ")"
            if fields[2] == ["H"]:
                loads.append(product)
                highs.append(product)
            elif fields[2] == ["L"]:
                loads.append(product)
            elif fields[2] != ["N"]:
                raise CheckError(f"{cell['name']}: statetable output '{fields[2]}'")
        lines.append(f"  reg {state};")
        load = " | ".join(loads) or "1'b0"
        high = " | ".join(highs) or "1'b0"
        lines.append(f"  always @* if ({load}) {state} = {high};")

    for pin in ports:
        attrs = cell["pins"][pin]
        if attrs["direction"] != "output":
            continue
        function = attrs.get("function") or attrs.get("state_function")
        if not function:
            raise CheckError(f"{cell['name']}: output {pin} has no function")
        lines.append(f"  assign {pin} = {to_verilog(parse_function(function))};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

def parse_netlist(path):
    """Returns the top module's ports, assigns and leaf instances."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = {}
    aliases = {}
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output"):
            match = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if not match:
                raise CheckError(f"unparsed port declaration '{statement}'")
            ports[match.group(4)] = (match.group(1), match.group(2) and int(match.group(2)))
        elif head == "wire":
            continue
        elif head == "assign":
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if not match:
                raise CheckError(f"unparsed assign '{statement}'")
            aliases[match.group(1)] = match.group(2)
        else:
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise CheckError(f"unparsed instance '{statement[:80]}'")
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", match.group(3)):
                connections[pin] = net.strip()
            instances.append((match.group(1), match.group(2), connections))
    return ports, aliases, instances


# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------

def cell_roles(cells):
    """Marks scan flops (edge and SI-to-output polarity) and buffers or inverters."""
    roles = {}
    for name, cell in cells.items():
        pins = cell["pins"]
        inputs = [pin for pin, attrs in pins.items() if attrs.get("direction") == "input"]
        outputs = [pin for pin, attrs in pins.items() if attrs.get("direction") == "output"]
        if cell["ff"] and "SI" in pins and "SE" in pins:
            flop = cell["ff"][0]
            state, state_inverse = flop["names"]
            next_state = parse_function(flop["next_state"])
            output = outputs[0]
            function = parse_function(pins[output]["function"])
            seen = set()
            for scan_in in (0, 1):
                for data in (0, 1):
                    values = {pin: 0 for pin in inputs}
                    values.update({"SE": 1, "SI": scan_in, "D": data})
                    stored = evaluate(next_state, values)
                    seen.add((scan_in, evaluate(function, {state: stored, state_inverse: 1 - stored})))
            if seen not in ({(0, 0), (1, 1)}, {(0, 1), (1, 0)}):
                raise CheckError(f"{name}: scan input does not reach {output} with SE high")
            clock = flop["clocked_on"].strip()
            roles[name] = {"kind": "flop", "output": output, "invert": (0, 1) in seen,
                           "edge": "fall" if clock.startswith("!") else "rise"}
        elif len(inputs) == 1 and len(outputs) == 1 and "function" in pins[outputs[0]]:
            function = parse_function(pins[outputs[0]]["function"])
            if names_in(function) == {inputs[0]}:
                values = [evaluate(function, {inputs[0]: level}) for level in (0, 1)]
                if values in ([0, 1], [1, 0]):
                    roles[name] = {"kind": "pass", "input": inputs[0], "output": outputs[0],
                                   "invert": values == [1, 0]}
    return roles


def trace_chains(aliases, instances, roles, chain_count):
    """Follows each chain from scan_in[i] to scan_out[i] through SI pins, buffers and inverters."""
    instance_pins = {name: connections for _, name, connections in instances}
    instance_master = {name: master for master, name, _ in instances}
    loads = {}
    for master, name, connections in instances:
        for pin, net in connections.items():
            loads.setdefault(net, []).append((master, name, pin))
    outputs = {}
    for port, net in aliases.items():
        outputs.setdefault(net, []).append(port)

    chains = []
    on_chain = set()
    for index in range(chain_count):
        net = f"scan_in[{index}]"
        flops = []
        inversions = 0
        while True:
            # Targets reachable through buffers and inverters
            targets = []
            frontier = [(net, 0)]
            visited = set()
            while frontier:
                current, inverted = frontier.pop()
                if current in visited:
                    continue
                visited.add(current)
                for port in outputs.get(current, []) + ([current] if current.startswith("scan_out[") else []):
                    if port.startswith("scan_out["):
                        targets.append(("port", port, inverted))
                for master, name, pin in loads.get(current, []):
                    role = roles.get(master)
                    if role is None:
                        continue
                    if role["kind"] == "flop" and pin == "SI":
                        targets.append(("flop", name, inverted))
                    elif role["kind"] == "pass" and pin == role["input"]:
                        driven = instance_pins[name].get(role["output"])
                        if driven:
                            frontier.append((driven, inverted ^ role["invert"]))
            if len(targets) != 1:
                found = ", ".join(target[1] for target in targets) or "nothing"
                raise CheckError(f"chain {index} after {len(flops)} flops reaches {found}")
            kind, target, inverted = targets[0]
            inversions += inverted
            if kind == "port":
                if target != f"scan_out[{index}]":
                    raise CheckError(f"chain {index} ends on {target}")
                break
            if target in on_chain:
                raise CheckError(f"chain {index} loops or joins another chain at {target}")
            on_chain.add(target)
            master = instance_master[target]
            flops.append((target, roles[master]["edge"]))
            inversions += roles[master]["invert"]
            net = instance_pins[target].get(roles[master]["output"])
            if not net:
                raise CheckError(f"chain {index}: {target} drives nothing")
        chains.append({"flops": flops, "inverted": inversions % 2 == 1})
    return chains


def shift_delay(flops):
    """Cycles from scan_in to scan_out, sampled before each rising edge of scan_clk.

    Time counts half cycles from the rising edge after which scan_in
    changed. A rising-edge flop takes data at the next even count and a
    falling-edge flop at the next odd count.
    """
    time = 0
    for _, edge in flops:
        time += 1
        if (time % 2 == 1) != (edge == "fall"):
            time += 1
    return time // 2


# ------------------------------------------------------------------
# Run
# ------------------------------------------------------------------

def run(command, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=3600)
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.read()[-2000:]
        raise CheckError(f"{command[0]} failed (exit {result.returncode}), see {log_path}\n{tail}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME does not name the OpenROAD flow with the ASAP7 platform")
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)

    # Netlist of the stitched database
    if not os.path.isfile(args.db):
        raise CheckError(f"no database {args.db}")
    netlist = os.path.join(build, "netlist.v")
    writer = os.path.join(build, "write_netlist.tcl")
    with open(writer, "w") as handle:
        handle.write(f"read_db {os.path.abspath(args.db)}\nwrite_verilog {netlist}\n")
    if os.path.exists(netlist):
        os.remove(netlist)
    run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(args.threads), writer],
        os.path.join(build, "write_netlist.log"))
    ports, aliases, instances = parse_netlist(netlist)
    print(f"netlist {args.db}: {len(instances)} instances")

    # Cell models from the kit's Liberty, one corner, both thresholds
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    macro_models = sorted(glob.glob(os.path.join(ROOT_DIR, "rtl", "models", "*.sv")))
    macro_names = {os.path.basename(path)[:-3] for path in macro_models}
    masters = {master for master, _, _ in instances} - macro_names
    libraries = []
    for threshold in ("L", "SL"):
        libraries += sorted(glob.glob(os.path.join(platform, "lib", "NLDM",
                                                   f"asap7sc7p5t_*_{threshold}VT_SS_nldm_2*.lib*")))
    cells = {}
    for path in libraries:
        for name, text in cell_texts(path, masters - set(cells)).items():
            cells[name] = describe_cell(name, text)
    models = []
    for master in sorted(masters):
        if master in cells:
            models.append(cell_model(cells[master]))
            continue
        # Physical-only cells carry no signal pins.
        if any(connections for used, _, connections in instances if used == master):
            raise CheckError(f"{master} is in no Liberty file and has signal pins")
        models.append(f"module {master} ();\nendmodule\n")
    model_path = os.path.join(build, "cell_models.v")
    with open(model_path, "w") as handle:
        handle.write("".join(models))

    # Chains in the netlist
    roles = cell_roles(cells)
    scan_flops = [name for master, name, _ in instances
                  if roles.get(master, {}).get("kind") == "flop"]
    if ports.get("scan_in", (None, None))[1] != CHAIN_COUNT - 1:
        raise CheckError(f"scan_in is not {CHAIN_COUNT} bits wide")
    chains = trace_chains(aliases, instances, roles, CHAIN_COUNT)
    chained = sum(len(chain["flops"]) for chain in chains)

    # Pattern
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = 2 * longest + 64
    generator = random.Random(args.seed)
    pattern = [generator.getrandbits(CHAIN_COUNT) for _ in range(cycles)]
    pattern_path = os.path.join(build, "pattern.hex")
    with open(pattern_path, "w") as handle:
        handle.write("".join(f"{word:04x}\n" for word in pattern))

    # Verilator build and run
    binary_dir = os.path.join(build, "obj")
    run(["verilator", "--binary", "--timing", "-j", str(args.threads), "--timescale", "1ns/1ps",
         "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "scan_shift_sim", "--Mdir", binary_dir, "-o", "scan_shift_sim",
         model_path, *macro_models, netlist, os.path.join(SCRIPT_DIR, "scan_shift_sim.sv")],
        os.path.join(build, "verilator.log"))
    sim_log = os.path.join(build, "sim.log")
    run([os.path.join(binary_dir, "scan_shift_sim"), f"+pattern={pattern_path}", f"+cycles={cycles}",
         "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"], sim_log)
    captured = {}
    with open(sim_log) as handle:
        for line in handle:
            match = re.match(r"SHIFT (\d+) ([0-9a-f]{4}) ([0-9a-f]{4})$", line.strip())
            if match:
                captured[int(match.group(1))] = (int(match.group(2), 16), int(match.group(3), 16))
    if sorted(captured) != list(range(cycles)):
        raise CheckError(f"the simulation reported {len(captured)} of {cycles} cycles, see {sim_log}")
    if any(captured[cycle][0] != pattern[cycle] for cycle in range(cycles)):
        raise CheckError("the simulation did not drive the pattern as written")

    # Verdict
    # Each chain's output is searched at every delay and polarity. Only the
    # delay and polarity of its traced flops may match the whole pattern.
    failures = 0
    notes = []
    print(f"{'chain':>5} {'flops':>6} {'falling':>7} {'expected':>16} {'measured':>16}  result")
    for index, chain in enumerate(chains):
        flops = chain["flops"]
        expected = (shift_delay(flops), chain["inverted"])
        inputs = [(pattern[cycle] >> index) & 1 for cycle in range(cycles)]
        outputs = [(captured[cycle][1] >> index) & 1 for cycle in range(cycles)]
        matches = []
        for delay in range(cycles - 64):
            for inverted in (False, True):
                if all(outputs[cycle + delay] == inputs[cycle] ^ inverted
                       for cycle in range(cycles - delay)):
                    matches.append((delay, inverted))
        passed = matches == [expected]
        failures += not passed
        falling = sum(edge == "fall" for _, edge in flops)
        late_falling = sum(1 for (_, before), (_, after) in zip(flops, flops[1:])
                           if before == "rise" and after == "fall")

        def describe(found):
            return f"{found[0]} cycles {'inv' if found[1] else 'true'}"
        measured = ", ".join(describe(found) for found in matches) or "no intact pattern"
        print(f"{index:>5} {len(flops):>6} {falling:>7} {describe(expected):>16} {measured:>16}  "
              f"{'PASS' if passed else 'FAIL'}")
        if late_falling:
            notes.append(f"NOTE order chain {index}: {late_falling} falling-edge flops follow a rising-edge "
                         f"flop and shift in its cycle, where the Dollarbird-VCT design specification "
                         f"(section 6.1) puts falling-edge flops first")
        if not passed:
            print(f"FAIL chain {index}: {len(flops)} flops should shift in {describe(expected)}, "
                  f"simulation gives {measured}")
    for note in notes:
        print(note)
    print(f"scan flops {len(scan_flops)}, on chains {chained}")
    if chained != len(scan_flops):
        print(f"FAIL coverage: {len(scan_flops) - chained} scan flops are on no chain")
        failures += 1
    if failures:
        print(f"scan_shift_sim: FAIL, {failures} faults")
        return 1
    print(f"scan_shift_sim: PASS, {CHAIN_COUNT} chains, {chained} flops, {cycles} shift cycles")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, subprocess.TimeoutExpired, OSError) as error:
        print(f"FAIL scan_shift_sim: {error}")
        sys.exit(1)
