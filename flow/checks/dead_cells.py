#!/usr/bin/env python3
# ============================================================================
# dead_cells.py : standard cells of a netlist whose outputs drive nothing
# ============================================================================
#
# Usage: dead_cells.py LEVEL NETLIST REPORT LIBERTY...
#
# The requirements ask that every cell serve the function. A standard cell
# whose every output pin reaches no load serves nothing. A load is an input
# pin of a standard cell, any pin of a cell that no Liberty file given here
# describes (an SRAM or a hardened block, whose pin directions are not read),
# or an output port of the module. Nets joined by an assign count as one
# net. Cells without an output pin (fill, tap and decap cells) are not
# counted. The netlist is the flat, mapped Verilog that Yosys or OpenROAD
# writes: one module, one instance a statement.
#
# The report lists each such cell with its master and its output nets. The
# last line is PASS when there is none, and FAIL with the count otherwise.
# A netlist or Liberty file that is missing, a statement that is not parsed
# or a standard cell pin that the Liberty files do not describe is a FAIL.

import re
import sys


def fail(level, text):
    print(f"FAIL dead_cells {level}: {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty: output pins of each cell
# ----------------------------------------------------------------------------
CELL_RE = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
PIN_RE = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)')
DIR_RE = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')


def read_liberty(path, cells):
    cell = pin = None
    with open(path) as text:
        for line in text:
            match = CELL_RE.match(line)
            if match:
                cell, pin = match.group(1), None
                cells[cell] = {}
                continue
            match = PIN_RE.match(line)
            if match and cell:
                pin = match.group(1)
                continue
            match = DIR_RE.match(line)
            if match and cell and pin:
                cells[cell][pin] = match.group(1)
                pin = None


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------
# Identifiers are plain or escaped (a backslash up to white space). A net
# reference is an identifier with an optional bit select.
IDENT = r'(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)'
NETREF = re.compile(r'(' + IDENT + r')\s*(\[\s*\d+\s*\])?')
CONST = re.compile(r"^\s*\d*'[bdhoBDHO][0-9a-fA-FxXzZ_]+\s*$")


def net_name(ident, select):
    ident = ident[1:] if ident.startswith('\\') else ident
    return ident + (re.sub(r'\s', '', select) if select else '')


def split_statements(text):
    # Comments out, then statements up to each semicolon that lies outside
    # an escaped identifier.
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    statement, escaped = [], False
    for char in text:
        if escaped:
            statement.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == '\\':
            escaped = True
            statement.append(char)
        elif char == ';':
            yield ''.join(statement).strip()
            statement = []
        else:
            statement.append(char)
    rest = ''.join(statement).strip()
    if rest and rest != 'endmodule':
        yield rest


# Declared buses: name to (msb, lsb)
BUSES = {}
PARTREF = re.compile(r'(' + IDENT + r')\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]')


def bus_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


def net_refs(expr):
    """Net bits of a connection: a bit, a bus, a part, a concatenation or a
    constant, most significant first."""
    expr = expr.strip()
    if not expr or CONST.match(expr):
        return []
    if expr.startswith('{') and expr.endswith('}'):
        names = []
        for part in split_top(expr[1:-1]):
            names.extend(net_refs(part))
        return names
    match = PARTREF.fullmatch(expr)
    if match:
        name = net_name(match.group(1), None)
        return [f'{name}[{i}]' for i in bus_range(int(match.group(2)), int(match.group(3)))]
    match = NETREF.fullmatch(expr)
    if not match:
        raise ValueError(expr)
    name = net_name(match.group(1), None)
    if match.group(2) is None and name in BUSES:
        return [f'{name}[{i}]' for i in bus_range(*BUSES[name])]
    return [net_name(match.group(1), match.group(2))]


def split_top(expr):
    parts, depth, current, escaped = [], 0, [], False
    for char in expr:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == '\\':
            escaped = True
        elif char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
        elif char == ',' and depth == 0:
            parts.append(''.join(current))
            current = []
            continue
        current.append(char)
    parts.append(''.join(current))
    return parts


def bus_bits(decl):
    match = re.match(r'^(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$', decl, re.S)
    if not match:
        return None
    kind, msb, lsb, names = match.groups()
    bits = []
    for ident in split_top(names):
        ident = ident.strip()
        if not ident:
            continue
        name = net_name(ident, None)
        if msb is None:
            bits.append(name)
        else:
            BUSES[name] = (int(msb), int(lsb))
            bits.extend(f'{name}[{i}]' for i in bus_range(int(msb), int(lsb)))
    return kind, bits


CONN_RE = re.compile(r'\.\s*(' + IDENT + r')\s*\(')


def instance_pins(body):
    """Pin to connection text of '.PIN(expr), ...', nesting of braces kept."""
    pins, pos = {}, 0
    while True:
        match = CONN_RE.search(body, pos)
        if not match:
            break
        depth, i, escaped = 1, match.end(), False
        while depth:
            char = body[i]
            if escaped:
                escaped = not char.isspace()
            elif char == '\\':
                escaped = True
            elif char == '(':
                depth += 1
            elif char == ')':
                depth -= 1
            i += 1
        pins[net_name(match.group(1), None)] = body[match.end():i - 1]
        pos = i
    return pins


def main():
    if len(sys.argv) < 5:
        print(__doc__ or 'usage: dead_cells.py LEVEL NETLIST REPORT LIBERTY...')
        sys.exit(2)
    level, netlist, report = sys.argv[1:4]
    cells = {}
    for lib in sys.argv[4:]:
        try:
            read_liberty(lib, cells)
        except OSError:
            fail(level, f"liberty {lib} cannot be read")
    if not cells:
        fail(level, "no Liberty cells read")
    try:
        text = open(netlist).read()
    except OSError:
        fail(level, f"netlist {netlist} cannot be read")

    alias = {}

    def find(net):
        root = net
        while alias.get(root, root) != root:
            root = alias[root]
        alias[net] = root
        return root

    def join(a, b):
        ra, rb = find(a), find(b)
        if ra != rb:
            alias[ra] = rb

    loaded, drivers, modules = [], [], 0
    standard = 0
    for statement in split_statements(text):
        head = statement.split(None, 1)[0] if statement else ''
        if head == 'module':
            modules += 1
            continue
        if head in ('endmodule', ''):
            continue
        if head in ('input', 'output', 'inout', 'wire'):
            parsed = bus_bits(statement)
            if parsed is None:
                fail(level, f"unparsed declaration: {statement[:120]}")
            if parsed[0] in ('output', 'inout'):
                loaded.extend(parsed[1])
            continue
        if head == 'assign':
            match = re.match(r'^assign\s+(.*?)\s*=\s*(.*)$', statement, re.S)
            if not match:
                fail(level, f"unparsed assign: {statement[:120]}")
            try:
                left, right = net_refs(match.group(1)), net_refs(match.group(2))
            except ValueError as error:
                fail(level, f"unparsed assign operand {error}")
            if len(right) == 1 and len(left) == 1:
                join(left[0], right[0])
            elif right and len(left) == len(right):
                for a, b in zip(left, right):
                    join(a, b)
            elif right:
                fail(level, f"unparsed assign: {statement[:120]}")
            continue
        match = re.match(r'^(' + IDENT + r')\s+(' + IDENT + r')\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            fail(level, f"unparsed statement: {statement[:120]}")
        master, name, body = match.group(1), net_name(match.group(2), None), match.group(3)
        pins = instance_pins(body)
        try:
            conns = {pin: net_refs(expr) for pin, expr in pins.items()}
        except ValueError as error:
            fail(level, f"unparsed connection {error} of {name}")
        if master not in cells:
            # An SRAM or a hardened block: every connected net may be read.
            for nets in conns.values():
                loaded.extend(nets)
            continue
        standard += 1
        outputs = []
        for pin, nets in conns.items():
            direction = cells[master].get(pin)
            if direction is None:
                fail(level, f"pin {pin} of {master} ({name}) not in the Liberty files")
            if direction == 'output':
                outputs.extend(nets)
            else:
                loaded.extend(nets)
        if any(d == 'output' for d in cells[master].values()):
            drivers.append((name, master, outputs))

    if modules != 1:
        fail(level, f"{modules} modules in {netlist}, one expected")
    read = {find(net) for net in loaded}
    dead = [(name, master, outputs) for name, master, outputs in drivers
            if not any(find(net) in read for net in outputs)]
    with open(report, 'w') as out:
        out.write(f"# dead_cells.py {level} {netlist}\n")
        out.write(f"# standard cells {standard}, with outputs {len(drivers)}, driving nothing {len(dead)}\n")
        for name, master, outputs in sorted(dead):
            out.write(f"{name}\t{master}\t{' '.join(outputs) or '(unconnected)'}\n")
    print(f"dead_cells {level}: {standard} standard cells, {len(drivers)} with outputs, "
          f"{len(dead)} driving nothing (report {report})")
    if dead:
        fail(level, f"{len(dead)} standard cells drive nothing, first {dead[0][0]} ({dead[0][1]})")
    print(f"PASS dead_cells {level}: no standard cell drives nothing")


if __name__ == '__main__':
    main()
