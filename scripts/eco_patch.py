#!/usr/bin/env python3
"""Functional patch between a routed netlist and the resynthesized one, as cells to add and pins to move.

Both netlists are simulated from the same random values at their registers, latches, macro outputs and
inputs, which pair by name. A register or output whose next-state function differs is changed, and
its new fan-in cone is copied gate by gate until it reaches a net whose function the routed netlist
already has. Those nets are reused, so only the logic that the change really adds is copied.
"""
import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict

WIDTH = 65536
MASK = (1 << WIDTH) - 1
MACRO_OUTPUTS = ("A_DOUT",)


# Liberty: pin directions and output functions of the standard cells
def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth:
            next_open = text.find("{", position)
            next_close = text.find("}", position)
            if next_open != -1 and next_open < next_close:
                depth += 1
                position = next_open + 1
            else:
                depth -= 1
                position = next_close + 1
        body = text[start:position]
        cell = {"inputs": [], "outputs": {}, "sequential": bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(", body))}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
            pin_body = pin.group(2)
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
            if direction and direction.group(1) == "input":
                cell["inputs"].append(pin.group(1))
            elif direction and direction.group(1) == "output":
                cell["outputs"][pin.group(1)] = function.group(1) if function else None
        cells[name] = cell
    return cells


def compile_function(expression, inputs):
    """Liberty function to a Python function over a dict of WIDTH-bit integers."""
    tokens = re.findall(r"\w+|[!'()*&|+^]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        code = parse_xor()
        while peek() in ("+", "|"):
            take()
            code = f"({code} | {parse_xor()})"
        return code

    def parse_xor():
        code = parse_and()
        while peek() == "^":
            take()
            code = f"({code} ^ {parse_and()})"
        return code

    def parse_and():
        code = parse_factor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            code = f"({code} & {parse_factor()})"
        return code

    def parse_factor():
        token = take()
        if token == "!":
            code = f"(MASK ^ {parse_factor()})"
        elif token == "(":
            code = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced {expression}")
        elif token == "1":
            code = "MASK"
        elif token == "0":
            code = "0"
        elif token in inputs:
            code = f"v[{token!r}]"
        else:
            raise ValueError(f"{token} is not an input in {expression}")
        while peek() == "'":
            take()
            code = f"(MASK ^ {code})"
        return code

    code = parse_or()
    if position != len(tokens):
        raise ValueError(f"unread tail of {expression}")
    return eval("lambda v: " + code, {"MASK": MASK})


# Structural Verilog as written by synthesis and layout
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    ports = {}
    instances = {}
    for statement in split_statements(body):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            for name in match.group(5).split(","):
                name = name.strip()
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = match.group(1)
                else:
                    ports[name] = match.group(1)
        elif head in ("wire", "reg"):
            continue
        else:
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError(f"unread statement: {statement[:120]}")
            cell, name, connections = match.groups()
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)", connections):
                value = pin.group(2).strip()
                if value.startswith("{"):
                    bits = [net_name(item) for item in split_concat(value[1:value.rindex("}")])]
                    for offset, net in enumerate(reversed(bits)):
                        pins[f"{pin.group(1)}[{offset}]"] = net
                elif value:
                    pins[pin.group(1)] = net_name(value)
            instances[unescape(name)] = (cell, pins)
    return ports, instances


def split_statements(body):
    statement = []
    escaped = False
    for character in body:
        if escaped:
            statement.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
            statement.append(character)
        elif character == ";":
            yield "".join(statement)
            statement = []
        else:
            statement.append(character)


def split_concat(text):
    items, current, escaped = [], [], False
    for character in text:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
        elif character == "\\":
            escaped = True
            current.append(character)
        elif character == ",":
            items.append("".join(current).strip())
            current = []
        else:
            current.append(character)
    if "".join(current).strip():
        items.append("".join(current).strip())
    return items


def unescape(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def net_name(value):
    value = value.strip()
    if value.startswith("\\"):
        return value[1:].strip()
    return re.sub(r"\s+", "", value)


class Netlist:
    def __init__(self, path, cells, seed_prefix):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            outputs = self.output_pins(cell, pins)
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("PORT", port)

    def output_pins(self, cell, pins):
        if cell in self.cells:
            return set(self.cells[cell]["outputs"])
        return {pin for pin in pins if pin.split("[")[0] in MACRO_OUTPUTS}

    def is_leaf(self, instance):
        cell = self.instances[instance][0]
        return cell not in self.cells or self.cells[cell]["sequential"]

    def simulate(self):
        """Value of every net: leaves from their names, gates in topological order."""
        values = {}
        order = []
        state = {}
        for net in self.driver:
            self.visit(net, values, order, state)
        return values

    def visit(self, start, values, order, state):
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in values:
                continue
            source = self.driver.get(net)
            if source is None:
                values[net] = 0
                continue
            instance, pin = source
            if instance == "PORT" or self.is_leaf(instance):
                values[net] = leaf_value(instance, pin)
                continue
            cell, pins = self.instances[instance]
            library = self.cells[cell]
            inputs = [pins.get(name) for name in library["inputs"]]
            if not expanded:
                if state.get(net) == "open":
                    raise ValueError(f"combinational loop at {net}")
                state[net] = "open"
                stack.append((net, True))
                for item in inputs:
                    if item is not None and item not in values:
                        stack.append((item, False))
                continue
            function = library.setdefault("compiled", {}).get(pin)
            if function is None:
                expression = library["outputs"][pin]
                function = compile_function(expression, library["inputs"]) if expression else (lambda v: 0)
                library["compiled"][pin] = function
            arguments = {name: values.get(pins.get(name), 0) for name in library["inputs"]}
            for instance_pin, pin_net in zip(library["inputs"], inputs):
                if pin_net is None:
                    arguments[instance_pin] = 0
            values[net] = function(arguments) & MASK
            state[net] = "done"


def leaf_value(instance, pin):
    digest = hashlib.shake_256(f"{instance}/{pin}".encode()).digest(WIDTH // 8)
    return int.from_bytes(digest, "little")


# Registers: the data pin of each kind, and the pins that the layout adds for scan
DATA_PIN = {"sg13g2_dfrbpq_1": "D", "sg13g2_dfrbpq_2": "D", "sg13g2_sdfrbpq_1": "D", "sg13g2_sdfrbpq_2": "D",
            "sg13g2_dfrbp_1": "D", "sg13g2_dllrq_1": "D"}


def tcl(value):
    """A Tcl dict or list literal of nested dicts, lists and strings."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(key)} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    if "{" in text or "}" in text or "\\" in text:
        raise ValueError(f"name {text} cannot be written in braces")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    old = Netlist(arguments.old, cells, "old")
    new = Netlist(arguments.new, cells, "new")
    old_values = old.simulate()
    new_values = new.simulate()
    print(f"eco1: read {len(old.instances)} cells of the routed netlist and {len(new.instances)} of the new one")

    by_value = defaultdict(list)
    for net, value in old_values.items():
        by_value[value].append(net)

    # Changed endpoints: register and latch data pins, reset pins, macro inputs and outputs
    changed = []
    new_registers = []
    for name, (cell, pins) in sorted(new.instances.items()):
        if not new.is_leaf(name):
            continue
        if name not in old.instances:
            new_registers.append(name)
            continue
        old_pins = old.instances[name][1]
        for pin, net in pins.items():
            if pin in new.output_pins(cell, pins) or pin in ("CLK", "GATE_N", "SCD", "SCE"):
                continue
            old_net = old_pins.get(pin)
            if old_net is None:
                raise SystemExit(f"FAIL: {name}/{pin} has no connection in the routed netlist")
            if new_values.get(net, 0) != old_values.get(old_net, 0):
                changed.append((name, pin))
    for port, direction in sorted(new.ports.items()):
        if direction == "output" and not port.startswith("scan_out"):
            if new_values.get(port) != old_values.get(port):
                changed.append(("PORT", port))
    removed = sorted(name for name in old.instances if old.is_leaf(name) and name not in new.instances
                     and old.instances[name][0] in DATA_PIN and name != "scan_lockup")
    if removed:
        print(f"eco1: registers of the routed netlist that the new one lacks: {removed}")
    print(f"eco1: {len(changed)} changed register or port pins, {len(new_registers)} new registers")

    # Copy each changed cone until it meets a function that the routed netlist has
    copied = {}
    reused = {}
    pending = []
    targets = []
    for name, pin in changed:
        net = new.instances[name][1][pin] if name != "PORT" else pin
        targets.append({"instance": name, "pin": pin, "net": net})
        pending.append(net)
    for name in new_registers:
        cell, pins = new.instances[name]
        for pin, net in pins.items():
            if pin not in new.output_pins(cell, pins) and pin not in ("CLK",):
                pending.append(net)
    new_register_outputs = {net for name in new_registers for pin, net in new.instances[name][1].items()
                            if pin in new.output_pins(new.instances[name][0], new.instances[name][1])}
    while pending:
        net = pending.pop()
        if net in copied or net in reused or net in new_register_outputs:
            continue
        value = new_values.get(net, 0)
        if value in by_value:
            reused[net] = sorted(by_value[value])
            continue
        instance, pin = new.driver[net]
        if instance == "PORT" or new.is_leaf(instance):
            raise SystemExit(f"FAIL: leaf {instance}/{pin} of the new netlist has no match in the routed one")
        copied[net] = instance
        cell, pins = new.instances[instance]
        for input_pin in cells[cell]["inputs"]:
            if input_pin in pins:
                pending.append(pins[input_pin])

    gates = sorted(set(copied.values()))
    patch = {
        "registers": [{"name": name, "cell": new.instances[name][0], "pins": new.instances[name][1]} for name in new_registers],
        "gates": [{"name": name, "cell": new.instances[name][0], "pins": new.instances[name][1]} for name in gates],
        "targets": targets,
        "reused": reused,
    }
    json.dump(patch, open(arguments.out, "w"), indent=1, sort_keys=True)
    with open(arguments.out.rsplit(".", 1)[0] + ".tcl", "w") as channel:
        channel.write(f"# Written by scripts/eco_patch.py from {arguments.new}\nset patch {tcl(patch)}\n")
    for target in targets:
        print(f"eco1: changed {target['instance']}/{target['pin']}")
    for name in new_registers:
        print(f"eco1: new register {name} ({new.instances[name][0]})")
    print(f"eco1: {len(gates)} gates copied, {len(reused)} nets of the routed netlist reused")


if __name__ == "__main__":
    sys.exit(main())
