#!/usr/bin/env python3
# ============================================================================
# gen_schedule.py : modulo schedule of the step products
# ============================================================================

import argparse
import math
import pathlib
import sys

# ============================================================================
# Fixed timing
# ============================================================================

MULTIPLIER_COUNTS = (6, 7, 8)
PRODUCTS = 36
PLANNED_LATENCY = 15
UNIT_LATENCY = 2            # start to result register
NORMALIZE_CYCLES = 2        # S result to Sn, y0 and e registers
DONE_READ = 1               # done register loads one cycle before the done cycle
SHIFT_VALUES = 26
NODE_LIMIT = 20000

# The step engine registers every issue operand in the issue cycle, so no
# product starts before cycle 1. A product started in the issue cycle would
# put the tile's context multiplexer in front of the multiplier stage.
FIRST_START = 1

PLANES = ("phi", "z")
SCALES = {
    "phi": {"SP": 12, "SH": 9, "SY2": 0, "SA": 13},
    "z":   {"SP": 10, "SH": 9, "SY2": 2, "SA": 15},
}

# ============================================================================
# Values
# ============================================================================

# source "issue": issue port, registered at issue, readable from age 1
# source "prepared": derived from the issue ports, registered at issue, readable from age 1
# source "unit": result of a product, readable from start + UNIT_LATENCY
# source "normalize": Sn, y0 and e, readable NORMALIZE_CYCLES after the S result


class Value:
    def __init__(self, name, source, width=18, producer=None):
        self.name = name
        self.source = source
        self.width = width
        self.producer = producer


class Operation:
    def __init__(self, name, plane, operand_a, operand_b, addend_first=None,
                 addend_second=None, subtract_second=False, subtract_product=False,
                 negate=False, shift=0, variable_shift=False, addend_constant=False):
        self.name = name
        self.plane = plane
        self.ports = [operand_a, operand_b, addend_first, addend_second,
                      f"e_{plane}" if variable_shift else None]
        self.subtract_second = subtract_second
        self.subtract_product = subtract_product
        self.negate = negate
        self.shift = shift
        self.variable_shift = variable_shift
        self.addend_constant = addend_constant


def build_values():
    values = [Value("radius", "issue"), Value("chi", "issue"), Value("track", "issue", width=2)]
    for plane in PLANES:
        values += [
            Value(f"a_{plane}", "issue"),
            Value(f"b_{plane}", "issue"),
            Value(f"c_aa_{plane}", "issue"),
            Value(f"c_ab_{plane}", "issue"),
            Value(f"c_bb_{plane}", "issue"),
            Value(f"m_{plane}", "issue"),
            Value(f"a_abs_{plane}", "prepared"),
            Value(f"res_{plane}", "prepared"),
            Value(f"sc_{plane}", "prepared"),
            Value(f"e_noise_{plane}", "prepared"),
            Value(f"sn_{plane}", "normalize", producer=f"s_{plane}"),
            Value(f"y0_{plane}", "normalize", producer=f"s_{plane}"),
            Value(f"e_{plane}", "normalize", width=5, producer=f"s_{plane}"),
        ]
    return values


def build_operations():
    operations = []
    for plane in PLANES:
        scale = SCALES[plane]
        negate = plane == "phi"     # h = -r in the r-phi plane
        p = plane
        operations += [
            Operation(f"hc0_{p}", p, "radius", f"c_aa_{p}", f"c_ab_{p}", negate=negate, shift=scale["SH"]),
            Operation(f"hc1_{p}", p, "radius", f"c_ab_{p}", f"c_bb_{p}", negate=negate, shift=scale["SH"]),
            Operation(f"y_{p}", p, "radius", f"a_{p}", f"m_{p}", f"b_{p}", subtract_second=True,
                      subtract_product=True, negate=negate, shift=scale["SP"]),
            Operation(f"q_{p}", p, f"e_noise_{p}", f"a_abs_{p}", f"sc_{p}", shift=17),
            Operation(f"s_{p}", p, "radius", f"hc0_{p}", f"hc1_{p}", f"res_{p}", negate=negate,
                      shift=scale["SH"]),
            Operation(f"y2_{p}", p, f"y_{p}", f"y_{p}", shift=scale["SY2"]),
            Operation(f"d_{p}", p, f"sn_{p}", f"y0_{p}", subtract_product=True, shift=17,
                      addend_constant=True),
            Operation(f"u0_{p}", p, f"hc0_{p}", f"y0_{p}", shift=17, variable_shift=True),
            Operation(f"u1_{p}", p, f"hc1_{p}", f"y0_{p}", shift=17, variable_shift=True),
            Operation(f"w_{p}", p, f"y2_{p}", f"y0_{p}", shift=25, variable_shift=True),
            Operation(f"k0_{p}", p, f"u0_{p}", f"d_{p}", shift=16),
            Operation(f"k1_{p}", p, f"u1_{p}", f"d_{p}", shift=16),
            Operation(f"a_new_{p}", p, f"k0_{p}", f"y_{p}", f"a_{p}", shift=scale["SA"]),
            Operation(f"b_new_{p}", p, f"k1_{p}", f"y_{p}", f"b_{p}", shift=16),
            Operation(f"c_aa_new_{p}", p, f"k0_{p}", f"hc0_{p}", f"c_aa_{p}", f"q_{p}",
                      subtract_product=True, shift=16),
            Operation(f"c_ab_new_{p}", p, f"k0_{p}", f"hc1_{p}", f"c_ab_{p}", subtract_product=True,
                      shift=16),
            Operation(f"c_bb_new_{p}", p, f"k1_{p}", f"hc1_{p}", f"c_bb_{p}", subtract_product=True,
                      shift=16),
            Operation(f"x_{p}", p, f"w_{p}", f"d_{p}", shift=20),
        ]
    assert len(operations) == PRODUCTS
    return operations


DONE_VALUES = ["chi", "track"] + [f"{name}_{plane}" for plane in PLANES
                                  for name in ("a_new", "b_new", "c_aa_new", "c_ab_new",
                                               "c_bb_new", "x")]


# ============================================================================
# Problem
# ============================================================================

class Problem:
    def __init__(self, multipliers, latency):
        self.multipliers = multipliers
        self.interval = math.ceil(PRODUCTS / multipliers)
        self.latency = latency
        self.done_age = latency - DONE_READ
        self.last_start = self.done_age - UNIT_LATENCY
        self.operations = build_operations()
        self.values = build_values()
        for operation in self.operations:
            self.values.append(Value(operation.name, "unit", producer=operation.name))
        self.value = {value.name: value for value in self.values}
        self.index = {operation.name: i for i, operation in enumerate(self.operations)}
        self.consumers = {value.name: [] for value in self.values}
        for i, operation in enumerate(self.operations):
            for port, name in enumerate(operation.ports):
                if name is not None:
                    self.consumers[name].append(i)
        self.predecessors = []
        for operation in self.operations:
            edges = []
            for name in operation.ports:
                if name is None:
                    continue
                value = self.value[name]
                if value.source == "unit":
                    edges.append((self.index[value.producer], UNIT_LATENCY))
                elif value.source == "normalize":
                    edges.append((self.index[value.producer], UNIT_LATENCY + NORMALIZE_CYCLES))
            self.predecessors.append(edges)
        self.earliest = [self.minimum_start(operation) for operation in self.operations]
        self.successors = [[] for _ in self.operations]
        for i, edges in enumerate(self.predecessors):
            for j, gap in edges:
                self.successors[j].append((i, gap))
        self.latest = self.latest_starts()
        self.order = sorted(range(PRODUCTS), key=lambda i: (self.earliest[i], self.latest[i], i))

    def minimum_start(self, operation):
        start = FIRST_START
        for j, gap in self.predecessors[self.operations.index(operation)]:
            start = max(start, self.minimum_start(self.operations[j]) + gap)
        return start

    def latest_starts(self):
        latest = [self.last_start] * PRODUCTS
        changed = True
        while changed:
            changed = False
            for j in range(PRODUCTS):
                for i, gap in self.successors[j]:
                    if latest[i] - gap < latest[j]:
                        latest[j] = latest[i] - gap
                        changed = True
        return latest

    def value_age(self, name, starts):
        value = self.value[name]
        if value.source in ("issue", "prepared"):
            return 0
        producer = starts[self.index[value.producer]]
        if producer is None:
            return None
        if value.source == "unit":
            return producer + UNIT_LATENCY
        return producer + UNIT_LATENCY + NORMALIZE_CYCLES - 1

    def uses(self, name, starts):
        ages = [starts[i] for i in self.consumers[name] if starts[i] is not None]
        if name in DONE_VALUES:
            ages.append(self.done_age)
        return ages

    def windows(self, name, starts):
        age = self.value_age(name, starts)
        if age is None:
            return 0
        later = [use for use in self.uses(name, starts) if use > age]
        if not later:
            return 0
        return (max(later) - age - 1) // self.interval + 1

    def storage(self, starts):
        return sum(self.value[name].width * self.windows(name, starts) for name in self.value)


# ============================================================================
# Search
# ============================================================================

def search(problem, first_only=False):
    """Depth-first branch and bound over start cycles.

    Returns (starts, proven) where proven says the search space was exhausted,
    or (None, True) when no schedule exists."""
    if any(problem.earliest[i] > problem.latest[i] for i in range(PRODUCTS)):
        return None, True
    starts = [None] * PRODUCTS
    load = [0] * problem.interval
    best = {"cost": None, "starts": None}
    nodes = [0]
    limited = [False]

    def bounds(position):
        """Earliest start of every unplaced operation given the placed ones."""
        low = list(problem.earliest)
        for k in range(PRODUCTS):
            i = problem.order[k]
            if starts[i] is not None:
                low[i] = starts[i]
                continue
            for j, gap in problem.predecessors[i]:
                low[i] = max(low[i], low[j] + gap)
        return low

    def enough_units(low, position):
        """Hall condition on residue windows: the unplaced operations that can
        only start inside a run of residues must fit into its free slots."""
        interval = problem.interval
        spans = []
        for k in range(position, PRODUCTS):
            i = problem.order[k]
            if low[i] > problem.latest[i]:
                return False
            spans.append((low[i], problem.latest[i] - low[i] + 1))
        for length in range(1, interval):
            for first in range(interval):
                free = sum(problem.multipliers - load[(first + n) % interval] for n in range(length))
                need = 0
                for start, size in spans:
                    if size <= length and (start - first) % interval + size <= length:
                        need += 1
                if need > free:
                    return False
        return True

    def place(position):
        nodes[0] += 1
        if nodes[0] > NODE_LIMIT and best["starts"] is not None:
            limited[0] = True
            return
        if position == PRODUCTS:
            cost = problem.storage(starts)
            if best["cost"] is None or cost < best["cost"]:
                best["cost"] = cost
                best["starts"] = list(starts)
            if first_only:
                limited[0] = True
            return
        if not enough_units(bounds(position), position):
            return
        i = problem.order[position]
        low = problem.earliest[i]
        for j, gap in problem.predecessors[i]:
            low = max(low, starts[j] + gap)
        for start in range(low, problem.latest[i] + 1):
            residue = start % problem.interval
            if load[residue] == problem.multipliers:
                continue
            starts[i] = start
            load[residue] += 1
            if best["cost"] is None or problem.storage(starts) < best["cost"]:
                place(position + 1)
            load[residue] -= 1
            starts[i] = None
            if limited[0]:
                return

    place(0)
    return best["starts"], not limited[0]


# ============================================================================
# Unit assignment
# ============================================================================

def shift_set(operation):
    if operation.variable_shift:
        return {operation.shift - e for e in range(17)}
    return {operation.shift}


def assign_units(problem, starts):
    """Deals each residue class over the units, then swaps operations inside a
    residue class while that shrinks the shift sets the units must support."""
    units = [None] * PRODUCTS
    for residue in range(problem.interval):
        members = [i for i in range(PRODUCTS) if starts[i] % problem.interval == residue]
        members.sort(key=lambda i: (not problem.operations[i].variable_shift,
                                    problem.operations[i].shift, i))
        for unit, i in enumerate(members):
            units[i] = unit

    def cost():
        total = 0
        for unit in range(problem.multipliers):
            shifts = set()
            for i in range(PRODUCTS):
                if units[i] == unit:
                    shifts |= shift_set(problem.operations[i])
            total += len(shifts)
        return total

    current = cost()
    improved = True
    while improved:
        improved = False
        for residue in range(problem.interval):
            members = [i for i in range(PRODUCTS) if starts[i] % problem.interval == residue]
            taken = {units[i] for i in members}
            for i in members:
                for unit in range(problem.multipliers):
                    if unit == units[i]:
                        continue
                    other = [j for j in members if units[j] == unit]
                    previous = units[i]
                    units[i] = unit
                    for j in other:
                        units[j] = previous
                    trial = cost()
                    if trial < current:
                        current = trial
                        improved = True
                        taken = {units[k] for k in members}
                    else:
                        units[i] = previous
                        for j in other:
                            units[j] = unit
            del taken
    return units


# ============================================================================
# Checks
# ============================================================================

def check(problem, starts, units):
    """Re-derives every rule from the tables and raises on the first violation."""
    seen = set()
    for i, operation in enumerate(problem.operations):
        if not FIRST_START <= starts[i] <= problem.last_start:
            raise ValueError(f"{operation.name} starts at {starts[i]}")
        key = (units[i], starts[i] % problem.interval)
        if key in seen:
            raise ValueError(f"unit {units[i]} used twice in residue {key[1]}")
        seen.add(key)
        for name in operation.ports:
            if name is None:
                continue
            value = problem.value[name]
            age = problem.value_age(name, starts)
            earliest = age + (0 if value.source == "unit" else 1)
            if starts[i] < earliest:
                raise ValueError(f"{operation.name} reads {name} at {starts[i]} before {earliest}")
    for name in DONE_VALUES:
        if problem.value_age(name, starts) > problem.done_age:
            raise ValueError(f"{name} is late for the done register")
    if len(seen) != PRODUCTS:
        raise ValueError("operation count")


# ============================================================================
# Output
# ============================================================================

def sv_name(name):
    return name.upper()


class Writer:
    """Collects package lines. Tables are packed vectors with entry 0 in the
    low bits, because several simulators take no unpacked array parameters."""

    def __init__(self):
        self.lines = []

    def out(self, text=""):
        self.lines.append(text)

    def title(self, text):
        self.out("  // ==========================================================================")
        self.out(f"  // {text}")
        self.out("  // ==========================================================================")
        self.out("")

    def table(self, name, rows, bits, note=None):
        entries = sum(len(row) for row in rows)
        if note:
            self.out(f"  // {note}")
        self.out(f"  localparam logic [{entries * bits - 1}:0] {name} = {{")
        for k, row in enumerate(reversed(rows)):
            items = []
            for value in reversed(row):
                if value < 0:
                    items.append(f"-{bits}'sd{-value}")
                else:
                    items.append(f"{bits}'d{value}")
            tail = "," if k < len(rows) - 1 else ""
            self.out("    " + ", ".join(f"{item:>6}" for item in items) + tail)
        self.out("  };")
        self.out("")

    def flags(self, name, values):
        text = "".join(str(int(v)) for v in reversed(values))
        self.out(f"  localparam logic [{len(values) - 1}:0] {name} = {len(values)}'b{text};")

    def accessor(self, function, name, bits, index, signed=False, kind="int"):
        value = f"{name}[{index} * {bits} +: {bits}]"
        if kind == "int":
            value = f"int'($signed({value}))" if signed else f"int'({value})"
        arguments = ", ".join(f"input int {a}" for a in index_arguments(index))
        self.out(f"  function automatic {kind} {function}({arguments});")
        self.out(f"    return {value};")
        self.out("  endfunction")
        self.out("")


def index_arguments(index):
    return [word for word in ("schedule", "operation", "value", "unit", "port", "index")
            if word in index.replace("(", " ").replace(")", " ").split()]


def emit(problems, results, generator):
    first = problems[0]
    operations = first.operations
    values = first.values
    count = len(problems)
    units = max(MULTIPLIER_COUNTS)
    w = Writer()
    out = w.out
    out("// ============================================================================")
    out("// kf_schedule_pkg.sv : step schedule tables")
    out("// ============================================================================")
    out(f"// Generated by {generator}; edit the generator, not this file.")
    out("")
    out("package kf_schedule_pkg;")
    out("")
    w.title("Sizes")
    windows = max(max(p.windows(v.name, r[0]) for v in values) for p, r in zip(problems, results))
    out(f"  localparam int OPERATIONS  = {PRODUCTS};")
    out(f"  localparam int VALUES      = {len(values)};")
    out("  localparam int PORTS       = 5;")
    out(f"  localparam int SCHEDULES   = {count};")
    out(f"  localparam int UNITS_MAX   = {units};")
    out(f"  localparam int WINDOWS_MAX = {windows};")
    out(f"  localparam int SHIFTS      = {SHIFT_VALUES};")
    out("")
    out("  // operand ports of a unit")
    out("  localparam int PORT_A        = 0;")
    out("  localparam int PORT_B        = 1;")
    out("  localparam int PORT_ADDEND   = 2;")
    out("  localparam int PORT_SECOND   = 3;")
    out("  localparam int PORT_EXPONENT = 4;")
    out("")
    out("  // value sources")
    out("  localparam int SOURCE_ISSUE     = 0;")
    out("  localparam int SOURCE_PREPARED  = 1;")
    out("  localparam int SOURCE_UNIT      = 2;")
    out("  localparam int SOURCE_NORMALIZE = 3;")
    out("")
    w.title("Values")
    width = max(len(sv_name(v.name)) for v in values) + 6
    for i, value in enumerate(values):
        out(f"  localparam int {('VALUE_' + sv_name(value.name)).ljust(width)} = {i:>2};")
    out(f"  localparam int {'VALUE_NONE'.ljust(width)} = -1;")
    out("")
    source_code = {"issue": 0, "prepared": 1, "unit": 2, "normalize": 3}
    w.table("VALUE_SOURCE_TABLE", [[source_code[v.source] for v in values]], 8)
    w.table("VALUE_WIDTH_TABLE", [[v.width for v in values]], 8)
    w.table("VALUE_PRODUCER_TABLE", [[first.index[v.producer] if v.producer else -1 for v in values]], 8)
    w.title("Operations")
    width = max(len(sv_name(o.name)) for o in operations) + 3
    for i, operation in enumerate(operations):
        out(f"  localparam int {('OP_' + sv_name(operation.name)).ljust(width)} = {i:>2};")
    out("")
    rows = [[values.index(first.value[n]) if n else -1 for n in o.ports] for o in operations]
    w.table("OP_PORT_TABLE", rows, 8, "value read by each port, VALUE_NONE for zero")
    w.flags("OP_NEGATE          ", [o.negate for o in operations])
    w.flags("OP_SUBTRACT_SECOND ", [o.subtract_second for o in operations])
    w.flags("OP_SUBTRACT_PRODUCT", [o.subtract_product for o in operations])
    w.flags("OP_ADDEND_CONSTANT ", [o.addend_constant for o in operations])
    w.flags("OP_SHIFT_VARIABLE  ", [o.variable_shift for o in operations])
    out("")
    w.table("OP_SHIFT_TABLE", [[o.shift for o in operations]], 8, "fixed shift, or the base from which e is taken")
    w.title("Schedules (index 0, 1, 2 for 6, 7, 8 multipliers)")
    w.table("SCHEDULE_INTERVAL_TABLE", [[p.interval for p in problems]], 8)
    w.table("SCHEDULE_LATENCY_TABLE", [[p.latency for p in problems]], 8)
    w.table("OP_UNIT_TABLE", [r[1] for r in results], 8)
    w.table("OP_START_TABLE", [r[0] for r in results], 8)
    w.table("VALUE_AGE_TABLE", [[p.value_age(v.name, r[0]) for v in values] for p, r in zip(problems, results)],
            8, "age at which a value is first readable")
    w.table("VALUE_WINDOWS_TABLE", [[p.windows(v.name, r[0]) for v in values] for p, r in zip(problems, results)],
            8, "holding windows of II cycles after that age")
    masks = []
    for problem, result in zip(problems, results):
        row = []
        for unit in range(units):
            mask = 0
            for i, operation in enumerate(problem.operations):
                if result[1][i] == unit:
                    for shift in shift_set(operation):
                        mask |= 1 << shift
            row.append(mask)
        masks.append(row)
    out("  // shifts each unit must support")
    out(f"  localparam logic [{count * units * SHIFT_VALUES - 1}:0] UNIT_SHIFT_MASK_TABLE = {{")
    for k, row in enumerate(reversed(masks)):
        tail = "," if k < count - 1 else ""
        out("    " + ", ".join(f"{SHIFT_VALUES}'h{mask:07x}" for mask in reversed(row)) + tail)
    out("  };")
    out("")
    w.title("Lookup")
    w.accessor("value_source", "VALUE_SOURCE_TABLE", 8, "value")
    w.accessor("value_width", "VALUE_WIDTH_TABLE", 8, "value")
    w.accessor("value_producer", "VALUE_PRODUCER_TABLE", 8, "value", signed=True)
    w.accessor("op_port", "OP_PORT_TABLE", 8, "(operation * PORTS + port)", signed=True)
    w.accessor("op_shift", "OP_SHIFT_TABLE", 8, "operation")
    w.accessor("schedule_interval", "SCHEDULE_INTERVAL_TABLE", 8, "schedule")
    w.accessor("schedule_latency", "SCHEDULE_LATENCY_TABLE", 8, "schedule")
    w.accessor("op_unit", "OP_UNIT_TABLE", 8, "(schedule * OPERATIONS + operation)")
    w.accessor("op_start", "OP_START_TABLE", 8, "(schedule * OPERATIONS + operation)")
    w.accessor("value_age", "VALUE_AGE_TABLE", 8, "(schedule * VALUES + value)")
    w.accessor("value_windows", "VALUE_WINDOWS_TABLE", 8, "(schedule * VALUES + value)")
    w.accessor("unit_shift_mask", "UNIT_SHIFT_MASK_TABLE", "SHIFTS", "(schedule * UNITS_MAX + unit)",
               kind="logic [SHIFTS-1:0]")
    out("endpackage")
    out("")
    return "\n".join(w.lines)


def table(problem, starts, units):
    rows = []
    header = "unit  " + " ".join(f"{r:>12}" for r in range(problem.interval))
    rows.append(header)
    for unit in range(problem.multipliers):
        cells = []
        for residue in range(problem.interval):
            names = [f"{problem.operations[i].name}@{starts[i]}" for i in range(PRODUCTS)
                     if units[i] == unit and starts[i] % problem.interval == residue]
            cells.append(f"{names[0] if names else '-':>12}")
        rows.append(f"{unit:>4}  " + " ".join(cells))
    return "\n".join(rows)


# ============================================================================
# Main
# ============================================================================

def solve(multipliers):
    """Finds the shortest last start, then the schedule with the least holding
    storage at the planned latency (or at the shortest feasible one)."""
    shortest = None
    for latency in range(FIRST_START + UNIT_LATENCY + DONE_READ + 1, PLANNED_LATENCY + 8):
        starts, _ = search(Problem(multipliers, latency), first_only=True)
        if starts is not None:
            shortest = latency
            break
    if shortest is None:
        raise SystemExit(f"error: no schedule for {multipliers} multipliers")
    latency = max(shortest, PLANNED_LATENCY)
    problem = Problem(multipliers, latency)
    starts, proven = search(problem)
    if starts is None:
        raise SystemExit(f"error: no schedule for {multipliers} multipliers at latency {latency}")
    units = assign_units(problem, starts)
    check(problem, starts, units)
    return problem, starts, units, shortest, proven


def main():
    parser = argparse.ArgumentParser(description="Writes the step schedule package.")
    root = pathlib.Path(__file__).resolve().parent.parent
    parser.add_argument("--output", default=str(root / "rtl" / "kf_schedule_pkg.sv"))
    parser.add_argument("--check", action="store_true",
                        help="compare with the existing file instead of writing it")
    arguments = parser.parse_args()

    problems = []
    results = []
    for multipliers in MULTIPLIER_COUNTS:
        problem, starts, units, shortest, proven = solve(multipliers)
        problems.append(problem)
        results.append((starts, units))
        print(f"multipliers {multipliers}: interval {problem.interval}, latency {problem.latency}, "
              f"shortest feasible latency {shortest}, last start {max(starts)}, "
              f"holding bits {problem.storage(starts)}"
              f"{'' if proven else ' (search cut at the node limit)'}")
        print(table(problem, starts, units))

    text = emit(problems, results, "scripts/gen_schedule.py")
    output = pathlib.Path(arguments.output)
    if arguments.check:
        if not output.exists() or output.read_text() != text:
            sys.exit(f"error: {output} differs from the generator output")
        print(f"{output} is up to date")
        return
    output.write_text(text)
    print(f"wrote {output}")


if __name__ == "__main__":
    main()
