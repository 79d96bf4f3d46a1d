#!/usr/bin/env python3
"""Find registers that take an asynchronously asserted reset as data.

A reset synchronizer asserts its output at once, between clock edges. A register whose
next state depends on that output must be forced to a fixed value by it, or the bits of
one register can see the assertion at different edges. The check reads a gate netlist
and the cells' Liberty views, takes each flip-flop with an asynchronous set or clear as
a source, and follows the source through the logic to every register, clock gate enable
and macro input, under every setting of the other sources. A register is accepted only
where, with its source asserted, its next state is a constant. Macro inputs and clock
gate enables are never accepted.
"""

import argparse
import gzip
import itertools
import re
import sys


# liberty

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def parse_groups(text):
    """Return nested (kind, name, attributes, children) groups of a Liberty file."""
    token = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([A-Za-z_][\w.\[\]!]*)\s*\(([^)]*)\)\s*\{|'
                       r'([A-Za-z_][\w.]*)\s*:\s*("(?:[^"\\]|\\.)*"|[^;\n{}]*)\s*;?|([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*;?|(;)|(\})|(\\\n))',
                       re.S)
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise ValueError("unparsed Liberty text near: " + text[position:position + 80])
        position = match.end()
        if match.group(3):
            group = (match.group(3), match.group(4).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(5):
            stack[-1][2][match.group(5)] = match.group(6).strip().strip('"')
        elif match.group(10):
            stack.pop()
    return root


def tokens_of(expression):
    return re.findall(r"[A-Za-z_][\w]*|[()!'*&+|^]|\d", expression)


def parse_expression(expression):
    """Liberty boolean expression to a tree of ('not'|'and'|'or'|'xor', ...) and names."""
    items = tokens_of(expression)
    position = [0]

    def peek():
        return items[position[0]] if position[0] < len(items) else None

    def take():
        position[0] += 1
        return items[position[0] - 1]

    def primary():
        item = take()
        if item == "!":
            return ("not", primary())
        if item == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError("unbalanced expression: " + expression)
        elif item in ("0", "1"):
            node = ("const", int(item))
        else:
            node = ("var", item)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = disjunction()
    if position[0] != len(items):
        raise ValueError("unparsed expression: " + expression)
    return tree


def evaluate(tree, values):
    """Three-valued evaluation: 0, 1 or None for unknown."""
    kind = tree[0]
    if kind == "var":
        return values.get(tree[1])
    if kind == "const":
        return tree[1]
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else 1 - value
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return 1 if left == 1 and right == 1 else None
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return 0 if left == 0 and right == 0 else None
    if left is None or right is None:
        return None
    return left ^ right


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(child) for child in tree[1:]))


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.kind = "logic"
        self.state = None
        self.data = None
        self.clock = None
        self.asynchronous = {}
        self.enables = []


def load_cells(paths):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            root = parse_groups(handle.read())
        for library in root[3]:
            for group in library[3]:
                if group[0] != "cell":
                    continue
                cell = Cell(group[1])
                for child in group[3]:
                    if child[0] == "pin":
                        direction = child[2].get("direction")
                        if direction == "input":
                            cell.inputs.append(child[1])
                            if child[2].get("clock_gate_enable_pin") == "true" or child[2].get("clock_gate_test_pin") == "true":
                                cell.enables.append(child[1])
                            if child[2].get("clock_gate_clock_pin") == "true" or child[2].get("clock") == "true":
                                cell.clock = child[1]
                        elif direction == "output":
                            function = child[2].get("function") or child[2].get("state_function")
                            cell.outputs[child[1]] = parse_expression(function) if function else None
                    elif child[0] == "bus":
                        direction = child[2].get("direction")
                        cell.kind = "macro"
                        if direction == "input":
                            cell.inputs.append(child[1])
                        else:
                            cell.outputs[child[1]] = None
                    elif child[0] in ("ff", "latch"):
                        cell.kind = child[0]
                        state, inverse = [name.strip() for name in child[1].split(",")]
                        cell.state = (state, inverse)
                        cell.data = parse_expression(child[2].get("next_state") or child[2].get("data_in"))
                        cell.clock = (child[2].get("clocked_on") or child[2].get("enable")).strip("!")
                        for key in ("clear", "preset"):
                            if key in child[2]:
                                cell.asynchronous[key] = parse_expression(child[2][key])
                if group[2].get("clock_gating_integrated_cell"):
                    cell.kind = "gate"
                if cell.kind == "logic" and any(tree is None for tree in cell.outputs.values()):
                    cell.kind = "macro"
                cells[cell.name] = cell
    return cells


# netlist

class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def split_connection(text):
    text = text.strip()
    if text.startswith("{"):
        bits = []
        for part in text[1:-1].split(","):
            bits.extend(split_connection(part))
        return bits
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", text)
    if constant:
        width = int(constant.group(1))
        digits = constant.group(3).replace("_", "")
        if constant.group(2) == "h":
            value = int(digits, 16)
        else:
            value = int(digits, 2)
        return ["1'b%d" % ((value >> bit) & 1) for bit in reversed(range(width))]
    if text == "":
        return [None]
    return [text]


def load_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    body = None
    for name, _, content in modules:
        if name == top:
            body = content
    if body is None:
        raise ValueError("module %s not found in %s" % (top, path))
    widths = {}
    ports = {"input": [], "output": []}
    instances = []
    assigns = []
    for statement in re.split(r";\s*", body):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|wire|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)", statement, re.S)
        if declaration:
            for name in declaration.group(4).split(","):
                name = name.strip()
                if declaration.group(2):
                    high, low = int(declaration.group(2)), int(declaration.group(3))
                    bits = ["%s[%d]" % (name, bit) for bit in range(high, low - 1, -1)] if high >= low else \
                        ["%s[%d]" % (name, bit) for bit in range(high, low + 1)]
                    widths[name] = bits
                else:
                    bits = [name]
                if declaration.group(1) in ports:
                    ports[declaration.group(1)].extend(bits)
            continue
        assignment = re.match(r"assign\s+(.*?)\s*=\s*(.*)", statement, re.S)
        if assignment:
            left = expand(split_connection(assignment.group(1)), widths)
            right = expand(split_connection(assignment.group(2)), widths)
            if len(left) != len(right):
                raise ValueError("assign of unequal widths: " + statement[:120])
            assigns.extend(zip(left, right))
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise ValueError("unparsed statement: " + statement[:120])
        item = Instance(instance.group(1), instance.group(2).lstrip("\\"))
        for pin, connection in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", instance.group(3)):
            item.pins[pin] = expand(split_connection(connection), widths)
        instances.append(item)
    return ports, instances, assigns


def expand(bits, widths):
    result = []
    for bit in bits:
        if bit is None:
            result.append(None)
            continue
        bit = bit.strip()
        if bit.startswith("\\"):
            bit = bit[1:].strip()
        if bit in widths:
            result.extend(widths[bit])
        else:
            result.append(bit)
    return result


def combinational_order(logic, driver, pin_net):
    order = []
    waiting = {}
    for item in logic:
        count = 0
        for pin in item.model.inputs:
            net = pin_net(item, pin)
            owner = driver.get(net)
            if net is not None and owner is not None and owner[0].model.kind == "logic":
                count += 1
                waiting.setdefault(net, []).append(item)
        item.pending = count
    queue = [item for item in logic if item.pending == 0]
    while queue:
        item = queue.pop()
        order.append(item)
        for pin in item.model.outputs:
            net = pin_net(item, pin)
            for reader in waiting.get(net, []):
                reader.pending -= 1
                if reader.pending == 0:
                    queue.append(reader)
    if len(order) != len(logic):
        raise SystemExit("reset data check: combinational loop among %d cells" % (len(logic) - len(order)))
    return order


# analysis

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--tie", nargs="*", default=[], help="port=value held in functional mode")
    args = parser.parse_args()

    cells = load_cells(args.lib)
    ports, instances, assigns = load_netlist(args.netlist, args.top)

    ties = {}
    for item in args.tie:
        name, value = item.split("=")
        ties[name] = int(value)
        if name not in ports["input"]:
            raise SystemExit("reset data check: tied port %s is not an input" % name)

    driver = {}
    readers = {}
    for item in instances:
        cell = cells.get(item.cell)
        if cell is None:
            raise SystemExit("reset data check: no Liberty view of cell %s (%s)" % (item.cell, item.name))
        item.model = cell
        for pin, nets in item.pins.items():
            if pin in cell.outputs:
                for bit, net in enumerate(nets):
                    if net is not None:
                        driver[net] = (item, pin, bit)
            elif pin in cell.inputs:
                for bit, net in enumerate(nets):
                    if net is not None:
                        readers.setdefault(net, []).append((item, pin, bit))
            else:
                raise SystemExit("reset data check: pin %s of %s is not in its Liberty view" % (pin, item.cell))
    alias = {}
    for left, right in assigns:
        alias[left] = right

    def resolve(net):
        seen = 0
        while net in alias and seen < 100:
            net = alias[net]
            seen += 1
        return net

    for left, right in assigns:
        readers.setdefault(resolve(right), [])

    def constant(net):
        net = resolve(net)
        if net in ("1'b0", "1'b1"):
            return int(net[-1])
        return ties.get(net)

    def pin_net(item, pin, bit=0):
        nets = item.pins.get(pin)
        return resolve(nets[bit]) if nets and nets[bit] is not None else None

    # constants of tie cells and tied ports, through the logic
    logic = [item for item in instances if item.model.kind == "logic"]
    order = combinational_order(logic, driver, pin_net)
    known = {}
    for item in order:
        inputs = {}
        for pin in item.model.inputs:
            net = pin_net(item, pin)
            value = constant(net) if net is not None else None
            inputs[pin] = known.get(net) if value is None else value
        for pin, tree in item.model.outputs.items():
            net = pin_net(item, pin)
            if net is not None:
                value = evaluate(tree, inputs)
                if value is not None:
                    known[net] = value

    def constant(net):
        net = resolve(net)
        if net in ("1'b0", "1'b1"):
            return int(net[-1])
        if net in ties:
            return ties[net]
        return known.get(net)

    # sources: flip-flops with an asynchronous set or clear on a signal
    sources = []
    for item in instances:
        cell = item.model
        if cell.kind != "ff" or not cell.asynchronous:
            continue
        active = []
        for key, tree in cell.asynchronous.items():
            pins = variables(tree)
            if all(constant(pin_net(item, pin)) is not None for pin in pins):
                values = {pin: constant(pin_net(item, pin)) for pin in pins}
                if evaluate(tree, values) == 0:
                    continue
            active.append(key)
        if not active:
            continue
        for pin, tree in cell.outputs.items():
            net = pin_net(item, pin)
            if net is None:
                continue
            state = {cell.state[0]: 1 if active[0] == "preset" else 0}
            state[cell.state[1]] = 1 - state[cell.state[0]]
            sources.append((item, net, evaluate(tree, state)))
    if not sources:
        raise SystemExit("reset data check: no flip-flop with an asynchronous set or clear found")

    source_nets = {net for _, net, _ in sources}

    def propagate(fixed, tainted_source):
        values = {}
        taint = set()
        for net, value in fixed.items():
            values[net] = value
        if tainted_source is not None:
            taint.add(tainted_source)
        for item in order:
            inputs = {}
            touched = False
            for pin in item.model.inputs:
                net = pin_net(item, pin)
                if net is None:
                    inputs[pin] = None
                    continue
                value = constant(net)
                inputs[pin] = values.get(net) if value is None else value
                touched = touched or net in taint
            for pin, tree in item.model.outputs.items():
                net = pin_net(item, pin)
                if net is None:
                    continue
                value = evaluate(tree, inputs)
                values[net] = value
                if touched and value is None:
                    taint.add(net)
        return values, taint

    def value_of(values, net):
        value = constant(net)
        return values.get(net) if value is None else value

    # clock gate enables on each register's clock path
    def gating(item):
        enables = []
        net = pin_net(item, item.model.clock)
        for _ in range(64):
            owner = driver.get(net)
            if owner is None:
                break
            cell = owner[0].model
            if cell.kind == "gate":
                enables.extend(pin_net(owner[0], pin) for pin in cell.enables)
                net = pin_net(owner[0], cell.clock)
            elif cell.kind == "logic" and len(cell.inputs) == 1:
                net = pin_net(owner[0], cell.inputs[0])
            else:
                break
        return enables

    registers = [item for item in instances if item.model.kind in ("ff", "latch") and not item.model.asynchronous]
    register_gating = {item.name: gating(item) for item in registers}
    gates = [item for item in instances if item.model.kind == "gate"]
    macros = [item for item in instances if item.model.kind == "macro"]

    findings = {}
    checked = 0
    for source_item, source_net, asserted in sources:
        others = [(net, value) for item, net, value in sources if net != source_net]
        for setting in itertools.product((0, 1), repeat=len(others)):
            fixed = {}
            for (net, value), on in zip(others, setting):
                fixed[net] = value if on else 1 - value
            _, taint = propagate(fixed, source_net)
            fixed_on = dict(fixed)
            fixed_on[source_net] = asserted
            values, _ = propagate(fixed_on, None)
            checked += 1
            context = ", ".join("%s %s" % (item.name, "asserted" if on else "released")
                                for (item, _, _), on in zip([s for s in sources if s[1] != source_net], setting))
            for item in registers:
                cell = item.model
                data_pins = variables(cell.data)
                data_nets = [pin_net(item, pin) for pin in data_pins]
                enables = register_gating[item.name]
                if not any(net in taint for net in data_nets + enables):
                    continue
                inputs = {pin: value_of(values, pin_net(item, pin)) for pin in data_pins}
                next_value = evaluate(cell.data, inputs)
                gate_values = [value_of(values, net) for net in enables]
                if next_value is not None and all(value == 1 for value in gate_values):
                    continue
                findings.setdefault(("register", item.name), []).append((source_item.name, context))
            for item in gates:
                for pin in item.model.enables:
                    if pin_net(item, pin) in taint:
                        findings.setdefault(("clock gate enable", item.name + "/" + pin), []).append((source_item.name, context))
            for item in macros:
                for pin in item.model.inputs:
                    if pin == item.model.clock or pin == "clk":
                        continue
                    if any(net is not None and resolve(net) in taint for net in item.pins.get(pin, [])):
                        findings.setdefault(("macro input", item.name + "/" + pin), []).append((source_item.name, context))

    print("reset data check: %s" % args.netlist)
    print("sources: %d flip-flops with an asynchronous set or clear" % len({item.name for item, _, _ in sources}))
    for item, net, value in sources:
        print("  %s  %s asserted at %d" % (item.name, net, value))
    print("settings checked: %d, registers: %d, clock gates: %d, macros: %d" % (checked, len(registers), len(gates), len(macros)))
    for (kind, name), causes in sorted(findings.items()):
        print("TAKES RESET AS DATA  %s %s  (from %s; %d settings)" % (kind, name, causes[0][0], len(causes)))
    if findings:
        print("FAIL: %d registers, clock gate enables or macro inputs take an asynchronously asserted reset as data" % len(findings))
        return 1
    print("PASS: every register that takes an asynchronously asserted reset is forced by it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
