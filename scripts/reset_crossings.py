#!/usr/bin/env python3
# Reset-domain crossings of a flat netlist

import argparse
import bisect
import re
import sys
import time
from collections import Counter, deque
from pathlib import Path

PRINTED_VIOLATIONS = 40
KIND_NAMES = {"flop": "flip-flops", "latch": "latches", "gate": "clock gates", "macro": "macros", "state": "other"}
PATH_CELLS = 8
CONST0, CONST1 = 0, 1


class CheckError(Exception):
    pass


# Liberty boolean functions

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_.\[\]]*)|([01])|([!'*&+|^()]))")


def parse_function(text):
    """Return (variables, truth table) of a Liberty function, the table as an integer over 2**n rows"""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise CheckError(f"cannot read the function '{text}'")
        name, constant, operator = match.groups()
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", constant))
        elif operator:
            tokens.append(("op", operator))
        position = match.end()
    names = sorted({value for kind, value in tokens if kind == "name"})
    count = len(names)
    rows = 1 << count
    mask = (1 << rows) - 1
    patterns = {}
    for index, name in enumerate(names):
        patterns[name] = sum(1 << row for row in range(rows) if row >> index & 1)
    cursor = [0]

    def peek():
        return tokens[cursor[0]] if cursor[0] < len(tokens) else (None, None)

    def take():
        token = peek()
        cursor[0] += 1
        return token

    # Precedence, highest first: ! and ', then ^, then * & and a space, then + |
    def parse_or():
        value = parse_and()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            value |= parse_and()
        return value

    def parse_and():
        value = parse_xor()
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
            elif not (token[0] in ("name", "const") or token in (("op", "("), ("op", "!"))):
                return value
            value &= parse_xor()

    def parse_xor():
        value = parse_unary()
        while peek() == ("op", "^"):
            take()
            value ^= parse_unary()
        return value

    def parse_unary():
        if peek() == ("op", "!"):
            take()
            return parse_unary() ^ mask
        kind, token = take()
        if kind == "name":
            value = patterns[token]
        elif kind == "const":
            value = mask if token == "1" else 0
        elif token == "(":
            value = parse_or()
            if take() != ("op", ")"):
                raise CheckError(f"unbalanced parentheses in the function '{text}'")
        else:
            raise CheckError(f"cannot read the function '{text}'")
        while peek() == ("op", "'"):
            take()
            value ^= mask
        return value

    table = parse_or()
    if cursor[0] != len(tokens):
        raise CheckError(f"cannot read the function '{text}'")
    return tuple(names), table


class Function:
    __slots__ = ("variables", "table", "cache")

    def __init__(self, text):
        self.variables, self.table = parse_function(text)
        self.cache = {}

    def analyse(self, constants):
        """Constant value (or None) and the variables that still matter, for a tuple of 0, 1 or None per variable"""
        result = self.cache.get(constants)
        if result is not None:
            return result
        count = len(self.variables)
        rows = [row for row in range(1 << count)
                if all(value is None or (row >> index & 1) == value for index, value in enumerate(constants))]
        outputs = {self.table >> row & 1 for row in rows}
        value = outputs.pop() if len(outputs) == 1 else None
        influential = ()
        if value is None:
            influential = tuple(index for index, held in enumerate(constants) if held is None and any(
                not row >> index & 1 and (self.table >> row & 1) != (self.table >> (row | 1 << index) & 1)
                for row in rows))
        result = (value, influential)
        self.cache[constants] = result
        return result


# Liberty reading

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+|\s+|.', re.S)
SEQUENTIAL_GROUPS = ("ff", "latch", "ff_bank", "latch_bank", "statetable")


class Group:
    __slots__ = ("kind", "args", "attributes", "groups")

    def __init__(self, kind, args):
        self.kind, self.args, self.attributes, self.groups = kind, args, {}, []


def line_number(text, offset):
    return text.count("\n", 0, offset) + 1


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == '"' and text[-1] == '"' else text


def read_liberty_tree(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read Liberty {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\r\n", " ").replace("\\\n", " ")
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace():
            continue
        if token == '"' or (token[0] == '"' and not token.endswith('"')):
            raise CheckError(f"{path}, line {line_number(text, match.start())}: unterminated string")
        tokens.append((token, match.start()))

    def fail(index, message):
        offset = tokens[min(index, len(tokens) - 1)][1] if tokens else 0
        raise CheckError(f"{path}, line {line_number(text, offset)}: {message}")

    root = Group("", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index][0]
        if token == "}":
            if len(stack) == 1:
                fail(index, "'}' without a group")
            stack.pop()
            index += 1
            continue
        if token in "{();:,":
            fail(index, f"unexpected '{token}'")
        following = tokens[index + 1][0] if index + 1 < len(tokens) else None
        if following == ":":
            end = index + 2
            while end < len(tokens) and tokens[end][0] not in (";", "{", "}"):
                end += 1
            if end >= len(tokens) or tokens[end][0] != ";" or end == index + 2:
                fail(index, f"attribute {token} does not end in ';'")
            stack[-1].attributes[token] = unquote(" ".join(value for value, _ in tokens[index + 2:end]))
            index = end + 1
        elif following == "(":
            end = index + 2
            args = []
            while end < len(tokens) and tokens[end][0] != ")":
                if tokens[end][0] in ("{", "}", "(", ";"):
                    fail(end, f"unclosed arguments of {token}")
                if tokens[end][0] != ",":
                    args.append(unquote(tokens[end][0]))
                end += 1
            if end >= len(tokens):
                fail(index, f"unclosed arguments of {token}")
            end += 1
            if end < len(tokens) and tokens[end][0] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                end += 1
            else:
                stack[-1].attributes.setdefault(token, args)
                if end < len(tokens) and tokens[end][0] == ";":
                    end += 1
            index = end
        else:
            fail(index, f"unexpected '{token}'")
    if len(stack) != 1:
        raise CheckError(f"{path}: the file ends inside the group {stack[-1].kind}")
    return root


class CellType:
    """Pins and behaviour of one Liberty cell, or of a macro without Liberty"""

    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.kind = "comb"
        self.comb_outputs = {}
        self.blind_outputs = set()
        self.sequential_outputs = set()
        self.async_functions = []
        self.sink_functions = []
        self.plain_sinks = {}


# Pin roles come from the Liberty alone. Pins read by clear or preset are asynchronous. Pins read by
# next_state and clocked_on (flip-flops), data_in and enable (latches), and every statetable input of a
# clock gate are sinks, and so is any other input of a sequential cell. An output whose function reads a
# state variable or an internal node is a sequential output. A cell missing from the Liberty is a macro.
def cell_from_liberty(group):
    cell = CellType(group.args[0])
    functions = {}
    three_states = {}
    gate_roles = {}
    for pin_group in group.groups:
        if pin_group.kind != "pin":
            continue
        for name in pin_group.args:
            direction = pin_group.attributes.get("direction", "").strip()
            cell.directions[name] = direction
            if "function" in pin_group.attributes:
                functions[name] = pin_group.attributes["function"]
            elif "state_function" in pin_group.attributes:
                functions[name] = pin_group.attributes["state_function"]
            if "three_state" in pin_group.attributes:
                three_states[name] = pin_group.attributes["three_state"]
            if pin_group.attributes.get("clock_gate_clock_pin") == "true":
                gate_roles[name] = "clock"
            elif pin_group.attributes.get("clock_gate_enable_pin") == "true":
                gate_roles[name] = "gate"
            elif pin_group.attributes.get("clock_gate_test_pin") == "true":
                gate_roles[name] = "test"
    inputs = {pin for pin, direction in cell.directions.items() if direction == "input"}

    # Sequential groups give clear and preset (asynchronous) and the clocked or enabled sinks
    sequential = [child for child in group.groups if child.kind in SEQUENTIAL_GROUPS]
    for child in sequential:
        if child.kind.startswith("ff"):
            cell.kind = "flop"
            roles = (("next_state", "data"), ("clocked_on", "clock"), ("clocked_on_also", "clock"))
        elif child.kind.startswith("latch"):
            cell.kind = "latch"
            roles = (("data_in", "data"), ("enable", "enable"), ("enable_also", "enable"))
        else:
            cell.kind = "gate" if "clock_gating_integrated_cell" in group.attributes else "state"
            for name in child.args[0].split():
                cell.plain_sinks[name] = gate_roles.get(name, "data")
            continue
        for attribute in ("clear", "preset"):
            if attribute in child.attributes:
                cell.async_functions.append((attribute, Function(child.attributes[attribute])))
        for attribute, role in roles:
            if attribute in child.attributes:
                cell.sink_functions.append((role, Function(child.attributes[attribute])))

    # Outputs whose function reads a state variable or an internal node are sequential outputs
    for pin, direction in cell.directions.items():
        if direction != "output":
            continue
        if pin not in functions:
            cell.blind_outputs.add(pin)
            continue
        function = Function(functions[pin])
        if not set(function.variables) <= inputs:
            cell.sequential_outputs.add(pin)
            continue
        enable = Function(three_states[pin]) if pin in three_states else None
        cell.comb_outputs[pin] = (function, enable)
    if sequential and not cell.sequential_outputs and cell.directions:
        raise CheckError(f"Liberty cell {cell.name} has a state but no output that shows it")
    if cell.kind != "comb" and cell.kind not in ("gate", "state"):
        seen = set()
        for _, function in cell.async_functions + cell.sink_functions:
            seen.update(function.variables)
        for pin in inputs - seen:
            cell.plain_sinks[pin] = "data"
    return cell


def read_liberty(paths):
    cells = {}
    for path in paths:
        root = read_liberty_tree(path)
        libraries = [group for group in root.groups if group.kind == "library"]
        if not libraries:
            raise CheckError(f"{path} holds no library group")
        for library in libraries:
            for group in library.groups:
                if group.kind == "cell" and group.args:
                    cells[group.args[0]] = group
    if not cells:
        raise CheckError("the Liberty files hold no cell")
    return cells


# Netlist reading

NETLIST_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
  | (?P<other>.)
""", re.S | re.X)
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1")


class Instance:
    __slots__ = ("name", "cell", "pins", "line")

    def __init__(self, name, cell, pins, line):
        self.name, self.cell, self.pins, self.line = name, cell, pins, line


class Netlist:
    def __init__(self):
        self.net_names = ["1'b0", "1'b1"]
        self.net_ids = {}
        self.vectors = {}
        self.ports = {}
        self.port_order = []
        self.instances = []
        self.assigns = []

    def net(self, key):
        net = self.net_ids.get(key)
        if net is None:
            net = self.net_ids[key] = len(self.net_names)
            self.net_names.append(key[1:] if key.startswith("\\") else key)
        return net

    def floating(self, label):
        self.net_names.append(label)
        return len(self.net_names) - 1


def constant_bits(text, line):
    match = re.fullmatch(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        return [int(bit) for bit in format(int(text), "032b")]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if base == "d":
        if not digits.isdigit():
            raise CheckError(f"line {line}: cannot read the constant {text}")
        bits = list(format(int(digits), f"0{width}b"))
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits.extend([digit] * bits_per_digit)
            else:
                bits.extend(format(int(digit, 16), f"0{bits_per_digit}b"))
    bits = bits[-width:] if len(bits) >= width else ["0"] * (width - len(bits)) + bits
    return [int(bit) if bit in "01" else None for bit in bits]


def read_netlist(path, top):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read the netlist {path}: {error.strerror}")
    kinds, values, offsets = [], [], []
    for match in NETLIST_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space" or kind == "comment":
            continue
        if kind == "other":
            raise CheckError(f"{path}, line {line_number(text, match.start())}: "
                             f"unexpected character '{match.group(0)}'")
        kinds.append("name" if kind == "escaped" else kind)
        values.append(match.group(0))
        offsets.append(match.start())
    last = len(values)
    kinds.extend(["end"] * 4)
    values.extend([""] * 4)
    offsets.extend([len(text)] * 4)
    cursor = 0
    line_starts = [0] + [match.end() for match in re.finditer("\n", text)]

    def line_of(index):
        return bisect.bisect_right(line_starts, offsets[index])

    def fail(message, index=None):
        raise CheckError(f"{path}, line {line_of(cursor if index is None else index)}: {message}")

    def expect(value):
        nonlocal cursor
        if values[cursor] != value:
            fail(f"'{value}' expected, '{values[cursor] or 'end of file'}' found")
        cursor += 1

    def take(kind):
        nonlocal cursor
        if kinds[cursor] != kind:
            fail(f"a {kind} expected, '{values[cursor] or 'end of file'}' found")
        cursor += 1
        return values[cursor - 1]

    def take_integer():
        token = take("number")
        if not token.isdigit():
            fail(f"an index expected, '{token}' found", cursor - 1)
        return int(token)

    # Find every module, and keep the top one's tokens
    modules = {}
    while cursor < last:
        expect("module")
        name = take("name").lstrip("\\")
        try:
            stop = values.index("endmodule", cursor, last)
        except ValueError:
            fail(f"module {name} has no endmodule")
        modules[name] = (cursor, stop)
        cursor = stop + 1
    if top not in modules:
        raise CheckError(f"{path} holds no module {top}" + (f" (it holds {', '.join(sorted(modules))})"
                                                             if modules else ""))
    cursor, stop = modules[top]
    netlist = Netlist()

    def reference():
        """Net ids of one expression, most significant bit first"""
        nonlocal cursor
        kind, token = kinds[cursor], values[cursor]
        if kind == "name":
            cursor += 1
            if values[cursor] == "[":
                cursor += 1
                high = low = take_integer()
                if values[cursor] == ":":
                    cursor += 1
                    low = take_integer()
                expect("]")
            elif token in netlist.vectors:
                high, low = netlist.vectors[token]
            else:
                return [netlist.net(token)]
            step = -1 if high >= low else 1
            return [netlist.net(f"{token}[{index}]") for index in range(high, low + step, step)]
        if token == "{":
            cursor += 1
            if kinds[cursor] == "number" and values[cursor + 1] == "{":
                count = take_integer()
                inner = reference()
                expect("}")
                return inner * count
            bits = reference()
            while values[cursor] == ",":
                cursor += 1
                bits += reference()
            expect("}")
            return bits
        if kind == "number":
            cursor += 1
            line = line_of(cursor - 1)
            return [CONST0 if bit == 0 else CONST1 if bit == 1 else netlist.floating(f"'x at line {line}")
                    for bit in constant_bits(token, line)]
        fail(f"a net expected, '{token or 'end of file'}' found")

    # Module header
    if values[cursor] == "#":
        fail("parameters of the top module are not read")
    if values[cursor] == "(":
        cursor += 1
        while values[cursor] != ")":
            if values[cursor] in DECLARATIONS:
                fail("port declarations in the module header are not read")
            netlist.port_order.append(take("name"))
            if values[cursor] == ",":
                cursor += 1
        expect(")")
    expect(";")

    # Module items
    supplies = []
    while cursor < stop:
        word = values[cursor]
        if word in DECLARATIONS:
            cursor += 1
            if word in ("input", "output", "inout") and values[cursor] in ("wire", "reg"):
                cursor += 1
            if values[cursor] == "signed":
                cursor += 1
            width = None
            if values[cursor] == "[":
                cursor += 1
                high = take_integer()
                expect(":")
                low = take_integer()
                expect("]")
                width = (high, low)
            while True:
                name = take("name")
                if width:
                    netlist.vectors[name] = width
                if word in ("input", "output", "inout"):
                    if word == "inout":
                        fail(f"inout port {name} is not supported")
                    netlist.ports[name] = word
                if word in ("supply0", "supply1"):
                    supplies.append((name, word))
                if values[cursor] == "=":
                    fail("a net declaration with an assignment is not read")
                if values[cursor] != ",":
                    break
                cursor += 1
            expect(";")
        elif word == "assign":
            cursor += 1
            while True:
                line = line_of(cursor)
                left = reference()
                expect("=")
                right = reference()
                if len(left) != len(right):
                    fail(f"assign of {len(right)} bits to {len(left)} bits", cursor - 1)
                netlist.assigns.extend((target, source, line) for target, source in zip(left, right))
                if values[cursor] != ",":
                    break
                cursor += 1
            expect(";")
        elif kinds[cursor] == "name":
            start = cursor
            cell = take("name").lstrip("\\")
            if values[cursor] == "#":
                fail(f"instance parameters of {cell} are not read")
            name = take("name").lstrip("\\")
            if values[cursor] == "[":
                fail(f"instance arrays ({name}) are not read")
            expect("(")
            pins = {}
            while values[cursor] != ")":
                if values[cursor] != ".":
                    fail(f"instance {name}: a named connection expected, '{values[cursor] or 'end of file'}' found")
                cursor += 1
                pin = take("name")
                expect("(")
                pins[pin] = reference() if values[cursor] != ")" else []
                expect(")")
                if values[cursor] == ",":
                    cursor += 1
                elif values[cursor] != ")":
                    fail(f"instance {name}: ',' or ')' expected after pin {pin}")
            expect(")")
            expect(";")
            netlist.instances.append(Instance(name, cell, pins, line_of(start)))
        else:
            fail(f"cannot read the statement starting with '{word}'")
    if cursor != stop:
        fail("the last statement runs into endmodule")

    for name, word in supplies:
        netlist.assigns.extend((net, CONST1 if word == "supply1" else CONST0, 0)
                               for net in bits_of(netlist, name))
    netlist.modules = set(modules) - {top}
    return netlist


def bits_of(netlist, name):
    if name in netlist.vectors:
        high, low = netlist.vectors[name]
        step = -1 if high >= low else 1
        return [netlist.net(f"{name}[{index}]") for index in range(high, low + step, step)]
    return [netlist.net(name)]


# Design graph

class Design:
    pass


def bind(netlist, liberty, path):
    """Give every instance its cell, drivers and loads, and check the pins against the Liberty"""
    design = Design()
    design.netlist = netlist
    design.cells = {}
    design.instances = []
    design.driver = {}
    design.loads = {}
    design.macro_outputs = {}

    def drive(net, source, line):
        if net in (CONST0, CONST1):
            raise CheckError(f"{path}, line {line}: an output drives a constant")
        if net in design.driver:
            raise CheckError(f"{path}, line {line}: net {netlist.net_names[net]} has a second driver")
        design.driver[net] = source

    # Input ports drive their nets
    for name in netlist.port_order:
        if name not in netlist.ports:
            raise CheckError(f"{path}: port {netlist.net_names[netlist.net(name)]} has no direction")
    for name, direction in netlist.ports.items():
        if direction == "input":
            for net in bits_of(netlist, name):
                design.driver[net] = ("port", name)

    # Standard cells first, macros after, since a macro pin is an output only where nothing else drives its net
    macros = []
    assign_cell = CellType("assign")
    assign_cell.directions = {"A": "input", "Y": "output"}
    assign_cell.comb_outputs = {"Y": (Function("A"), None)}
    for target, source, line in netlist.assigns:
        index = len(design.instances)
        design.instances.append((f"assign at line {line}", assign_cell, {"A": source, "Y": target}))
        drive(target, (index, "Y"), line)
        design.loads.setdefault(source, []).append((index, "A"))
    for instance in netlist.instances:
        if instance.cell in netlist.modules:
            raise CheckError(f"{path}, line {instance.line}: {instance.name} is an instance of the module "
                             f"{instance.cell}, and the netlist must be flat")
        if instance.cell not in liberty:
            macros.append(instance)
            continue
        cell = design.cells.get(instance.cell)
        if cell is None:
            cell = design.cells[instance.cell] = cell_from_liberty(liberty[instance.cell])
        index = len(design.instances)
        pins = {}
        for pin, nets in instance.pins.items():
            direction = cell.directions.get(pin)
            if direction not in ("input", "output"):
                reason = "no such pin" if direction is None else f"direction '{direction}'"
                raise CheckError(f"{path}, line {instance.line}: pin {pin} of {instance.name} ({cell.name}): {reason} "
                                 f"in the Liberty")
            if not nets:
                continue
            if len(nets) != 1:
                raise CheckError(f"{path}, line {instance.line}: pin {pin} of {instance.name} takes {len(nets)} bits")
            pins[pin] = nets[0]
            if direction == "output":
                if pin in cell.blind_outputs:
                    raise CheckError(f"Liberty cell {cell.name} has no function on output {pin}, "
                                     f"which {instance.name} drives")
                drive(nets[0], (index, pin), instance.line)
            else:
                design.loads.setdefault(nets[0], []).append((index, pin))
        design.instances.append((instance.name, cell, pins))

    # Macro pins: outputs where no other cell or port drives the net, data inputs elsewhere
    design.macro_count = Counter()
    for instance in macros:
        cell = design.cells.get(instance.cell)
        if cell is None:
            cell = design.cells[instance.cell] = CellType(instance.cell)
            cell.kind = "macro"
        design.macro_count[instance.cell] += 1
        index = len(design.instances)
        pins = {}
        outputs = []
        for pin, nets in instance.pins.items():
            for position, net in enumerate(nets):
                bit = f"{pin}[{len(nets) - 1 - position}]" if len(nets) > 1 else pin
                pins[bit] = net
                if net in (CONST0, CONST1) or net in design.driver:
                    design.loads.setdefault(net, []).append((index, bit))
                else:
                    outputs.append((bit, net))
        for bit, net in outputs:
            drive(net, (index, bit), instance.line)
        design.instances.append((instance.name, cell, pins))
        design.macro_outputs[index] = {bit for bit, _ in outputs}
    return design


def input_bits(design, name, option):
    netlist = design.netlist
    base = name.split("[")[0]
    lookup = base if base in netlist.ports else "\\" + base
    if lookup not in netlist.ports:
        raise CheckError(f"--{option} {name}: the netlist has no port {base}")
    if netlist.ports[lookup] != "input":
        raise CheckError(f"--{option} {name}: port {base} is an {netlist.ports[lookup]}, not an input")
    if "[" in name:
        net = netlist.net_ids.get(f"{lookup}{name[len(base):]}")
        if net is None or design.driver.get(net) != ("port", lookup):
            raise CheckError(f"--{option} {name}: port {base} has no such bit")
        return [net]
    return bits_of(netlist, lookup)


def propagate_constants(design, holds):
    value = {CONST0: 0, CONST1: 1}
    value.update(holds)
    instances = design.instances
    queue = deque(index for index, (_, cell, _) in enumerate(instances) if cell.comb_outputs)
    queued = set(queue)
    while queue:
        index = queue.popleft()
        queued.discard(index)
        _, cell, pins = instances[index]
        for pin, (function, enable) in cell.comb_outputs.items():
            net = pins.get(pin)
            if net is None or net in value:
                continue
            held, _ = function.analyse(tuple(value.get(pins.get(name)) for name in function.variables))
            if held is not None and enable is not None:
                state, _ = enable.analyse(tuple(value.get(pins.get(name)) for name in enable.variables))
                held = held if state == 0 else None
            if held is None:
                continue
            value[net] = held
            for load, _ in design.loads.get(net, ()):
                if load not in queued and instances[load][1].comb_outputs:
                    queued.add(load)
                    queue.append(load)
    return value


class Analysis:
    """Pin roles of every instance once the constants are known"""

    def __init__(self, design, value):
        self.design = design
        self.value = value
        self.forward = {}
        self.elements = []
        self.async_pins = {}
        self.held_in_reset = set()
        self.sinks = {}
        self.outputs = {}
        for index, (_, cell, pins) in enumerate(design.instances):
            if cell.kind == "comb":
                continue
            self.elements.append(index)
            self.outputs[index] = [pins[pin] for pin in pins if self.is_output(index, cell, pin)]
            self.sinks[index] = self.sink_pins(index, cell, pins)
            if cell.async_functions:
                active = []
                for _, function in cell.async_functions:
                    state, influential = function.analyse(self.held(function, pins))
                    if state == 1:
                        self.held_in_reset.add(index)
                    if state is None:
                        active.extend(function.variables[position] for position in influential)
                if active:
                    self.async_pins[index] = sorted(set(active))

    def is_output(self, index, cell, pin):
        if cell.kind == "macro":
            return pin in self.design.macro_outputs.get(index, ())
        return pin in cell.sequential_outputs or pin in cell.comb_outputs

    def held(self, function, pins):
        return tuple(self.value.get(pins[name]) if name in pins else None for name in function.variables)

    def sink_pins(self, index, cell, pins):
        found = {}
        if cell.kind == "macro":
            outputs = self.design.macro_outputs.get(index, ())
            for pin, net in pins.items():
                if pin not in outputs and net not in self.value:
                    found[pin] = "data"
            return found
        for role, function in cell.sink_functions:
            _, influential = function.analyse(self.held(function, pins))
            for position in influential:
                pin = function.variables[position]
                if pin in pins:
                    found.setdefault(pin, role)
        for pin, role in cell.plain_sinks.items():
            if pin in pins and pins[pin] not in self.value:
                found.setdefault(pin, role)
        return found

    def comb_targets(self, index, pin):
        """Output nets that an input pin of a combinational instance can still move"""
        targets = self.forward.get(index)
        if targets is None:
            targets = self.forward[index] = {}
            _, cell, pins = self.design.instances[index]
            for output, (function, enable) in cell.comb_outputs.items():
                net = pins.get(output)
                if net is None or net in self.value:
                    continue
                moving = set()
                for part in (function, enable):
                    if part is None:
                        continue
                    _, influential = part.analyse(self.held(part, pins))
                    moving.update(part.variables[position] for position in influential)
                for name in moving:
                    targets.setdefault(name, []).append(net)
        return targets.get(pin, ())


def reset_sources(analysis, port_bits):
    """Mask of the input port bits that reach each net asynchronously"""
    design = analysis.design
    reach = {}
    queue = deque()
    for position, net in enumerate(port_bits):
        if net not in analysis.value:
            reach[net] = 1 << position
            queue.append(net)
    while queue:
        net = queue.popleft()
        mask = reach[net]
        for index, pin in design.loads.get(net, ()):
            cell = design.instances[index][1]
            if cell.kind == "comb":
                targets = analysis.comb_targets(index, pin)
            elif pin in analysis.async_pins.get(index, ()):
                targets = analysis.outputs[index]
            else:
                continue
            for target in targets:
                old = reach.get(target, 0)
                if old | mask != old:
                    reach[target] = old | mask
                    queue.append(target)
    return reach


def mark_sources(analysis, members):
    """Nearest member element whose output reaches each net through combinational cells only"""
    design = analysis.design
    source = {}
    previous = {}
    queue = deque()
    for element in sorted(members):
        for net in analysis.outputs[element]:
            if net not in source and net not in analysis.value:
                source[net] = element
                queue.append(net)
    while queue:
        net = queue.popleft()
        for index, pin in design.loads.get(net, ()):
            kind = design.instances[index][1].kind
            if kind == "comb":
                targets = analysis.comb_targets(index, pin)
            elif kind == "gate" and pin in analysis.sinks[index]:
                # An enable that moves out of step with the clock can cut a clock pulse short,
                # so the registers behind the gate are traced as well.
                targets = analysis.outputs[index]
            else:
                continue
            for target in targets:
                if target not in source:
                    source[target] = source[net]
                    previous[target] = net
                    queue.append(target)
    return source, previous


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def cone_path(design, previous, net):
    cells = []
    while net in previous:
        index, _ = design.driver[net]
        cells.append(design.instances[index][0])
        net = previous[net]
    return cells


def main():
    parser = argparse.ArgumentParser(description="Find flip-flops and other state that take data from logic "
                                                 "cleared asynchronously by a reset that does not clear them.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, action="append")
    parser.add_argument("--top", required=True)
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--partial", action="append", default=[], metavar="PORT")
    parser.add_argument("--block", action="append", default=[], metavar="PORT")
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []

    def say(line, printed=True):
        lines.append(line)
        if printed:
            print(line, flush=True)

    def write_report():
        if args.report:
            Path(args.report).parent.mkdir(parents=True, exist_ok=True)
            Path(args.report).write_text("\n".join(lines) + "\n")

    try:
        status = check(args, say)
    except CheckError as error:
        say(f"reset-crossings: ERROR {error}")
        status = 2
    except RecursionError:
        say("reset-crossings: ERROR an expression in the netlist or the Liberty nests too deeply")
        status = 2
    write_report()
    return status


def check(args, say):
    started = time.monotonic()
    if not args.partial and not args.block:
        raise CheckError("name at least one reset with --partial or --block")

    say(f"reset-crossings: reading {', '.join(args.liberty)}")
    liberty = read_liberty(args.liberty)
    say(f"reset-crossings: reading {args.netlist}")
    netlist = read_netlist(args.netlist, args.top)
    if not netlist.instances:
        raise CheckError(f"module {args.top} in {args.netlist} holds no cell")
    design = bind(netlist, liberty, args.netlist)

    # Held inputs and constants
    holds = {}
    held_text = []
    for text in args.hold:
        match = re.fullmatch(r"([^=\s]+)=([01])", text)
        if not match:
            raise CheckError(f"--hold {text}: PORT=0 or PORT=1 expected")
        for net in input_bits(design, match.group(1), "hold"):
            holds[net] = int(match.group(2))
        held_text.append(text)
    resets = {}
    for option, names in (("partial", args.partial), ("block", args.block)):
        for name in names:
            bits = input_bits(design, name, option)
            if any(net in holds for net in bits):
                raise CheckError(f"--{option} {name}: the port is also held constant")
            resets[(option, name)] = bits
    value = propagate_constants(design, holds)
    analysis = Analysis(design, value)

    kinds = Counter(design.instances[index][1].kind for index in analysis.elements)
    cell_count = len(netlist.instances)
    say(f"reset-crossings: {cell_count} cells, {len(analysis.elements)} sequential elements ("
        + ", ".join(f"{kinds[kind]} {label}" for kind, label in KIND_NAMES.items() if kinds[kind] or kind != "state")
        + ")")
    if design.macro_count:
        say("reset-crossings: macros without Liberty, every input pin judged as data: "
            + ", ".join(f"{count} {name}" for name, count in sorted(design.macro_count.items())))
    say(f"reset-crossings: held {', '.join(held_text) or 'nothing'}, "
        f"{len(value) - 2} nets constant after propagation")
    with_reset = sorted(analysis.async_pins)
    without_reset = [index for index in analysis.elements
                     if index not in analysis.async_pins and index not in analysis.held_in_reset]
    say(f"reset-crossings: {len(with_reset)} elements with an asynchronous clear or preset, "
        f"{len(without_reset)} without one or with it tied inactive, "
        f"{len(analysis.held_in_reset - set(with_reset))} held in clear or preset")

    # Asynchronous sources of every clear and preset pin
    port_bits = []
    for name, direction in netlist.ports.items():
        if direction == "input":
            port_bits.extend(bits_of(netlist, name))
    reach = reset_sources(analysis, port_bits)
    sources = {index: 0 for index in with_reset}
    for index in with_reset:
        pins = design.instances[index][2]
        for pin in analysis.async_pins[index]:
            sources[index] |= reach.get(pins[pin], 0)

    def port_names(mask):
        return [netlist.net_names[port_bits[position]] for position in range(len(port_bits)) if mask >> position & 1]

    # Group the elements by the ports that reach their clear and preset pins
    for mask, count in sorted(Counter(sources.values()).items(), key=lambda item: -item[1]):
        say(f"reset-crossings: {count} elements cleared or preset by {', '.join(port_names(mask)) or 'no input port'}")

    def mask_of(bits):
        return sum(1 << port_bits.index(net) for net in bits)

    violations = []
    details = []

    # Sinks outside each partial reset that take state it clears
    for (option, name), bits in resets.items():
        if option != "partial":
            continue
        mask = mask_of(bits)
        members = {index for index in with_reset if sources[index] & mask}
        say(f"reset-crossings: partial {name} clears {len(members)} elements asynchronously")
        for index in sorted(members, key=lambda index: natural(design.instances[index][0])):
            say(f"  cleared by {name}: {design.instances[index][0]}", printed=False)
        source, previous = mark_sources(analysis, members)
        judged = 0
        found = []
        for index in analysis.elements:
            if index in members:
                continue
            instance_name, _, pins = design.instances[index]
            for pin, role in sorted(analysis.sinks[index].items()):
                judged += 1
                net = pins[pin]
                if net in source:
                    found.append((instance_name, pin, role, source[net], net))
        say(f"reset-crossings: partial {name}: {judged} sink pins judged on "
            f"{len(analysis.elements) - len(members)} elements outside it")
        for instance_name, pin, role, element, net in sorted(found, key=lambda item: (natural(item[0]),
                                                                                     natural(item[1]))):
            violations.append(f"VIOLATION partial {name}: {instance_name}/{pin} takes {design.instances[element][0]} "
                              f"(cleared asynchronously by {name})")
            path = cone_path(design, previous, net)
            shown = " <- ".join(path[:PATH_CELLS]) + (f" <- {len(path) - PATH_CELLS} more" if len(path) > PATH_CELLS
                                                        else "")
            details.append(f"    {role} pin, {len(path)} cells back to the source" + (f": {shown}" if path else ""))

    # Elements with a reset pin that the block reset does not clear
    for (option, name), bits in resets.items():
        if option != "block":
            continue
        mask = mask_of(bits)
        missing = [index for index in with_reset if not sources[index] & mask]
        say(f"reset-crossings: block {name}: {len(with_reset)} elements with a clear or preset judged, "
            f"{len(missing)} not cleared by {name}")
        unjudged = Counter(KIND_NAMES[design.instances[index][1].kind] for index in without_reset)
        say(f"reset-crossings: block {name}: {len(without_reset)} elements without a clear or preset left unjudged"
            + "".join(f", {count} {kind}" for kind, count in sorted(unjudged.items())))
        say(f"reset-crossings: note: elements without a reset are not judged against {name}. The check takes it "
            f"that {name} clears every element that has a reset pin and that the others hold data whose use "
            f"is qualified by cleared flags, which it does not prove.")
        for index in sorted(missing, key=lambda index: natural(design.instances[index][0])):
            others = port_names(sources[index])
            cause = (f"is cleared or preset asynchronously by {', '.join(others)}" if others
                     else "has a clear or preset that no input port reaches")
            violations.append(f"VIOLATION block {name}: {design.instances[index][0]} {cause}, not by {name}")
            details.append("")

    # Violations and verdict
    say(f"reset-crossings: checked in {time.monotonic() - started:.1f} s")
    for position, (line, detail) in enumerate(zip(violations, details)):
        say(line, printed=position < PRINTED_VIOLATIONS)
        if detail:
            say(detail, printed=False)
    if len(violations) > PRINTED_VIOLATIONS:
        print(f"reset-crossings: {len(violations) - PRINTED_VIOLATIONS} more violations in "
              f"{args.report or 'the report'}")
    if violations:
        say(f"reset-crossings: FAIL, {len(violations)} violations")
        return 1
    say("reset-crossings: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
