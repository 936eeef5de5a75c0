# =============================================================================
# cell_models.py
# Simulation models of kit cells from Liberty
# =============================================================================

import argparse
import gzip
import itertools
import pathlib
import re
import sys

# -----------------------------------------------------------------------------
# Liberty reading
# -----------------------------------------------------------------------------

TOKEN = re.compile(r'/\*.*?\*/|"(?:\\.|[^"\\])*"|\\\n|[A-Za-z0-9_.\-+!\'*&|^]+|[(){}:;,]', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


class Tokens:
    def __init__(self, text):
        self.source = TOKEN.finditer(text)
        self.held = []

    def __iter__(self):
        return self

    def __next__(self):
        if self.held:
            return self.held.pop()
        for match in self.source:
            token = match.group(0)
            if not token.startswith("/*") and token != "\\\n":
                return token
        raise StopIteration

    def push(self, token):
        self.held.append(token)


# Some kit files leave out the ';' after a simple attribute, so it is optional.
def parse_group(stream, kind, args):
    group = Group(kind, args)
    for token in stream:
        if token == "}":
            return group
        following = next(stream)
        if following == ":":
            value = next(stream)
            after = next(stream)
            if after != ";":
                stream.push(after)
            group.attributes[token] = value.strip('"').replace("\\\n", "")
        elif following == "(":
            values = []
            for item in stream:
                if item == ")":
                    break
                if item != ",":
                    values.append(item.strip('"'))
            after = next(stream)
            if after == "{":
                group.groups.append(parse_group(stream, token, values))
            elif after != ";":
                stream.push(after)
        else:
            raise ValueError(f"unexpected '{following}' after {token}")
    raise ValueError(f"unterminated group {kind}")


# Only the cells asked for are parsed, so a whole library is read in seconds.
def read_cells(path, wanted):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        if name not in wanted or name in cells:
            continue
        stream = Tokens(text[match.end():])
        cells[name] = parse_group(stream, "cell", [name])
    return cells


# -----------------------------------------------------------------------------
# Boolean functions
# -----------------------------------------------------------------------------
# Liberty precedence: inversion, then XOR, then AND, then OR.

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&|+^()])")


def parse_function(text):
    items = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function '{text}'")
        items.append(match.group(1))
        position = match.end()
    items.append(None)
    index = 0

    def peek():
        return items[index]

    def take():
        nonlocal index
        index += 1
        return items[index - 1]

    def or_expr():
        node = and_expr()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, and_expr())
        return node

    def starts_operand(item):
        return item is not None and (item in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", item))

    def and_expr():
        node = xor_expr()
        while peek() in ("*", "&") or starts_operand(peek()):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor_expr())
        return node

    def xor_expr():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        item = take()
        if item == "(":
            node = or_expr()
            if take() != ")":
                raise ValueError(f"unbalanced '{text}'")
            return node
        if item in ("0", "1"):
            return ("const", int(item))
        if item is None or not re.match(r"[A-Za-z_]", item):
            raise ValueError(f"cannot read function '{text}'")
        return ("pin", item)

    node = or_expr()
    if peek() is not None:
        raise ValueError(f"trailing text in '{text}'")
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def verilog(node, rename=None):
    kind = node[0]
    if kind == "pin":
        return rename.get(node[1], node[1]) if rename else node[1]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{verilog(node[1], rename)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(node[1], rename)} {operator} {verilog(node[2], rename)})"


def pins_of(node, found=None):
    found = [] if found is None else found
    if node[0] == "pin":
        if node[1] not in found:
            found.append(node[1])
    elif node[0] != "const":
        for child in node[1:]:
            pins_of(child, found)
    return found


# Every prime implicant of the set, as strings of 0, 1 and '?'. A UDP row per
# prime gives the exact four-state output wherever a single cube decides it.
def primes(minterms, width):
    current = {format(term, f"0{width}b") for term in minterms}
    result = set()
    while current:
        merged = set()
        used = set()
        for left, right in itertools.combinations(sorted(current), 2):
            differ = [i for i in range(width) if left[i] != right[i]]
            if len(differ) == 1 and "?" not in (left[differ[0]], right[differ[0]]):
                merged.add(left[:differ[0]] + "?" + left[differ[0] + 1:])
                used.update((left, right))
        result |= current - used
        current = merged
    return sorted(result)


# -----------------------------------------------------------------------------
# Model writers
# -----------------------------------------------------------------------------

def combinational(name, output, node, style, lines, primitives):
    inputs = pins_of(node)
    if node[0] == "const":
        lines.append(f"  assign {output} = 1'b{node[1]};")
        return
    if len(inputs) == 1 and node == ("pin", inputs[0]):
        lines.append(f"  buf ({output}, {inputs[0]});")
        return
    if len(inputs) == 1 and node == ("not", ("pin", inputs[0])):
        lines.append(f"  not ({output}, {inputs[0]});")
        return
    if style == "assign" or len(inputs) > 10:
        lines.append(f"  assign {output} = {verilog(node)};")
        return

    on = []
    off = []
    for bits in range(1 << len(inputs)):
        values = {pin: (bits >> (len(inputs) - 1 - i)) & 1 for i, pin in enumerate(inputs)}
        (on if evaluate(node, values) else off).append(bits)
    primitive = f"{name}_{output}_table"
    table = [f"primitive {primitive} ({output}, {', '.join(inputs)});",
             f"  output {output};",
             f"  input  {', '.join(inputs)};",
             "  table"]
    for value, terms in ((1, on), (0, off)):
        for cube in primes(terms, len(inputs)):
            table.append(f"    {' '.join(cube)} : {value} ;")
    table += ["  endtable", "endprimitive", ""]
    primitives.append("\n".join(table))
    lines.append(f"  {primitive} u_{output.lower()} ({output}, {', '.join(inputs)});")


def edge_of(text, lines, label):
    node = parse_function(text)
    if node[0] == "pin":
        return f"posedge {node[1]}"
    if node[0] == "not" and node[1][0] == "pin":
        return f"negedge {node[1][1]}"
    lines.append(f"  wire {label};")
    lines.append(f"  assign {label} = {verilog(node)};")
    return f"posedge {label}"


def flop(group, lines):
    state, inverse = group.args[0], group.args[1]
    attributes = group.attributes
    lines.append(f"  reg  {state};")
    lines.append(f"  wire {inverse};")
    lines.append(f"  assign {inverse} = ~{state};")
    events = [edge_of(attributes["clocked_on"], lines, "clocked")]
    checks = []
    if "clear" in attributes:
        events.append(edge_of(attributes["clear"], lines, "clear_active"))
        checks.append((verilog(parse_function(attributes["clear"])), "1'b0"))
    if "preset" in attributes:
        events.append(edge_of(attributes["preset"], lines, "preset_active"))
        checks.append((verilog(parse_function(attributes["preset"])), "1'b1"))
    if len(checks) == 2:
        both = {"L": "1'b0", "H": "1'b1", "N": state, "T": f"~{state}", "X": "1'bx"}
        setting = both[attributes.get("clear_preset_var1", "L")]
        checks.insert(0, (f"{checks[0][0]} & {checks[1][0]}", setting))
    lines.append(f"  always @({' or '.join(events)})")
    keyword = "if"
    for condition, value in checks:
        lines.append(f"    {keyword} ({condition}) {state} <= {value};")
        keyword = "else if"
    next_state = verilog(parse_function(attributes["next_state"]))
    if checks:
        lines.append(f"    else {state} <= {next_state};")
    else:
        lines.append(f"    {state} <= {next_state};")


# A latch updates by nonblocking assignment, so a flop clocked on the edge
# that opens it still takes the old value, as in the circuit.
def latch(group, lines):
    state, inverse = group.args[0], group.args[1]
    enable = verilog(parse_function(group.attributes["enable"]))
    data = verilog(parse_function(group.attributes["data_in"]))
    lines.append(f"  reg  {state};")
    lines.append(f"  wire {inverse};")
    lines.append(f"  assign {inverse} = ~{state};")
    lines.append("  always @*")
    lines.append(f"    if (({enable}) === 1'b1) {state} <= {data};")
    lines.append(f"    else if (({enable}) !== 1'b0 && {state} !== ({data})) {state} <= 1'bx;")


# The kit describes its clock gates by a statetable, which is not read here.
# Its integrated-cell type fixes the behaviour: a latch open while the clock is
# low holds the OR of enable and test enable, and gates the clock.
def clock_gate(cell, lines):
    kind = cell.attributes["clock_gating_integrated_cell"]
    if not kind.startswith("latch_posedge"):
        raise ValueError(f"{cell.args[0]}: clock gate type {kind} is not modelled")
    clock = None
    output = None
    enables = []
    for pin in cell.find("pin"):
        attributes = pin.attributes
        if attributes.get("clock_gate_clock_pin") == "true":
            clock = pin.args[0]
        elif attributes.get("clock_gate_enable_pin") == "true" or attributes.get("clock_gate_test_pin") == "true":
            enables.append(pin.args[0])
        elif attributes.get("clock_gate_out_pin") == "true":
            output = pin.args[0]
    if clock is None or output is None or not enables:
        raise ValueError(f"{cell.args[0]}: clock gate pins not found")
    lines.append("  reg  enabled;")
    lines.append("  always @*")
    lines.append(f"    if ({clock} === 1'b0) enabled <= {' | '.join(enables)};")
    lines.append(f"    else if ({clock} !== 1'b1 && enabled !== ({' | '.join(enables)})) enabled <= 1'bx;")
    lines.append(f"  assign {output} = {clock} & enabled;")


def cell_model(cell, style, primitives):
    name = cell.args[0]
    pins = []
    for pin in cell.find("pin"):
        direction = pin.attributes.get("direction")
        if direction in ("input", "output", "inout"):
            pins.append((pin.args[0], direction, pin))
    lines = [f"module {name} ({', '.join(pin for pin, _, _ in pins)});"]
    for pin, direction, _ in pins:
        lines.append(f"  {direction:6} {pin};")

    if "clock_gating_integrated_cell" in cell.attributes:
        clock_gate(cell, lines)
    else:
        for group in cell.find("ff"):
            flop(group, lines)
        for group in cell.find("latch"):
            latch(group, lines)
        if cell.find("statetable") or cell.find("ff_bank") or cell.find("latch_bank"):
            raise ValueError(f"{name}: sequential description is not modelled")
        for pin, direction, group in pins:
            if direction != "output":
                continue
            if "function" not in group.attributes:
                raise ValueError(f"{name}: output {pin} has no function")
            combinational(name, pin, parse_function(group.attributes["function"]), style, lines, primitives)
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# -----------------------------------------------------------------------------
# Netlist scan
# -----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\))?", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "logic", "tri", "supply0",
            "supply1", "begin", "end", "else", "if", "case", "endcase", "for", "always", "always_ff", "always_comb",
            "initial", "return", "function", "task", "localparam", "parameter", "typedef", "import", "unique", "priority"}


def instantiated(netlists):
    used = {}
    defined = set()
    for path in netlists:
        text = pathlib.Path(path).read_text()
        defined.update(re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)", text, re.M))
        for match in INSTANCE.finditer(text):
            kind = match.group(1)
            if kind in KEYWORDS:
                continue
            empty = match.group(3) is not None
            used[kind] = used.get(kind, True) and empty
    return used, defined


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Writes Verilog models of the kit cells that netlists use.")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files, plain or gzipped")
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists whose cells are modelled")
    parser.add_argument("--style", choices=["udp", "assign"], default="udp",
                        help="udp for four-state simulators, assign for Verilator")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    used, defined = instantiated(options.netlist)
    wanted = set(used) - defined
    cells = {}
    for path in options.liberty:
        for name, cell in read_cells(pathlib.Path(path), wanted - set(cells)).items():
            cells[name] = cell

    primitives = []
    modules = []
    stubs = []
    for name in sorted(wanted):
        if name in cells:
            modules.append(cell_model(cells[name], options.style, primitives))
        elif used[name]:
            # Taps, fillers and decaps have no function and no connection.
            stubs.append(f"module {name} ();\nendmodule\n")

    with open(options.output, "w") as handle:
        handle.write("// Cell models written by scripts/cell_models.py from the kit's Liberty\n\n")
        handle.write("\n".join(primitives))
        handle.write("\n".join(modules + stubs))
    print(f"cell_models: {len(modules)} cells and {len(stubs)} physical cells modelled in {options.output}")
    unknown = sorted(name for name in wanted if name not in cells and not used[name])
    if unknown:
        print(f"cell_models: left to other models: {' '.join(unknown)}")


if __name__ == "__main__":
    sys.exit(main())
