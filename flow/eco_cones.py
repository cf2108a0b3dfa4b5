#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_cones.py   Register fan-in cones for the functional ECO
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)|^fakeregfile")
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)


def plain(name):
    """Verilog identifier to the form without escape and spaces."""
    name = re.sub(r"\s+", "", name)
    return name[1:] if name.startswith("\\") else name


SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d$")
CELL_FUNCTION = re.compile(r"^(.*?)x\d+(p\d+)?f?_ASAP7")


def cell_function(master):
    match = CELL_FUNCTION.match(master)
    return match.group(1) if match else master


class Signatures:
    """Structural signatures of nets, shared by both netlists.

    A net's signature is its driver's function over the signatures of the
    driver's inputs, down to register outputs and ports. Buffers pass their
    input's signature on, so repair buffers of the layout do not hide a match.
    """

    def __init__(self):
        self.table = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def of(self, netlist, net, memo, in_layout=None):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in netlist.inputs:
                memo[current] = self.intern(("port", current))
                stack.pop()
                continue
            if current not in netlist.driver:
                memo[current] = self.intern(("open", netlist.path, current))
                stack.pop()
                continue
            inst, pin = netlist.driver[current]
            if netlist.sequential(inst):
                memo[current] = self.intern(("register", register_key(inst), pin))
                stack.pop()
                continue
            inputs = [(name, value) for name, value in sorted(netlist.pins[inst].items())
                      if name not in OUTPUT_PINS]
            waiting = [value for _, value in inputs if value not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            function = cell_function(netlist.master[inst])
            if function.startswith("BUF") and len(inputs) == 1:
                memo[current] = memo[inputs[0][1]]
            elif SYMMETRIC.match(function):
                memo[current] = self.intern((function, pin, tuple(sorted(memo[value] for _, value in inputs))))
            else:
                memo[current] = self.intern((function, pin, tuple((name, memo[value]) for name, value in inputs)))
            stack.pop()
        return memo[net]


def register_key(name):
    """Register name without the suffix of the inferred flop type."""
    return name.split("$")[0]


def db_name(verilog_name):
    """Name of an instance in the layout database, brackets escaped."""
    name = re.sub(r"\s+", "", verilog_name)
    if name.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", name[1:])
    return name


class Netlist:
    def __init__(self, path, traced=True):
        text = open(path).read()
        if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
            sys.exit(f"{path} is not a single flat module")
        if traced and re.search(r"^\s*assign\b", text, re.M):
            sys.exit(f"{path} holds assign statements, which the tracer does not follow")
        self.path = path
        self.inputs, self.outputs = set(), set()
        for direction, _, high, low, names in PORT.findall(text):
            for name in names.split(","):
                name = name.strip()
                bits = [name] if not high else [f"{name}[{bit}]" for bit in
                                                range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                (self.inputs if direction == "input" else self.outputs).update(bits)
        self.master, self.pins, self.driver = {}, {}, {}
        self.verilog = {}
        for master, name, body in STATEMENT.findall(text):
            if master in ("module", "input", "output", "inout", "wire"):
                continue
            key = plain(name)
            self.master[key] = master
            self.verilog[key] = name
            self.pins[key] = {pin: plain(net) for pin, net in CONNECTION.findall(body) if net.strip()}
            for pin, net in self.pins[key].items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (key, pin)

    def sequential(self, inst):
        return bool(SEQUENTIAL.match(self.master[inst]))

    def registers(self, pattern):
        return sorted(inst for inst in self.master if self.sequential(inst) and re.fullmatch(pattern, inst))

    def cone(self, register, pin="D", boundary=None):
        """Gates and leaves behind one pin of a register."""
        gates, leaves, seen = [], set(), set()
        stack = [self.pins[register][pin]]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                sys.exit(f"{self.path}: constant {net} in the cone of {register}")
            if net in self.inputs:
                leaves.add(net)
                continue
            if net not in self.driver:
                sys.exit(f"{self.path}: net {net} in the cone of {register} has no driver")
            inst, _ = self.driver[net]
            if self.sequential(inst) or (boundary and re.fullmatch(boundary, inst)):
                leaves.add(net)
                continue
            if inst not in gates:
                gates.append(inst)
            for gate_pin, input_net in self.pins[inst].items():
                if gate_pin not in OUTPUT_PINS:
                    stack.append(input_net)
        return gates, leaves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco-netlist", required=True)
    parser.add_argument("--base-synth", required=True)
    parser.add_argument("--base-layout", required=True)
    parser.add_argument("--changed", required=True, help="pattern of registers whose cone changed")
    parser.add_argument("--added", required=True, help="pattern of the new registers")
    parser.add_argument("--clock-references", required=True,
                        help="pattern of the layout's registers whose clock leaves the new ones share")
    parser.add_argument("--boundary", required=True,
                        help="pattern of the wrapper cells that end a cone, taken from the layout as they are")
    parser.add_argument("--edit", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    eco = Netlist(args.eco_netlist)
    base = Netlist(args.base_synth)
    layout = Netlist(args.base_layout, traced=False)

    # Registers pair by name, since the suffix of the flop type may differ
    # between two runs of synthesis.
    in_layout = {register_key(inst): inst for inst in layout.master if layout.sequential(inst)}
    in_base = {register_key(inst): inst for inst in base.master if base.sequential(inst)}
    added = eco.registers(args.added)
    changed = eco.registers(args.changed)
    if not added or not changed:
        sys.exit("no register matches the new or changed patterns")
    for register in added:
        if register_key(register) in in_layout:
            sys.exit(f"new register {register} is already in {args.base_layout}")
    for register in changed:
        if register_key(register) not in in_layout or register_key(register) not in in_base:
            sys.exit(f"changed register {register} is missing from the base netlists")
    unknown = [inst for inst in eco.master if eco.sequential(inst)
               and register_key(inst) not in in_layout and inst not in added]
    if unknown:
        sys.exit(f"registers of the ECO netlist in no list and not in the layout: {unknown[:5]}")

    def layout_register(register):
        return db_name(layout.verilog[in_layout[register_key(register)]])

    # New cones
    gates, leaves = [], set()
    for register in added + changed:
        for pin in eco.pins[register]:
            if pin in ("D", "RESETN", "SETN"):
                cone_gates, cone_leaves = eco.cone(register, pin, args.boundary)
                gates += [gate for gate in cone_gates if gate not in gates]
                leaves |= cone_leaves

    # Shared logic
    # A cone net whose structure a gate of the layout already computes is
    # taken from that gate, so only the logic that the change needs is copied
    # and the copy does not load far registers with long wires.
    signatures, layout_memo, eco_memo = Signatures(), {}, {}
    existing = {}
    for net, (inst, pin) in layout.driver.items():
        if layout.sequential(inst) or cell_function(layout.master[inst]).startswith(("BUF", "TIE")):
            continue
        signature = signatures.of(layout, net, layout_memo)
        existing.setdefault(signature, (inst, pin))
    shared = {}
    for gate in gates:
        for pin, net in eco.pins[gate].items():
            if pin in OUTPUT_PINS:
                match = existing.get(signatures.of(eco, net, eco_memo))
                if match:
                    shared[net] = match

    kept, leaves = [], set()
    for register in added + changed:
        for pin in eco.pins[register]:
            if pin not in ("D", "RESETN", "SETN"):
                continue
            stack = [eco.pins[register][pin]]
            while stack:
                net = stack.pop()
                if net in shared or net in eco.inputs or eco.sequential(eco.driver[net][0]) \
                        or re.fullmatch(args.boundary, eco.driver[net][0]):
                    leaves.add(net)
                    continue
                gate = eco.driver[net][0]
                if gate in kept:
                    continue
                kept.append(gate)
                stack += [value for name, value in eco.pins[gate].items() if name not in OUTPUT_PINS]

    # Old cones
    old_gates = []
    for register in changed:
        for gate in base.cone(in_base[register_key(register)], boundary=args.boundary)[0]:
            if gate not in old_gates:
                old_gates.append(gate)

    # Names in the layout
    net_names, used = {}, set(layout.master) | set(layout.driver)

    def new_name(kind, name):
        candidate = f"eco_{kind}_" + re.sub(r"\W", "_", name).strip("_")
        while candidate in used:
            candidate += "_"
        used.add(candidate)
        return candidate

    def net_of(net):
        if net not in net_names:
            net_names[net] = new_name("net", net)
        return net_names[net]

    lines = [f"# Generated by flow/eco_cones.py from {args.eco_netlist} and {args.base_layout}",
             f"# {len(kept)} of {len(gates)} cone gates copied, {len(gates) - len(kept)} found in the layout, "
             f"{len(added)} new registers, {len(changed)} changed registers",
             ""]

    lines.append("# Cone leaves")
    for net in sorted(leaves):
        if net in shared:
            inst, pin = shared[net]
            lines.append(f"eco_leaf_gate     {net_of(net)} {{{db_name(layout.verilog[inst])}}} {pin}")
            continue
        if net in eco.inputs:
            lines.append(f"eco_leaf_port     {net_of(net)} {{{net}}}")
            continue
        inst, pin = eco.driver[net]
        # The two syntheses may map a wrapper's output gate to different
        # cells, so the gate is matched by name, and the equivalence checks
        # of sign-off judge the function.
        if re.fullmatch(args.boundary, inst):
            if inst not in layout.master or layout.sequential(inst):
                sys.exit(f"wrapper gate {inst} is not in {args.base_layout}")
            lines.append(f"eco_leaf_gate     {net_of(net)} {{{db_name(layout.verilog[inst])}}} {pin}")
            continue
        if inst in added:
            continue
        if register_key(inst) not in in_layout:
            sys.exit(f"leaf register {inst} is not in {args.base_layout}")
        lines.append(f"eco_leaf_register {net_of(net)} {{{layout_register(inst)}}} {pin}")

    lines += ["", "# New registers"]
    for register in added:
        pins = " ".join(f"{pin} {net_of(net)}" for pin, net in sorted(eco.pins[register].items())
                        if pin != "CLK")
        lines.append(f"eco_register {{{db_name(eco.verilog[register])}}} {eco.master[register]} {{{pins}}}")

    lines += ["", "# Clock leaves of the new registers"]
    references = [inst for inst in eco.registers(args.clock_references) if register_key(inst) in in_layout]
    for register in added:
        clock = eco.pins[register].get("CLK")
        sharing = [layout_register(inst) for inst in references if eco.pins[inst].get("CLK") == clock]
        if not sharing:
            sys.exit(f"no reference register shares the clock of {register}")
        lines.append(f"eco_clock {{{db_name(eco.verilog[register])}}} {{{' '.join('{' + name + '}' for name in sharing)}}}")

    lines += ["", "# Cone gates"]
    for gate in kept:
        pins = " ".join(f"{pin} {net_of(net)}" for pin, net in sorted(eco.pins[gate].items()))
        lines.append(f"eco_gate {new_name('cell', gate)} {eco.master[gate]} {{{pins}}}")

    lines += ["", "# Changed registers take their new data"]
    for register in changed:
        lines.append(f"eco_data {{{layout_register(register)}}} {net_of(eco.pins[register]['D'])}")

    open(args.edit, "w").write("\n".join(lines) + "\n")

    # Counts
    new_masters = Counter(eco.master[gate] for gate in gates)
    report = [f"# ECO cone counts, written by flow/eco_cones.py",
              f"synthesis_added_gates      {len(gates)}",
              f"synthesis_added_registers  {len(added)}",
              f"synthesis_added            {len(gates) + len(added)}",
              f"synthesis_removed          {len(old_gates)}",
              f"cone_leaves                {len(leaves)}",
              f"cone_gates_copied          {len(kept)}",
              f"cone_nets_shared           {len(shared)}",
              f"changed_registers          {len(changed)}",
              "# new gates by cell: " + ", ".join(f"{m} {n}" for m, n in sorted(new_masters.items()))]
    open(args.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
