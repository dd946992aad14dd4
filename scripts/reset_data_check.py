#!/usr/bin/env python3
"""Reset-as-data check on a flattened single-bit netlist"""

import json
import re
import sys
from collections import defaultdict, deque

GATES = {
    "$_BUF_": lambda p: p["A"],
    "$_NOT_": lambda p: inv(p["A"]),
    "$_AND_": lambda p: and2(p["A"], p["B"]),
    "$_NAND_": lambda p: inv(and2(p["A"], p["B"])),
    "$_OR_": lambda p: or2(p["A"], p["B"]),
    "$_NOR_": lambda p: inv(or2(p["A"], p["B"])),
    "$_XOR_": lambda p: xor2(p["A"], p["B"]),
    "$_XNOR_": lambda p: inv(xor2(p["A"], p["B"])),
    "$_ANDNOT_": lambda p: and2(p["A"], inv(p["B"])),
    "$_ORNOT_": lambda p: or2(p["A"], inv(p["B"])),
    "$_MUX_": lambda p: mux(p["S"], p["A"], p["B"]),
    "$_NMUX_": lambda p: inv(mux(p["S"], p["A"], p["B"])),
    "$_AOI3_": lambda p: inv(or2(and2(p["A"], p["B"]), p["C"])),
    "$_OAI3_": lambda p: inv(and2(or2(p["A"], p["B"]), p["C"])),
    "$_AOI4_": lambda p: inv(or2(and2(p["A"], p["B"]), and2(p["C"], p["D"]))),
    "$_OAI4_": lambda p: inv(and2(or2(p["A"], p["B"]), or2(p["C"], p["D"]))),
}


def inv(a):
    return None if a is None else 1 - a


def and2(a, b):
    if a == 0 or b == 0:
        return 0
    if a == 1 and b == 1:
        return 1
    return None


def or2(a, b):
    if a == 1 or b == 1:
        return 1
    if a == 0 and b == 0:
        return 0
    return None


def xor2(a, b):
    if a is None or b is None:
        return None
    return a ^ b


def mux(s, a, b):
    if s == 0:
        return a
    if s == 1:
        return b
    return a if a == b else None


def level(value, polarity):
    """1 when the pin is active, for polarity 'P' or 'N'"""
    return value if polarity == "P" else inv(value)


def flop_next(kind, v):
    """Next state of a fine-grained Yosys flop, None when unknown"""
    q = None
    m = re.fullmatch(r"\$_DFF_([PN])_", kind)
    if m:
        return v("D")
    m = re.fullmatch(r"\$_DFFE_([PN])([PN])_", kind)
    if m:
        return mux(level(v("E"), m.group(2)), q, v("D"))
    m = re.fullmatch(r"\$_SDFF_([PN])([PN])([01])_", kind)
    if m:
        return mux(level(v("R"), m.group(2)), v("D"), int(m.group(3)))
    m = re.fullmatch(r"\$_SDFFE_([PN])([PN])([01])([PN])_", kind)
    if m:
        return mux(level(v("R"), m.group(2)), mux(level(v("E"), m.group(4)), q, v("D")), int(m.group(3)))
    m = re.fullmatch(r"\$_SDFFCE_([PN])([PN])([01])([PN])_", kind)
    if m:
        return mux(level(v("E"), m.group(4)), q, mux(level(v("R"), m.group(2)), v("D"), int(m.group(3))))
    m = re.fullmatch(r"\$_DFF_([PN])([PN])([01])_", kind)
    if m:
        return mux(level(v("R"), m.group(2)), v("D"), int(m.group(3)))
    m = re.fullmatch(r"\$_DFFE_([PN])([PN])([01])([PN])_", kind)
    if m:
        return mux(level(v("R"), m.group(2)), mux(level(v("E"), m.group(4)), q, v("D")), int(m.group(3)))
    raise ValueError(f"unhandled register type {kind}")


def main():
    netlist_path, syncs_path, report_path = sys.argv[1:4]
    design = json.load(open(netlist_path))
    top = design["modules"]["hrq"]
    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    # Name each net bit
    names = {}
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                better = bit not in names or (names[bit].startswith("$") and not name.startswith("$"))
                if better:
                    names[bit] = name

    # Find the reset synchronizers' outputs
    instances = [line.strip().split("/", 1)[1] for line in open(syncs_path) if "/" in line]
    if not instances:
        raise SystemExit("no reset synchronizer listed")
    resets = {}
    for instance in instances:
        net = top["netnames"].get(f"{instance}.rst")
        if net is None or not isinstance(net["bits"][0], int):
            raise SystemExit(f"no net for {instance}.rst")
        resets[instance] = net["bits"][0]
    for port in ("rst_n", "presetn"):
        resets[port] = top["ports"][port]["bits"][0]
    say(f"resets: {', '.join(f'{k} ({names.get(b, b)})' for k, b in resets.items())}")

    # Sort the cells into gates, registers and black boxes
    drivers = {}
    readers = defaultdict(list)
    gates = {}
    sinks = {}
    for cell_name, cell in top["cells"].items():
        kind = cell["type"]
        pins = cell["connections"]
        if kind in GATES:
            gates[cell_name] = cell
            drivers[pins["Y"][0]] = cell_name
            for pin, bits in pins.items():
                if pin != "Y" and isinstance(bits[0], int):
                    readers[bits[0]].append(cell_name)
        elif kind.startswith("$_"):
            if not re.match(r"\$_(S?DFF|SDFFC?E|DFFE)", kind):
                raise SystemExit(f"unhandled cell type {kind} ({cell_name})")
            sinks[cell_name] = cell
        elif kind == "$scopeinfo":
            continue
        elif kind.startswith("$"):
            raise SystemExit(f"coarse cell left after lowering: {kind} ({cell_name})")
        else:
            directions = cell.get("port_directions")
            if not directions:
                raise SystemExit(f"black box {cell_name} ({kind}) has no port directions")
            sinks[cell_name] = cell
    say(f"netlist: {len(gates)} gates, {sum(1 for c in sinks.values() if c['type'].startswith('$_'))} "
        f"register bits, {sum(1 for c in sinks.values() if not c['type'].startswith('$_'))} black boxes")

    # Input pins judged on each sink
    def sink_pins(cell):
        kind = cell["type"]
        if kind.startswith("$_"):
            return [p for p in cell["connections"] if p not in ("C", "Q")]
        clocks = {"CLK", "clk", "clk_a", "clk_b", "rd_clk", "wr_clk"}
        return [p for p, d in cell["port_directions"].items() if d == "input" and p not in clocks]

    # Constants of the functional mode
    # test_mode is 0 there, so the reset synchronizers' bypass muxes pass their flops.
    fixed = {top["ports"]["test_mode"]["bits"][0]: 0}
    order = []
    seen_gates = set()

    def settle(bit):
        work = [bit]
        while work:
            b = work[-1]
            if b in fixed or not isinstance(b, int):
                work.pop()
                continue
            gate_name = drivers.get(b)
            if gate_name is None:
                fixed[b] = None
                work.pop()
                continue
            pins = gates[gate_name]["connections"]
            missing = [x[0] for p, x in pins.items() if p != "Y" and isinstance(x[0], int) and x[0] not in fixed]
            if missing:
                work.extend(missing)
                continue
            inputs = {p: (int(x[0]) if x[0] in ("0", "1") else fixed.get(x[0])) for p, x in pins.items() if p != "Y"}
            fixed[b] = GATES[gates[gate_name]["type"]](inputs)
            work.pop()

    for bit in drivers:
        settle(bit)

    def constant(bit):
        if bit in ("0", "1"):
            return int(bit)
        return fixed.get(bit) if isinstance(bit, int) else None

    def passes(gate, pin):
        """False when the other inputs hold the gate's output whatever this pin does"""
        kind = gate["type"]
        pins = gate["connections"]
        others = {p: constant(b[0]) for p, b in pins.items() if p not in ("Y", pin)}
        if constant(pins["Y"][0]) is not None:
            return False
        if kind in ("$_MUX_", "$_NMUX_"):
            if pin == "A":
                return others["S"] != 1
            if pin == "B":
                return others["S"] != 0
            return True
        if kind in ("$_AND_", "$_NAND_"):
            return 0 not in others.values()
        if kind in ("$_OR_", "$_NOR_"):
            return 1 not in others.values()
        if kind == "$_ANDNOT_":
            return others.get("B") != 1 if pin == "A" else others.get("A") != 0
        if kind == "$_ORNOT_":
            return others.get("B") != 0 if pin == "A" else others.get("A") != 1
        return True

    # Reset instances whose own registers are exempt
    exempt_prefixes = tuple(f"{instance}." for instance in instances)

    violations = []
    for reset_name, reset_bit in resets.items():
        # Cone of the reset, forward through gates
        reached = {reset_bit}
        queue = deque([reset_bit])
        while queue:
            bit = queue.popleft()
            for gate_name in readers[bit]:
                gate = gates[gate_name]
                if not any(x[0] == bit and passes(gate, p) for p, x in gate["connections"].items() if p != "Y"):
                    continue
                out = gate["connections"]["Y"][0]
                if out not in reached:
                    reached.add(out)
                    queue.append(out)

        # Values with the reset asserted and every other source unknown
        asserted = 0 if reset_name in ("rst_n", "presetn") else 1
        values = {reset_bit: asserted}
        values.update({b: v for b, v in fixed.items() if v is not None})

        def value(bit, stack=None):
            if bit == "0":
                return 0
            if bit == "1":
                return 1
            if not isinstance(bit, int):
                return None
            if bit in values:
                return values[bit]
            if bit not in reached:
                values[bit] = None
                return None
            # iterative evaluation to avoid deep recursion
            work = [bit]
            while work:
                top_bit = work[-1]
                if top_bit in values:
                    work.pop()
                    continue
                gate_name = drivers.get(top_bit)
                if gate_name is None or top_bit not in reached:
                    values[top_bit] = None
                    work.pop()
                    continue
                pins = gates[gate_name]["connections"]
                missing = [b[0] for p, b in pins.items() if p != "Y" and isinstance(b[0], int)
                           and b[0] not in values and b[0] in reached and b[0] in drivers]
                if missing:
                    work.extend(missing)
                    continue
                inputs = {}
                for p, b in pins.items():
                    if p == "Y":
                        continue
                    x = b[0]
                    if x == "0":
                        inputs[p] = 0
                    elif x == "1":
                        inputs[p] = 1
                    elif isinstance(x, int) and x in values:
                        inputs[p] = values[x]
                    else:
                        inputs[p] = None
                values[top_bit] = GATES[gates[gate_name]["type"]](inputs)
                work.pop()
            return values[bit]

        for cell_name, cell in sinks.items():
            pins = cell["connections"]
            touched = [p for p in sink_pins(cell) if any(isinstance(b, int) and b in reached for b in pins[p])]
            if not touched:
                continue
            if cell["type"].startswith("$_"):
                q_name = names.get(pins["Q"][0], cell_name)
                if q_name.startswith(exempt_prefixes):
                    continue
                nxt = flop_next(cell["type"], lambda p: value(pins[p][0]) if p in pins else None)
                if nxt is None:
                    violations.append(f"{reset_name}: register {q_name} takes the reset into {'/'.join(touched)}")
            else:
                for pin in touched:
                    for index, bit in enumerate(pins[pin]):
                        if isinstance(bit, int) and bit in reached and value(bit) is None:
                            violations.append(f"{reset_name}: {cell['type']} {cell_name} pin {pin}[{index}] "
                                              f"takes the reset as data")
        say(f"{reset_name}: reaches {len(reached)} nets")

    if violations:
        for line in sorted(set(violations)):
            say(f"VIOLATION {line}")
        say(f"{len(set(violations))} register or macro inputs take an asynchronously asserted reset as data")
    else:
        say("no register or macro input takes an asynchronously asserted reset as data")
    open(report_path, "w").write("\n".join(lines) + "\n")
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
