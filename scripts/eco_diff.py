#!/usr/bin/env python3
"""Registers and outputs whose input logic differs between two synthesized
netlists of the block, and the gates of the changed netlist that drive them.

A sink (register or macro input, output port) is unchanged when the logic
behind it has the same gates on the same registers and ports in both
netlists, or when the two cones agree on every input pattern. A sink that
only the changed netlist has, or whose cones differ, is changed; so is one
whose cones read too many inputs to try them all and agree on random ones.
The gates of each changed sink's cone in the changed netlist are listed for
the layout change, with each cone input named as a register pin, a port or a
constant. The equivalence proof of the changed layout decides in the end.
"""
import argparse
import collections
import gzip
import hashlib
import json
import pathlib
import re
import subprocess
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1


# cell functions from the Liberty views

def read_liberty(paths, wanted):
    cells = {}
    cell_re = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", re.M)
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(m.start(), m.group(1)) for m in cell_re.finditer(text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            kind = "comb"
            if re.search(r"\b(ff|latch|ff_bank|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
                kind = "seq"
            pins = {}
            for pin in re.finditer(r"^\s*(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{(.*?)(?=^\s*(?:pin|bus)\s*\(|\Z)", body, re.M | re.S):
                pin_body = pin.group(3)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                clock = re.search(r"\bclock\s*:\s*true", pin_body)
                pins[pin.group(2)] = {
                    "direction": direction.group(1) if direction else None,
                    "function": function.group(1) if function else None,
                    "clock": bool(clock),
                }
            cells[name] = {"kind": kind, "pins": pins}
    return cells


def leaf_value(key, round_number):
    """Random bits for one leaf, the same in both netlists. From the second
    round on, each leaf is skewed towards 0 or 1 by its own amount, so that
    wide compares (an address against a constant) also come true."""
    words = []
    for index in range(4):
        seed = hashlib.sha256(f"{key}/{round_number}/{index}".encode()).digest()
        words.append(int.from_bytes(seed * (WIDTH // 256), "little") & MASK)
    skew = int(hashlib.sha256(f"{key}/{round_number}".encode()).hexdigest(), 16) % 7 if round_number else 0
    if skew == 0:
        return words[0]
    if skew <= 3:
        value = words[0]
        for word in words[1:skew + 1]:
            value &= word
        return value
    value = words[0]
    for word in words[1:skew - 2]:
        value |= word
    return value


def parse_function(function):
    """A Liberty function (!, *, +, parentheses) as a nested tuple."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        terms = [term()]
        while peek() == "+":
            take()
            terms.append(term())
        return terms[0] if len(terms) == 1 else ("or", *terms)

    def term():
        factors = [factor()]
        while peek() == "*":
            take()
            factors.append(factor())
        return factors[0] if len(factors) == 1 else ("and", *factors)

    def factor():
        token = take()
        if token == "!":
            return ("not", factor())
        if token == "(":
            inner = expression()
            if take() != ")":
                raise SystemExit(f"eco_diff: unbalanced function {function!r}")
            return inner
        if token in ("0", "1"):
            return ("const", token)
        return ("pin", token)

    tree = expression()
    if position != len(tokens):
        raise SystemExit(f"eco_diff: cannot read function {function!r}")
    return tree


def smt_term(tree, names):
    kind = tree[0]
    if kind == "pin":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] == "1" else "false"
    if kind == "not":
        return f"(not {smt_term(tree[1], names)})"
    return f"({kind} " + " ".join(smt_term(part, names) for part in tree[1:]) + ")"


def python_function(function, inputs):
    text = function.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"(\w+)'", r"(~\1)", text)
    names = set(re.findall(r"[A-Za-z_]\w*", text))
    unknown = names - set(inputs)
    if unknown:
        raise SystemExit(f"eco_diff: function {function!r} names {sorted(unknown)}, not among the inputs")
    return compile(text.strip(), function, "eval")


# netlist

ESCAPED = r"\\\S+"
PLAIN = r"[A-Za-z_][\w$]*"


def strip(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"^module\s+tdmap\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise SystemExit(f"eco_diff: {path} holds no module tdmap")
    body = module.group(2)
    widths = {}
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|wire)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = strip(name.strip())
            if msb:
                widths[name] = (int(msb), int(lsb))
            if direction != "wire":
                ports[name] = direction
    instances = {}
    instance_re = re.compile(rf"^\s*({PLAIN})\s+({ESCAPED}|{PLAIN})\s*\((.*?)\);", re.M | re.S)
    pin_re = re.compile(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", re.S)
    for match in instance_re.finditer(body):
        master, name, connections = match.group(1), strip(match.group(2)), match.group(3)
        if master in ("input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, expression in pin_re.findall(connections):
            bits = expand(expression.strip(), widths)
            if bits:
                pins[pin] = bits
        instances[name] = (master, pins)
    if re.search(r"^\s*assign\b", body, re.M):
        raise SystemExit(f"eco_diff: {path} holds assign statements, which this script does not read")
    port_bits = {}
    for name, direction in ports.items():
        if name in widths:
            msb, lsb = widths[name]
            step = -1 if msb >= lsb else 1
            for index in range(msb, lsb + step, step):
                port_bits[f"{name}[{index}]"] = direction
        else:
            port_bits[name] = direction
    return instances, port_bits


def expand(expression, widths):
    if not expression:
        return []
    if expression.startswith("{"):
        parts = [part.strip() for part in expression.strip("{} \n").split(",")]
        bits = []
        for part in parts:
            bits.extend(expand(part, widths))
        return bits
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-F]+)", expression)
    if constant:
        size, base, digits = int(constant.group(1)), constant.group(2), constant.group(3)
        value = int(digits, 2 if base == "b" else 16)
        return [f"const:{(value >> index) & 1}" for index in range(size - 1, -1, -1)]
    name = strip(expression.strip())
    if name in widths and not re.search(r"\[\d+\]$", name):
        msb, lsb = widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def register_id(name):
    return name.split("$")[0]


class Design:
    def __init__(self, path, library):
        self.instances, self.port_bits = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.leaves = {}
        self.sinks = {}
        self.gates = {}
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            macro = cell is None
            if macro and not master.startswith("fakeram"):
                raise SystemExit(f"eco_diff: no Liberty view of {master} ({name})")
            for pin, bits in pins.items():
                if macro:
                    direction = "output" if pin == "rd_out" else "input"
                    clock = pin == "clk"
                else:
                    if pin not in cell["pins"]:
                        raise SystemExit(f"eco_diff: {master} has no pin {pin}")
                    direction = cell["pins"][pin]["direction"]
                    clock = cell["pins"][pin]["clock"]
                for index, net in enumerate(bits):
                    label = f"{pin}[{len(bits) - 1 - index}]" if len(bits) > 1 else pin
                    if direction == "output":
                        if net in self.driver:
                            raise SystemExit(f"eco_diff: net {net} has two drivers")
                        self.driver[net] = (name, label)
                        if macro or cell["kind"] == "seq":
                            self.leaves[net] = f"{register_id(name)}/{label}"
                    else:
                        self.loads[net].append((name, label))
                        if (macro or cell["kind"] == "seq") and not clock:
                            self.sinks[f"{register_id(name)}/{label}"] = net
            if not macro and cell["kind"] == "comb":
                self.gates[name] = master
        for bit, direction in self.port_bits.items():
            if direction == "input":
                self.leaves[bit] = f"port:{bit}"
            else:
                self.sinks[f"port:{bit}"] = bit

    def order(self):
        done = set(self.leaves) | {"const:0", "const:1"}
        pending = {}
        ready = collections.deque()
        for name in self.gates:
            master, pins = self.instances[name]
            cell = self.library[master]
            needed = {bits[0] for pin, bits in pins.items() if cell["pins"][pin]["direction"] == "input"}
            missing = {net for net in needed if net not in done}
            for net in needed:
                if net not in self.driver and net not in done:
                    raise SystemExit(f"eco_diff: net {net} into {name} has no driver")
            pending[name] = missing
            if not missing:
                ready.append(name)
        waiting = collections.defaultdict(list)
        for name, missing in pending.items():
            for net in missing:
                waiting[net].append(name)
        order = []
        while ready:
            name = ready.popleft()
            order.append(name)
            master, pins = self.instances[name]
            for pin, bits in pins.items():
                if self.library[master]["pins"][pin]["direction"] != "output":
                    continue
                for gate in waiting.get(bits[0], []):
                    pending[gate].discard(bits[0])
                    if not pending[gate]:
                        ready.append(gate)
        if len(order) != len(self.gates):
            raise SystemExit("eco_diff: the gates hold a combinational loop")
        return order

    def shape(self, net, memo):
        """A hash of the logic behind a net: its gates, their pins and the
        names of the registers and ports that it reads."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in self.leaves or current.startswith("const:"):
                memo[current] = hashlib.sha1(self.leaves.get(current, current).encode()).hexdigest()
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            inputs = [(input_pin, bits[0]) for input_pin, bits in sorted(pins.items())
                      if self.library[master]["pins"][input_pin]["direction"] == "input"]
            missing = [input_net for _, input_net in inputs if input_net not in memo]
            if missing:
                stack.extend(missing)
                continue
            # buffers and inverter pairs that synthesis places differently do not count
            kind = master.split("x")[0]
            if kind in ("BUF", "HB1", "HB2", "HB3", "HB4") and len(inputs) == 1:
                memo[current] = memo[inputs[0][1]]
            elif kind == "INV" and len(inputs) == 1:
                before = memo[inputs[0][1]]
                memo[current] = before[1:] if before.startswith("~") else "~" + before
            else:
                text = master.split("_")[0].rstrip("0123456789").rstrip("x") + "/" + pin + ":" + \
                    ",".join(f"{input_pin}={memo[input_net]}" for input_pin, input_net in inputs)
                memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return memo[net]

    def evaluate(self, net, leaf_values, memo, compiled):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current.startswith("const:"):
                memo[current] = 0 if current == "const:0" else leaf_values["__mask__"]
                stack.pop()
                continue
            if current in self.leaves:
                memo[current] = leaf_values[self.leaves[current]]
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            cell = self.library[master]
            inputs = {input_pin: bits[0] for input_pin, bits in pins.items()
                      if cell["pins"][input_pin]["direction"] == "input"}
            missing = [input_net for input_net in inputs.values() if input_net not in memo]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in compiled:
                compiled[key] = python_function(cell["pins"][pin]["function"], list(inputs))
            scope = {input_pin: memo[input_net] for input_pin, input_net in inputs.items()}
            memo[current] = eval(compiled[key], {}, scope) & leaf_values["__mask__"]
            stack.pop()
        return memo[net]

    def smt_cone(self, net, prefix, leaf_names, lines):
        """Definitions of the nets behind net, as prefix_N; returns its term."""
        gates = set()
        self.cone(net, gates)
        order = []
        seen = set()
        stack = [net]
        while stack:
            current = stack[-1]
            if current in seen or current in self.leaves or current.startswith("const:"):
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            inputs = [bits[0] for input_pin, bits in pins.items()
                      if self.library[master]["pins"][input_pin]["direction"] == "input"]
            missing = [input_net for input_net in inputs if input_net not in seen
                       and input_net not in self.leaves and not input_net.startswith("const:")]
            if missing:
                stack.extend(missing)
                continue
            seen.add(current)
            order.append(current)
            stack.pop()
        terms = {}

        def term_of(current):
            if current == "const:0":
                return "false"
            if current == "const:1":
                return "true"
            if current in self.leaves:
                return leaf_names[self.leaves[current]]
            return terms[current]

        for index, current in enumerate(order):
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            cell = self.library[master]
            names = {input_pin: term_of(bits[0]) for input_pin, bits in pins.items()
                     if cell["pins"][input_pin]["direction"] == "input"}
            tree = parse_function(cell["pins"][pin]["function"])
            lines.append(f"(define-fun {prefix}{index} () Bool {smt_term(tree, names)})")
            terms[current] = f"{prefix}{index}"
        return term_of(net)

    def cone_leaves(self, net):
        gates = set()
        self.cone(net, gates)
        leaves = set()
        for name in gates:
            master, pins = self.instances[name]
            for pin, bits in pins.items():
                if self.library[master]["pins"][pin]["direction"] == "input" and bits[0] in self.leaves:
                    leaves.add(self.leaves[bits[0]])
        if net in self.leaves:
            leaves.add(self.leaves[net])
        return leaves

    def cone(self, net, gates):
        todo = [net]
        while todo:
            current = todo.pop()
            if current in self.leaves or current.startswith("const:"):
                continue
            if current not in self.driver:
                raise SystemExit(f"eco_diff: net {current} has no driver")
            name, _ = self.driver[current]
            if name in gates:
                continue
            gates.add(name)
            master, pins = self.instances[name]
            for pin, bits in pins.items():
                if self.library[master]["pins"][pin]["direction"] == "input":
                    todo.append(bits[0])


def tcl_word(text):
    if re.search(r"[{}\\\s]", str(text)):
        raise SystemExit(f"eco_diff: {text!r} cannot stand in a Tcl list")
    return "{" + str(text) + "}"


def tcl_reference(ref):
    if "const" in ref:
        return f"{{const {ref['const']}}}"
    if "port" in ref:
        return f"{{port {tcl_word(ref['port'])}}}"
    if "pin" in ref:
        kind = "newpin" if ref.get("new") else "pin"
        return f"{{{kind} {tcl_word(ref['pin'][0])} {ref['pin'][1]}}}"
    return f"{{net {tcl_word(ref['net'])}}}"


def tcl_data(result):
    """The same result as Tcl lists, for the layout script."""
    lines = ["# written by scripts/eco_diff.py", "set eco_registers {"]
    for register in result["new_registers"]:
        pins = " ".join(f"{pin} {tcl_reference(ref)}" for pin, ref in register["pins"].items())
        neighbours = " ".join(tcl_word(name) for name in register["neighbours"])
        same_clock = " ".join(tcl_word(name) for name in register["same_clock"])
        lines.append(f"    {{{tcl_word(register['name'])} {register['master']} {{{pins}}} {{{neighbours}}} {{{same_clock}}}}}")
    lines.append("}")
    lines.append("set eco_gates {")
    for gate in result["gates"]:
        pins = " ".join(f"{pin} {tcl_reference(ref)}" for pin, ref in gate["pins"].items())
        lines.append(f"    {{{gate['name']} {gate['master']} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_sinks {")
    for sink in result["sink_connections"]:
        lines.append(f"    {{{tcl_word(sink['inst'])} {sink['pin']} {tcl_reference(sink['ref'])}}}")
    lines.append("}")
    return "\n".join(lines) + "\n"


EXHAUSTIVE_LEAVES = 16
SOLVER_SECONDS = 600


def compare_small(base, base_net, changed, changed_net, leaves):
    """Every input pattern of the two cones: equal or differ."""
    size = 1 << len(leaves)
    mask = (1 << size) - 1
    values = {"__mask__": mask}
    for index, leaf in enumerate(leaves):
        period = 1 << index
        pattern = 0
        for start in range(period, size, 2 * period):
            pattern |= ((1 << period) - 1) << start
        values[leaf] = pattern
    compiled = {}
    same = base.evaluate(base_net, values, {}, compiled) == changed.evaluate(changed_net, values, {}, compiled)
    return "equal" if same else "differ"


def compare_by_solver(queries, work):
    """One solver run over all queries: a miter of the two cones for each.
    Returns equal, differ or undecided for each."""
    lines = ["(set-option :print-success false)"]
    for index, (base, base_net, changed, changed_net, leaves) in enumerate(queries):
        leaf_names = {leaf: f"l{number}" for number, leaf in enumerate(leaves)}
        lines.append("(push 1)")
        for leaf, name in leaf_names.items():
            lines.append(f"(declare-const {name} Bool)")
        base_term = base.smt_cone(base_net, "b", leaf_names, lines)
        changed_term = changed.smt_cone(changed_net, "c", leaf_names, lines)
        lines.append(f"(assert (not (= {base_term} {changed_term})))")
        lines.append("(check-sat)")
        lines.append("(pop 1)")
    script = pathlib.Path(work) / "cones.smt2"
    script.write_text("\n".join(lines) + "\n")
    result = subprocess.run(["z3", "-smt2", f"-T:{SOLVER_SECONDS}", str(script)], capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(queries) or result.returncode != 0:
        raise SystemExit(f"eco_diff: the solver gave {len(answers)} answers to {len(queries)} queries "
                         f"(exit {result.returncode}): {result.stderr[-500:]}")
    verdicts = []
    for answer in answers:
        verdicts.append({"unsat": "equal", "sat": "differ"}.get(answer, "undecided"))
    return verdicts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco_rev1", help="name prefix of the new gates and nets")
    args = parser.parse_args()

    masters = set()
    for path in (args.base, args.changed):
        masters |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", open(path).read(), re.M))
    liberty_dir = pathlib.Path(args.liberty_dir)
    paths = sorted(liberty_dir.glob("asap7sc7p5t_*_TT_*.lib*"))
    library = read_liberty(paths, masters)
    missing = masters - set(library)
    if missing:
        raise SystemExit(f"eco_diff: no Liberty view of {sorted(missing)[:5]}")

    base = Design(args.base, library)
    changed = Design(args.changed, library)

    # registers and ports of the base, by the name that the layout keeps
    base_registers = {register_id(name): name for name, (master, _) in base.instances.items()
                      if name not in base.gates}
    changed_registers = {register_id(name): name for name, (master, _) in changed.instances.items()
                         if name not in changed.gates}
    removed = sorted(set(base_registers) - set(changed_registers))
    if removed:
        raise SystemExit(f"eco_diff: registers of the base are missing from the changed netlist: {removed[:10]}")
    new_registers = sorted(set(changed_registers) - set(base_registers))

    differing = set(key for key in changed.sinks if key not in base.sinks)
    base_shapes = {}
    changed_shapes = {}
    undecided = []
    queries = []
    query_keys = []
    counts = collections.Counter()
    for key, net in changed.sinks.items():
        if key in differing:
            continue
        if base.shape(base.sinks[key], base_shapes) == changed.shape(net, changed_shapes):
            counts["same structure"] += 1
            continue
        leaves = sorted(base.cone_leaves(base.sinks[key]) | changed.cone_leaves(net))
        if len(leaves) <= EXHAUSTIVE_LEAVES:
            counts["every pattern"] += 1
            if compare_small(base, base.sinks[key], changed, net, leaves) == "differ":
                differing.add(key)
            continue
        counts["solver"] += 1
        queries.append((base, base.sinks[key], changed, net, leaves))
        query_keys.append(key)
    if queries:
        for key, verdict in zip(query_keys, compare_by_solver(queries, pathlib.Path(args.out).parent)):
            if verdict == "differ":
                differing.add(key)
            elif verdict == "undecided":
                undecided.append(key)
                differing.add(key)
    print("eco_diff: sinks compared by " + ", ".join(f"{how} {count}" for how, count in sorted(counts.items())))
    changed_sinks = sorted(differing)
    for key in base.sinks:
        if key not in changed.sinks:
            raise SystemExit(f"eco_diff: sink {key} of the base is missing from the changed netlist")

    # cones of the changed sinks in the changed netlist
    gates = set()
    for key in changed_sinks:
        changed.cone(changed.sinks[key], gates)

    def reference(net):
        if net.startswith("const:"):
            return {"const": int(net[-1])}
        if net in changed.leaves:
            leaf = changed.leaves[net]
            if leaf.startswith("port:"):
                return {"port": leaf[5:]}
            owner, pin = leaf.split("/")
            full = base_registers.get(owner) or changed_registers[owner]
            return {"pin": [full, pin], "new": owner not in base_registers}
        return {"net": args.prefix + "_net" + net.strip("_")}

    gate_list = []
    position = {name: index for index, name in enumerate(changed.order())}
    for index, name in enumerate(sorted(gates, key=position.get)):
        master, pins = changed.instances[name]
        cell = library[master]
        connections = {}
        for pin, bits in pins.items():
            if cell["pins"][pin]["direction"] == "output":
                connections[pin] = {"net": args.prefix + "_net" + bits[0].strip("_")}
            else:
                connections[pin] = reference(bits[0])
        gate_list.append({"name": f"{args.prefix}_g{index}", "source": name, "master": master, "pins": connections})

    sinks = []
    for key in changed_sinks:
        owner, _, pin = key.partition("/")
        net = changed.sinks[key]
        if key.startswith("port:"):
            raise SystemExit(f"eco_diff: output port {key[5:]} changed, which the layout change does not handle")
        if owner in base_registers:
            sinks.append({"inst": base_registers[owner], "pin": pin, "ref": reference(net)})

    # new registers: master, data and output, and registers on the same clock
    registers = []
    for owner in new_registers:
        name = changed_registers[owner]
        master, pins = changed.instances[name]
        cell = library.get(master)
        if cell is None or cell["kind"] != "seq":
            raise SystemExit(f"eco_diff: new register {name} is a {master}")
        clock_pin = [pin for pin in pins if cell["pins"][pin]["clock"]]
        if len(clock_pin) != 1:
            raise SystemExit(f"eco_diff: new register {name} has clock pins {clock_pin}")
        clock_net = pins[clock_pin[0]][0]
        stem = re.sub(r"\[\d+\]$", "", owner)
        same_clock = []
        for other, pin in changed.loads[clock_net]:
            other_id = register_id(other)
            if other_id in base_registers and other not in changed.gates:
                same_clock.append(base_registers[other_id])
        neighbours = [full for full in same_clock if re.sub(r"\[\d+\]$", "", register_id(full)) == stem]
        connections = {}
        for pin, bits in pins.items():
            if pin == clock_pin[0]:
                continue
            if cell["pins"][pin]["direction"] == "output":
                connections[pin] = {"net": args.prefix + "_reg" + re.sub(r"\W", "_", owner)}
            else:
                connections[pin] = reference(bits[0])
        if not same_clock:
            raise SystemExit(f"eco_diff: new register {name} shares its clock with no register of the base")
        registers.append({"name": name, "master": master, "clock_pin": clock_pin[0], "pins": connections,
                          "neighbours": sorted(neighbours), "same_clock": sorted(same_clock)[:4000]})

    # gates of the base that only changed sinks read, left without load in the layout
    base_gates = set()
    for key in changed_sinks:
        if key in base.sinks:
            base.cone(base.sinks[key], base_gates)
    still_used = set()
    for key, net in base.sinks.items():
        if key not in changed_sinks:
            base.cone(net, still_used)
    unloaded = sorted(base_gates - still_used)

    kinds = collections.Counter(gate["master"] for gate in gate_list)
    kinds.update(register["master"] for register in registers)
    result = {
        "base": args.base,
        "changed": args.changed,
        "exhaustive_leaves": EXHAUSTIVE_LEAVES,
        "base_cells": len(base.instances),
        "changed_cells": len(changed.instances),
        "changed_sinks": changed_sinks,
        "undecided_sinks": undecided,
        "new_registers": registers,
        "gates": gate_list,
        "sink_connections": sinks,
        "base_gates_unloaded": unloaded,
        "cells_by_kind": dict(sorted(kinds.items())),
        "estimate_cells_added": len(gate_list) + len(registers),
    }
    pathlib.Path(args.out).write_text(json.dumps(result, indent=1) + "\n")
    pathlib.Path(args.out).with_suffix(".tcl").write_text(tcl_data(result))
    print(f"eco_diff: {len(changed_sinks)} changed sinks, {len(registers)} new registers, "
          f"{len(gate_list)} gates to add, {len(unloaded)} base gates left without load, "
          f"{len(undecided)} sinks undecided and copied")
    for key in changed_sinks:
        print(f"eco_diff: changed {key}")


if __name__ == "__main__":
    main()
