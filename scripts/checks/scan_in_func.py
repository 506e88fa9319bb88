#!/usr/bin/env python3
# ============================================================================
# scan_in_func.py : scan inputs reach only scan-selected SI pins
# ============================================================================

import argparse
import gzip
import re
import subprocess
import sys
import tempfile
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--block", type=Path, required=True)
parser.add_argument("--tile", type=Path, required=True)
parser.add_argument("--tile-master", default="kf_tile")
parser.add_argument("--sdc", type=Path, nargs="+", required=True)
parser.add_argument("--liberty", type=Path, nargs="+", required=True)
parser.add_argument("--ports", default="scan_in")
parser.add_argument("--enable", default="scan_en")
arguments = parser.parse_args()

LABEL = "SCAN IN FUNC"


def fail(message):
    print(f"{LABEL}: FAIL: {message}")
    sys.exit(1)


# ============================================================================
# Liberty: pin directions, buffers and scan flip-flops
# ============================================================================

cells = {}


def read_liberty(path):
    opener = gzip.open if path.suffix == ".gz" else open
    try:
        with opener(path, "rt") as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        following = re.compile(r"\n\s*cell\s*\(").search(text, start)
        body = text[start:following.start() if following else len(text)]
        pins = {}
        functions = {}
        for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = body[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            if direction:
                pins[pin.group(1)] = direction.group(1)
            function = re.match(r"[^{}]*?(?<![\w])function\s*:\s*\"([^\"]*)\"", pin_body)
            if function:
                functions[pin.group(1)] = function.group(1).replace(" ", "")
        cells[name] = {"pins": pins, "functions": functions, "ff": bool(re.search(r"\bff\s*\(", body))}


for path in arguments.liberty:
    read_liberty(path)
if not cells:
    fail("no cell read from the Liberty files")


def kind_of(cell):
    """buffer, inverter, scan_flop or logic"""
    info = cells[cell]
    inputs = [pin for pin, direction in info["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in info["pins"].items() if direction == "output"]
    if info["ff"] and "SI" in info["pins"] and "SE" in info["pins"]:
        return "scan_flop"
    if len(inputs) == 1 and len(outputs) == 1:
        function = info["functions"].get(outputs[0], "").strip("()")
        if function == inputs[0]:
            return "buffer"
        if function in (f"!{inputs[0]}", f"!({inputs[0]})"):
            return "inverter"
    return "logic"


# ============================================================================
# Gate-level netlists
# ============================================================================

TERM = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)\s*(\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.loads = {}
        self.drivers = {}


def terms(expression, module):
    """The bit nets of a port expression, most significant first"""
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:expression.rindex("}")]
    bits = []
    position = 0
    while position < len(expression):
        if expression[position] in " \t\n,":
            position += 1
            continue
        match = TERM.match(expression, position)
        if not match:
            fail(f"{module.name}: cannot read '{expression[position:position + 40]}'")
        position = match.end()
        escaped, name, index, msb, lsb, constant = match.groups()
        if escaped:
            bits.append(escaped)
        elif constant:
            bits.append(f"constant {constant}")
        elif index is None and name in module.widths:
            high, low = module.widths[name]
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        elif index is None:
            bits.append(name)
        elif lsb is None:
            bits.append(f"{name}[{msb}]")
        else:
            step = -1 if int(msb) >= int(lsb) else 1
            bits.extend(f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + step, step))
    return bits


def connections(text):
    """(pin, expression) for each .PIN(expression) of an instance, None if
    the list holds anything else, such as connections by position"""
    result = []
    position = 0
    while True:
        match = re.compile(r"\.(\w+)\s*\(").search(text, position)
        between = text[position:match.start() if match else len(text)]
        if between.strip(" \t\n,"):
            return None
        if not match:
            return result
        depth = 1
        end = match.end()
        while depth:
            if end >= len(text):
                return None
            depth += {"(": 1, ")": -1}.get(text[end], 0)
            end += 1
        result.append((match.group(1), text[match.end():end - 1]))
        position = end


def read_netlist(path, wanted):
    try:
        text = path.read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(rf"\bmodule\s+{re.escape(wanted)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(f"{path}: no module {wanted}")
    module = Module(wanted)
    statements = match.group(1).split(";")[1:]
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
        if declaration:
            keyword, _, high, low, names = declaration.groups()
            for name in re.split(r"[\s,]+", names.strip()):
                name = name.lstrip("\\")
                if not name:
                    continue
                if high is not None:
                    module.widths[name] = (int(high), int(low))
                if keyword != "wire":
                    module.ports[name] = keyword
            continue
        if statement.startswith("assign"):
            fail(f"{path}: assign statements are not read ({statement[:60]})")
        instance = re.match(r"(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            fail(f"{path}: cannot read statement '{statement[:60]}'")
        cell, name, body = instance.groups()
        pins = connections(body)
        if pins is None:
            fail(f"{path}: connection list of {name} is not by pin name")
        module.instances.append((cell, name.lstrip("\\"), pins))
    return module


def top_name(path):
    try:
        names = re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not names:
        fail(f"{path}: no module")
    return names[-1]


block = read_netlist(arguments.block, top_name(arguments.block))
tile = read_netlist(arguments.tile, arguments.tile_master)
masters = {arguments.tile_master: tile}


def pin_direction(cell, pin):
    if cell in masters:
        return masters[cell].ports.get(pin)
    if cell not in cells:
        fail(f"cell {cell} is in no Liberty file given")
    return cells[cell]["pins"].get(pin)


instance_bits = {}


def index_nets(module):
    for cell, name, pins in module.instances:
        if cell not in masters and cell not in cells:
            fail(f"{module.name}: {name} is a {cell}, which is in no Liberty file given")
        bit_map = instance_bits.setdefault((module.name, name), {})
        for pin, expression in pins:
            bits = terms(expression, module)
            if cell in masters:
                width = masters[cell].widths.get(pin)
                names = [pin] if width is None else [f"{pin}[{bit}]" for bit in
                                                      range(width[0], width[1] + (-1 if width[0] >= width[1] else 1),
                                                            -1 if width[0] >= width[1] else 1)]
                if len(names) != len(bits):
                    fail(f"{module.name}: {name}/{pin} has {len(bits)} bits for {len(names)}")
                base = pin
            else:
                names = [pin] if len(bits) == 1 else [f"{pin}[{bit}]" for bit in range(len(bits) - 1, -1, -1)]
                base = pin
            direction = pin_direction(cell, base)
            if direction is None:
                fail(f"{module.name}: {cell} has no pin {base}")
            for bit_pin, net in zip(names, bits):
                bit_map[bit_pin] = net
                if direction == "input":
                    module.loads.setdefault(net, []).append((cell, name, bit_pin))
                elif direction == "output":
                    module.drivers.setdefault(net, []).append((cell, name, bit_pin))
                else:
                    fail(f"{module.name}: {name}/{bit_pin} is {direction}")


def port_bits(module, port):
    width = module.widths.get(port)
    if width is None:
        return [port]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{port}[{bit}]" for bit in range(high, low + step, step)]


index_nets(block)
index_nets(tile)


def pin_of(cell, name, module, direction):
    for pin, net in instance_bits[(module.name, name)].items():
        if pin_direction(cell, pin.split("[")[0]) == direction:
            return net
    fail(f"{module.name}: {name} has no connected {direction}")


def output_of(cell, name, module):
    return pin_of(cell, name, module, "output")


def input_of(cell, name, module):
    return pin_of(cell, name, module, "input")


def net_on(module, name, pin):
    net = instance_bits[(module.name, name)].get(pin)
    if net is None:
        fail(f"{module.name}: {name} has no {pin} connection")
    return net


# ============================================================================
# Forward from each scan input to the pins it reaches
# ============================================================================

problems = []
endpoints = []
buffers = 0

for port in port_bits(block, arguments.ports):
    if block.ports.get(arguments.ports) != "input":
        fail(f"{block.name} has no input {arguments.ports}")
    reached = 0
    frontier = [(None, port)]
    seen = set()
    while frontier:
        copy, net = frontier.pop()
        if (copy, net) in seen:
            continue
        seen.add((copy, net))
        module = block if copy is None else tile
        where = "" if copy is None else f"{copy}/"
        if copy is not None and tile.ports.get(net.split("[")[0]) == "output":
            problems.append(f"{port} reaches the output {where}{net}")
        if copy is None and block.ports.get(net.split("[")[0]) == "output":
            problems.append(f"{port} reaches the output {net}")
        for cell, name, pin in module.loads.get(net, []):
            if cell in masters:
                frontier.append((name, pin))
                continue
            kind = kind_of(cell)
            if kind in ("buffer", "inverter"):
                buffers += 1
                frontier.append((copy, output_of(cell, name, module)))
            elif kind == "scan_flop" and pin == "SI":
                endpoints.append((port, copy, cell, name))
                reached += 1
            else:
                problems.append(f"{port} reaches {where}{name}/{pin} ({cell})")
    if reached == 0:
        problems.append(f"{port} reaches no SI pin")


# ============================================================================
# Back from each SI pin's scan enable to its source
# ============================================================================

def enable_source(copy, net):
    """(port, inversions) or a problem"""
    inversions = 0
    for _ in range(10000):
        module = block if copy is None else tile
        if net.startswith("constant"):
            return None, f"a {net}"
        if module.ports.get(net.split("[")[0]) == "input" and net not in module.drivers:
            if copy is None:
                return (net, inversions), None
            net = net_on(block, copy, net)
            copy = None
            continue
        drivers = module.drivers.get(net, [])
        if len(drivers) != 1:
            return None, f"{len(drivers)} drivers on {net}"
        cell, name, pin = drivers[0]
        if cell in masters:
            return None, f"an output of {name}"
        kind = kind_of(cell)
        if kind not in ("buffer", "inverter"):
            return None, f"{name} ({cell})"
        inversions += kind == "inverter"
        net = input_of(cell, name, module)
    return None, "a loop"


for port, copy, cell, name in endpoints:
    module = block if copy is None else tile
    where = "" if copy is None else f"{copy}/"
    source, problem = enable_source(copy, net_on(module, name, "SE"))
    if problem:
        problems.append(f"SE of {where}{name} (SI from {port}) comes from {problem}")
    elif source[0] != arguments.enable or source[1] % 2:
        problems.append(f"SE of {where}{name} (SI from {port}) comes from {source[0]} "
                        f"through {source[1]} inversions")


# ============================================================================
# The functional mode's SDC
# ============================================================================

# The SDC files are run in tclsh as sign-off reads them (FREE_SCAN_ENABLE
# unset), with the commands that matter recorded and every other one
# ignored, so that branches, comments and later overrides count.
SDC_TCL = r"""
array set case {}
set full_false_paths {}
proc get_ports {args} {
    set names {}
    foreach argument $args {
        if {[string index $argument 0] ne "-"} {
            foreach name $argument { lappend names "port:$name" }
        }
    }
    return $names
}
proc set_case_analysis {value objects} { foreach object $objects { set ::case($object) $value } }
proc unset_case_analysis {objects} { foreach object $objects { unset -nocomplain ::case($object) } }
proc set_false_path {args} {
    if {"-hold" ni $args && "-setup" ni $args} { lappend ::full_false_paths $args }
}
proc unknown {args} { return "" }
rename source real_source
set nested 0
proc source {file} {
    if {$::nested} { return }
    set ::nested 1
    uplevel #0 [list real_source $file]
    set ::nested 0
}
unset -nocomplain ::env(FREE_SCAN_ENABLE)
foreach file $argv { source $file }
foreach {object value} [array get case] { puts "CASE $object $value" }
foreach path $full_false_paths {
    set words {}
    foreach word $path { foreach item $word { lappend words $item } }
    puts "FALSE [join $words { }]"
}
"""

for path in arguments.sdc:
    if not path.is_file():
        fail(f"cannot read {path}")
with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
    script.write(SDC_TCL)
    script.flush()
    try:
        run = subprocess.run(["tclsh", script.name, *map(str, arguments.sdc)], capture_output=True, text=True)
    except OSError as error:
        fail(f"cannot run tclsh: {error}")
if run.returncode != 0:
    fail(f"the SDC did not run in tclsh: {run.stderr.strip()[:200]}")
case = {}
false_paths = []
for line in run.stdout.splitlines():
    if line.startswith("CASE "):
        _, name, value = line.split(" ", 2)
        case[name] = value
    elif line.startswith("FALSE "):
        false_paths.append(line[6:])
    else:
        fail(f"unread line from the SDC run: {line}")

sdc_names = " ".join(str(path) for path in arguments.sdc)
if case.get(f"port:{arguments.enable}") != "0":
    problems.append(f"{sdc_names} leave {arguments.enable} at {case.get(f'port:{arguments.enable}', 'no case value')}, not 0")

# Every full false path of the mode must be the one that this check proves
cut = re.compile(rf"port:{re.escape(arguments.ports)}(\[(\d+|\*)\])?")
for path in false_paths:
    words = path.split()
    if len(words) < 2 or words[0] != "-from" or not all(cut.fullmatch(word) for word in words[1:]):
        problems.append(f"full false path '{path}' is not one from {arguments.ports} alone")
if not false_paths:
    problems.append(f"{sdc_names} cut no path from {arguments.ports}")

# ============================================================================
# Verdict
# ============================================================================

ports = len(port_bits(block, arguments.ports))
for problem in problems[:20]:
    print(f"  {problem}")
if problems:
    print(f"{LABEL}: FAIL: {len(problems)} problems, the func-mode false path from {arguments.ports} does not hold")
    sys.exit(1)
copies = sorted({copy for _, copy, _, _ in endpoints if copy})
print(f"{LABEL}: PASS: {ports} {arguments.ports} bits reach {len(endpoints)} SI pins only "
      f"(in {len(copies)} tile copies, through {buffers} buffers and inverters), each flip-flop's SE "
      f"comes from {arguments.enable} without inversion, and {sdc_names} hold {arguments.enable} at 0 "
      f"and cut only {arguments.ports}")
