#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys

ICG_TYPE = "ICGx1_ASAP7_75t_R"
LOGIC_TYPES = {"$_AND_", "$_OR_", "$_XOR_", "$_MUX_", "$_NOT_", "$_XNOR_", "$_NAND_", "$_NOR_",
               "$_ANDNOT_", "$_ORNOT_", "$_BUF_"}


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.next_bit = 1 + max(
            [b for net in module["netnames"].values() for b in net["bits"] if isinstance(b, int)]
            + [b for port in module["ports"].values() for b in port["bits"] if isinstance(b, int)])
        self.count = 0

    def new_bit(self):
        self.next_bit += 1
        return self.next_bit

    def add(self, kind, **ports):
        out = self.new_bit()
        name = f"$formal${self.count}"
        self.count += 1
        directions = {port: "input" for port in ports}
        output = "Q" if kind == "$_DFF_P_" else "Y"
        directions[output] = "output"
        connections = {port: [bit] for port, bit in ports.items()}
        connections[output] = [out]
        self.cells[name] = {"hide_name": 1, "type": kind, "parameters": {}, "attributes": {},
                            "port_directions": directions, "connections": connections}
        return out

    def reduce_or(self, bits):
        bits = list(bits)
        if not bits:
            return "0"
        while len(bits) > 1:
            pairs = [self.add("$_OR_", A=bits[i], B=bits[i + 1]) for i in range(0, len(bits) - 1, 2)]
            if len(bits) % 2:
                pairs.append(bits[-1])
            bits = pairs
        return bits[0]


def register_names(module):
    """Every public name of each bit, the deepest first."""
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name", 0):
            continue
        width = len(net["bits"])
        offset = int(net.get("offset", 0))
        upto = net.get("upto", 0)
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                position = offset + (width - 1 - index if upto else index)
                label = f"{name}[{position}]" if width > 1 or offset else name
                names.setdefault(bit, []).append(label)
    for labels in names.values():
        labels.sort(key=lambda label: (-label.count("."), len(label), label))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("miter", help="flattened miter netlist (JSON, fine-grained cells)")
    parser.add_argument("product", help="output netlist (JSON)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--region", action="append", default=[],
                        help="gate register names (glob, without 'gate.') kept apart from gold")
    parser.add_argument("--share", action="append", default=[],
                        help="net (without 'gate.') that gate takes from gold, its equality an obligation")
    parser.add_argument("--cut", action="append", default=[],
                        help="net (without 'gate.') that both copies take from one free input")
    parser.add_argument("--report", help="list of shared and separate registers")
    args = parser.parse_args()

    design = json.load(open(args.miter))
    module = design["modules"][args.top]
    net = Netlist(module)
    cells = module["cells"]
    clock = module["ports"][args.clock]["bits"][0]

    for name in [name for name, cell in cells.items() if cell["type"] == "$scopeinfo"]:
        del cells[name]

    # CLOCK GATES TO ENABLES
    # The gate cell opens on its enable or its test enable, sampled while the clock is low, so a
    # register behind it is a register on the clock that loads only then.
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] == ICG_TYPE:
            con = cell["connections"]
            gates[con["GCLK"][0]] = (con["CLK"][0], con["ENA"][0], con["SE"][0])
            del cells[name]
    enables = {}
    for name, cell in list(cells.items()):
        kind = cell["type"]
        if kind == "$_DFF_P_":
            con = cell["connections"]
            source = con["C"][0]
            if source in gates:
                gate_clock, enable, test_enable = gates[source]
                if gate_clock != clock:
                    sys.exit(f"product: {name} is behind a gate on another clock")
                if source not in enables:
                    enables[source] = net.add("$_OR_", A=enable, B=test_enable)
                con["D"] = [net.add("$_MUX_", A=con["Q"][0], B=con["D"][0], S=enables[source])]
                con["C"] = [clock]
            elif source != clock:
                sys.exit(f"product: {name} has a clock that is neither {args.clock} nor gated")
        elif kind not in LOGIC_TYPES:
            sys.exit(f"product: cell {name} of type {kind} is not supported")
    for cell in cells.values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "input" and cell["type"] != "$_DFF_P_":
                if any(bit in gates for bit in bits):
                    sys.exit("product: a gated clock drives logic")

    # REGISTERS BY NAME
    names = register_names(module)
    flops = {}
    aliases = {}
    own = []
    for name, cell in cells.items():
        if cell["type"] != "$_DFF_P_":
            continue
        q = cell["connections"]["Q"][0]
        labels = names.get(q)
        if not labels:
            sys.exit(f"product: register {name} has no public name")
        side, _, path = labels[0].partition(".")
        aliases[(side, path)] = [label.partition(".")[2] for label in labels
                                 if label.partition(".")[0] == side]
        if side in ("gold", "gate"):
            if (side, path) in flops:
                sys.exit(f"product: two registers named {label}")
            flops[(side, path)] = name
        else:
            own.append(name)

    def matches(path, pattern):
        return any(fnmatch.fnmatchcase(label, pattern)
                   or fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", label), pattern)
                   for label in aliases[("gate", path)])

    # SHARED REGISTERS
    # A gate register outside the region is replaced by its gold partner, and the equality of
    # their next states becomes an obligation. While every obligation holds, the real copy runs
    # through the same states, so the solver only follows the registers that can differ.
    substitute = {}
    obligations = []
    separate = []
    unmatched_region = set(args.region)
    # A register's deepest name can differ between the copies where the mutation turns a net
    # into an alias of the register, so partners are found through any name they share.
    gold_names = {}
    for (side, path) in flops:
        if side == "gold":
            for label in aliases[(side, path)]:
                gold_names.setdefault(label, path)
    partners = {}
    for (side, path) in sorted(flops):
        if side != "gate":
            continue
        partner_path = next((gold_names[label] for label in aliases[(side, path)] if label in gold_names), None)
        if partner_path is None:
            sys.exit(f"product: gate register {path} has no gold partner")
        if partner_path in partners.values():
            other = next(key for key, value in partners.items() if value == partner_path)
            sys.exit(f"product: gold register {partner_path} has two gate partners, {other} and {path}")
        partners[path] = partner_path

    for (side, path), name in sorted(flops.items()):
        if side != "gate":
            continue
        partner = flops[("gold", partners[path])]
        hits = [pattern for pattern in args.region if matches(path, pattern)]
        if hits:
            separate.append(path)
            unmatched_region.difference_update(hits)
            continue
        gate_cell = cells.pop(name)
        gold_cell = cells[partner]
        substitute[gate_cell["connections"]["Q"][0]] = gold_cell["connections"]["Q"][0]
        obligations.append((path, gate_cell["connections"]["D"][0], gold_cell["connections"]["D"][0]))
    if unmatched_region:
        sys.exit(f"product: region patterns match no register: {sorted(unmatched_region)}")
    # A register that the mutation leaves without a reader is gone from the copy.
    unused = sorted(path for side, path in flops if side == "gold" and path not in partners.values())
    if unused:
        print(f"product: {len(unused)} registers of the design have no copy: {', '.join(unused[:8])}")

    # SHARED AND CUT NETS
    # A shared net of gate is driven from gold in the product, and its own driver only feeds the
    # obligation. A cut net of both copies becomes one free input, which can only add behaviour.
    drivers = {}
    for cell in cells.values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "output":
                for index, bit in enumerate(bits):
                    drivers[bit] = (cell, port, index)

    def net_bits(side, path):
        net = module["netnames"].get(f"{side}.{path}")
        if net is None:
            sys.exit(f"product: no net named {side}.{path}")
        return net["bits"]

    cut_inputs = []
    for path in args.share + args.cut:
        for gate_bit, gold_bit in zip(net_bits("gate", path), net_bits("gold", path)):
            if not isinstance(gate_bit, int) or gate_bit == gold_bit:
                continue
            if substitute.get(gate_bit) == gold_bit and path in args.cut and gold_bit in drivers:
                cell, port, index = drivers[gold_bit]
                cell["connections"][port][index] = net.new_bit()
                cut_inputs.append(gold_bit)
                continue
            if gate_bit not in drivers or (path in args.cut and gold_bit not in drivers):
                sys.exit(f"product: net {path} is not driven by logic")
            cell, port, index = drivers[gate_bit]
            own_bit = net.new_bit()
            cell["connections"][port][index] = own_bit
            substitute[gate_bit] = gold_bit
            if path in args.share:
                obligations.append((f"net {path}", own_bit, gold_bit))
            else:
                cell, port, index = drivers[gold_bit]
                cell["connections"][port][index] = net.new_bit()
                cut_inputs.append(gold_bit)

    for cell in cells.values():
        for port, bits in cell["connections"].items():
            cell["connections"][port] = [substitute.get(bit, bit) for bit in bits]
    for netname in module["netnames"].values():
        netname["bits"] = [substitute.get(bit, bit) for bit in netname["bits"]]
    obligations = [(path, substitute.get(d_gate, d_gate), substitute.get(d_gold, d_gold))
                   for path, d_gate, d_gold in obligations]

    # ONE ARBITRARY START FOR BOTH COPIES
    started = net.new_bit()
    cells["$formal$started"] = {"hide_name": 1, "type": "$_DFF_P_", "parameters": {}, "attributes": {},
                                "port_directions": {"C": "input", "D": "input", "Q": "output"},
                                "connections": {"C": [clock], "D": ["1"], "Q": [started]}}
    module["netnames"]["formal_started"] = {"hide_name": 0, "bits": [started], "attributes": {"init": "0"}}
    start_bits = {}
    start_inputs = []
    for (side, path), name in sorted(flops.items()):
        if name not in cells:
            continue
        cell = cells[name]
        q = cell["connections"]["Q"][0]
        if side == "gate":
            path = partners[path]
        if path not in start_bits:
            start_bits[path] = net.new_bit()
            start_inputs.append(start_bits[path])
        raw = net.new_bit()
        cell["connections"]["Q"] = [raw]
        mux = f"$formal$start${side}${path}"
        cells[mux] = {"hide_name": 1, "type": "$_MUX_", "parameters": {}, "attributes": {},
                      "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                      "connections": {"A": [start_bits[path]], "B": [raw], "S": [started], "Y": [q]}}
        module["netnames"][f"formal_raw.{side}.{path}"] = {"hide_name": 0, "bits": [raw],
                                                           "attributes": {"init": "0"}}

    # OBLIGATIONS AND THE BAD OUTPUT
    ports = module["ports"]
    differ = ports.pop("differ")["bits"][0]
    valid = ports.pop("valid")["bits"][0]
    mismatch = [net.add("$_XOR_", A=d_gate, B=d_gold) for _, d_gate, d_gold in obligations
                if d_gate != d_gold]
    state_bad = net.reduce_or(mismatch)
    bad = net.add("$_AND_", A=valid, B=net.add("$_OR_", A=differ, B=state_bad))
    for port in [name for name, port in ports.items() if port["direction"] == "output"]:
        del ports[port]
    ports["formal_start"] = {"direction": "input", "bits": start_inputs}
    if cut_inputs:
        ports["formal_cut"] = {"direction": "input", "bits": cut_inputs}
    ports["bad"] = {"direction": "output", "bits": [bad]}
    module["netnames"]["formal_start"] = {"hide_name": 0, "bits": start_inputs, "attributes": {}}
    module["netnames"]["bad"] = {"hide_name": 0, "bits": [bad], "attributes": {}}

    json.dump(design, open(args.product, "w"))
    shared = len(obligations)
    groups = sorted(set(re.sub(r"\[\d+\]$", "", path) for path in separate))
    listed = ", ".join(groups) if len(groups) <= 16 else f"{len(groups)} groups"
    print(f"product: {shared} shared registers, {len(separate)} separate ({listed}), "
          f"{len(own)} of the environment, {len(start_inputs)} start bits")
    if args.report:
        with open(args.report, "w") as out:
            for path in sorted(separate):
                out.write(f"separate {path}\n")
            for path, _, _ in obligations:
                out.write(f"shared {path}\n")


if __name__ == "__main__":
    main()
