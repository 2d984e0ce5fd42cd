#!/usr/bin/env python3
"""Netlist steps of the mutant equivalence proofs, on the flattened harness as Yosys JSON."""

import argparse
import json
import re
import sys

GATE_CELLS = {"ICGx1_ASAP7_75t_R"}
RAM_CELLS = {"fakeram7_256x32", "fakeram_256x128"}
REFERENCE = "gold."
MUTANT = "gate."


def width_param(value):
    return format(value, "032b")


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.netnames = module["netnames"]
        self.next_bit = 2 + max(
            [b for net in self.netnames.values() for b in net["bits"] if isinstance(b, int)] +
            [b for cell in self.cells.values() for bits in cell["connections"].values()
             for b in bits if isinstance(b, int)] + [0])
        self.next_cell = 0

    def bits(self, count):
        first = self.next_bit
        self.next_bit += count
        return list(range(first, first + count))

    def add(self, kind, parameters, connections, directions, name=None):
        self.next_cell += 1
        cell_name = name or f"$formal${kind[1:]}${self.next_cell}"
        self.cells[cell_name] = {
            "hide_name": 1 if name is None else 0,
            "type": kind,
            "parameters": parameters,
            "attributes": {},
            "port_directions": directions,
            "connections": connections,
        }
        return cell_name

    def unary(self, kind, a, width=1):
        y = self.bits(width)
        self.add(kind, {"A_SIGNED": width_param(0), "A_WIDTH": width_param(len(a)),
                        "Y_WIDTH": width_param(width)},
                 {"A": a, "Y": y}, {"A": "input", "Y": "output"})
        return y

    def binary(self, kind, a, b, width=1):
        y = self.bits(width)
        self.add(kind, {"A_SIGNED": width_param(0), "A_WIDTH": width_param(len(a)),
                        "B_SIGNED": width_param(0), "B_WIDTH": width_param(len(b)),
                        "Y_WIDTH": width_param(width)},
                 {"A": a, "B": b, "Y": y}, {"A": "input", "B": "input", "Y": "output"})
        return y

    def equal(self, a, b):
        return self.binary("$eq", a, b)

    def both(self, a, b):
        return self.binary("$logic_and", a, b)

    def either(self, a, b):
        return self.binary("$logic_or", a, b)

    def invert(self, a):
        return self.unary("$logic_not", a)

    def register(self, d, clock):
        q = self.bits(len(d))
        self.add("$dff", {"CLK_POLARITY": width_param(1), "WIDTH": width_param(len(d))},
                 {"CLK": clock, "D": d, "Q": q}, {"CLK": "input", "D": "input", "Q": "output"})
        self.netnames[f"$formal$q${self.next_cell}"] = {"hide_name": 1, "bits": q,
                                                         "attributes": {"init": "0" * len(q)}}
        return q

    def free(self, bits):
        self.add("$anyseq", {"WIDTH": width_param(len(bits))}, {"Y": bits}, {"Y": "output"})

    def check(self, kind, a, name):
        self.add(kind, {}, {"A": a, "EN": ["1"]}, {"A": "input", "EN": "input"}, name=name)


def buffer_sources(netlist):
    source = {}
    for cell in netlist.cells.values():
        if cell["type"] in ("$buf", "$pos") and len(cell["connections"]["A"]) == len(cell["connections"]["Y"]):
            for a, y in zip(cell["connections"]["A"], cell["connections"]["Y"]):
                source[y] = a
    return source


def resolve(bit, source):
    seen = 0
    while bit in source and seen < 1000:
        bit = source[bit]
        seen += 1
    return bit


def ungate_clocks(netlist):
    """Turn each register on a gated clock into a register on the clock that holds its value.

    The gate's latch holds the enable while the clock is high, so a register behind it
    loads at exactly the clock edges at which the enable was 1 before the edge.
    """
    source = buffer_sources(netlist)
    converted = 0
    gates = [name for name, cell in netlist.cells.items() if cell["type"] in GATE_CELLS]
    pending = []
    for gate_name in gates:
        gate = netlist.cells.pop(gate_name)
        pins = gate["connections"]
        gated = resolve(pins["GCLK"][0], source)
        enable = pins["ENA"]
        if pins["SE"] != ["0"]:
            enable = netlist.either(pins["ENA"], pins["SE"])
        users = 0
        for name, cell in netlist.cells.items():
            clock = cell["connections"].get("CLK")
            if clock is None or resolve(clock[0], source) != gated:
                continue
            if cell["type"] not in ("$dff", "$adff"):
                sys.exit(f"prepare: {name} ({cell['type']}) behind clock gate {gate_name} is not handled")
            users += 1
            pending.append((cell, enable, pins["CLK"]))
        for name, cell in netlist.cells.items():
            for port, bits in cell["connections"].items():
                if port != "CLK" and cell["port_directions"].get(port) == "input":
                    if any(resolve(b, source) == gated for b in bits if isinstance(b, int)):
                        sys.exit(f"prepare: gated clock of {gate_name} reaches {name}.{port}")
        converted += users
    # the register keeps its value through a multiplexer while the enable is low
    for cell, enable, clock in pending:
        d = cell["connections"]["D"]
        q = cell["connections"]["Q"]
        held = netlist.bits(len(d))
        netlist.add("$mux", {"WIDTH": width_param(len(d))}, {"A": q, "B": d, "S": enable, "Y": held},
                    {"A": "input", "B": "input", "S": "input", "Y": "output"})
        cell["connections"]["D"] = held
        cell["connections"]["CLK"] = clock
    return len(gates), converted


def pair_memories(netlist, loose_pattern):
    """Replace every SRAM macro pair by read data that the pair's pins decide.

    By default every pin of the pair is asserted equal in every cycle, so the two macros
    see the same history and their read data is assumed equal. For loose pairs only
    writes are asserted equal, which keeps both contents equal, and read data is equal
    after a read of the same address in both copies and otherwise free, as the macro
    model leaves it unknown.
    """
    rams = {name: cell for name, cell in netlist.cells.items() if cell["type"] in RAM_CELLS}
    pairs = 0
    if not any(name.startswith(MUTANT) for name in rams):
        # one copy alone: its read data is free
        for name, cell in rams.items():
            del netlist.cells[name]
            netlist.free(cell["connections"]["rd_out"])
        return 0
    for name, reference in sorted(rams.items()):
        if not name.startswith(REFERENCE):
            continue
        local = name[len(REFERENCE):]
        twin_name = MUTANT + local
        mutant = rams.get(twin_name)
        if mutant is None:
            sys.exit(f"prepare: {name} has no twin in the mutant copy")
        del netlist.cells[name]
        del netlist.cells[twin_name]
        r = reference["connections"]
        m = mutant["connections"]
        netlist.free(r["rd_out"])
        netlist.free(m["rd_out"])
        same_data = netlist.equal(r["rd_out"], m["rd_out"])
        same_address = netlist.equal(r["addr_in"], m["addr_in"])
        same_write = netlist.both(same_address, netlist.equal(r["wd_in"], m["wd_in"]))
        if not (loose_pattern and re.search(loose_pattern, local)):
            same_pins = netlist.equal(r["ce_in"] + r["we_in"] + r["addr_in"] + r["wd_in"],
                                      m["ce_in"] + m["we_in"] + m["addr_in"] + m["wd_in"])
            netlist.check("$assert", same_pins, f"$formal$pins${local}")
            netlist.check("$assume", same_data, f"$formal$read${local}")
        else:
            write_r = netlist.both(r["ce_in"], r["we_in"])
            write_m = netlist.both(m["ce_in"], m["we_in"])
            read_r = netlist.both(r["ce_in"], netlist.invert(r["we_in"]))
            read_m = netlist.both(m["ce_in"], netlist.invert(m["we_in"]))
            common_read = netlist.register(netlist.both(netlist.both(read_r, read_m), same_address), r["clk"])
            netlist.check("$assume", netlist.either(netlist.invert(common_read), same_data),
                          f"$formal$read${local}")
            writes_agree = netlist.both(netlist.equal(write_r, write_m),
                                        netlist.either(netlist.invert(write_r), same_write))
            netlist.check("$assert", writes_agree, f"$formal$write${local}")
        pairs += 1
    leftover = [name for name in rams if not name.startswith((REFERENCE, MUTANT))]
    if leftover:
        sys.exit(f"prepare: SRAM outside both copies: {leftover[0]}")
    return pairs


def register_twins(netlist, exempt, merged=frozenset()):
    """Assert that every register bit of the reference copy equals its twin's."""
    drivers = {}
    for cell in netlist.cells.values():
        if cell["type"] in ("$dff", "$dffe", "$adff", "$adffe", "$dlatch"):
            for bit in cell["connections"]["Q"]:
                drivers[bit] = True
    names = {}
    for net_name, net in netlist.netnames.items():
        if net["hide_name"]:
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit in drivers:
                names.setdefault(net_name, []).append((index, bit))
    # a register seen under several names is exempt when any of them matches
    pattern = re.compile("|".join(exempt)) if exempt else None
    exempt_bits = set()
    for net_name, bits in names.items():
        for prefix in (REFERENCE, MUTANT):
            if pattern and net_name.startswith(prefix) and pattern.search(net_name[len(prefix):]):
                exempt_bits.update(bit for _, bit in bits)
    count = 0
    for net_name, bits in sorted(names.items()):
        if not net_name.startswith(REFERENCE):
            continue
        local = net_name[len(REFERENCE):]
        twin = netlist.netnames.get(MUTANT + local)
        if twin is None:
            continue
        if any(bit in exempt_bits for _, bit in bits):
            continue
        if any(twin["bits"][index] in exempt_bits for index, _ in bits):
            continue
        if all(twin["bits"][index] in merged for index, _ in bits):
            continue
        a = [bit for _, bit in bits]
        b = [twin["bits"][index] for index, _ in bits]
        netlist.check("$assert", netlist.equal(a, b), f"$formal$twin${local}")
        count += 1
    return count


def merge_twins(netlist, exempt):
    """Let the mutant copy read the reference copy's register wherever the two are twins.

    Each merged pair is asserted to take the same next value, which by induction from the
    equal start keeps the pair equal, so the merge changes nothing that can be reached.
    Registers with an asynchronous reset and the exempt ones stay apart.
    """
    q_of = {}
    for name, cell in netlist.cells.items():
        if cell["type"] == "$dff":
            for index, bit in enumerate(cell["connections"]["Q"]):
                q_of[bit] = (name, index)
    pattern = re.compile("|".join(exempt)) if exempt else None
    exempt_bits = set()
    for net_name, net in netlist.netnames.items():
        for prefix in (REFERENCE, MUTANT):
            if pattern and net_name.startswith(prefix) and pattern.search(net_name[len(prefix):]):
                exempt_bits.update(b for b in net["bits"] if isinstance(b, int))
    pairs = {}
    names = {}
    for net_name, net in sorted(netlist.netnames.items()):
        if net["hide_name"] or not net_name.startswith(REFERENCE):
            continue
        local = net_name[len(REFERENCE):]
        twin = netlist.netnames.get(MUTANT + local)
        if twin is None or len(twin["bits"]) != len(net["bits"]):
            continue
        for reference, mutant in zip(net["bits"], twin["bits"]):
            if reference in q_of and mutant in q_of and reference != mutant:
                if reference in exempt_bits or mutant in exempt_bits:
                    continue
                if mutant not in pairs:
                    pairs[mutant] = reference
                    names.setdefault(local, []).append(mutant)
    # next values of each pair, taken before any rewiring
    next_value = {}
    for mutant, reference in pairs.items():
        cell_m, index_m = q_of[mutant]
        cell_r, index_r = q_of[reference]
        next_value[mutant] = (netlist.cells[cell_r]["connections"]["D"][index_r],
                              netlist.cells[cell_m]["connections"]["D"][index_m])
    for name, cell in netlist.cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input":
                continue
            cell["connections"][port] = [pairs.get(b, b) if isinstance(b, int) else b for b in bits]
    for local, bits in names.items():
        a = [next_value[b][0] for b in bits]
        b = [next_value[b][1] for b in bits]
        netlist.check("$assert", netlist.equal(a, b), f"$formal$next${local}")
    return len(names), set(pairs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top", default="harness")
    parser.add_argument("--exempt", action="append", default=[],
                        help="regular expression of registers that may differ between the copies")
    parser.add_argument("--no-twins", action="store_true")
    parser.add_argument("--outputs-only", type=int, default=0,
                        help="drop the harness's assertions from this line on")
    parser.add_argument("--merge", action="store_true",
                        help="let the mutant read the reference's twin registers")
    parser.add_argument("--loose-memories", default="",
                        help="regular expression of SRAM instances whose idle pins may differ")
    args = parser.parse_args()

    design = json.load(open(args.input))
    netlist = Netlist(design["modules"][args.top])
    if args.outputs_only:
        # the search for a counterexample keeps the harness's output comparisons alone
        for name, cell in list(netlist.cells.items()):
            place = re.match(r"harness\.sv:(\d+)", cell.get("attributes", {}).get("src", ""))
            if cell["type"] == "$assert" and place and int(place.group(1)) >= args.outputs_only:
                del netlist.cells[name]
    gates, gated = ungate_clocks(netlist)
    pairs = pair_memories(netlist, args.loose_memories)
    if args.no_twins:
        twins = 0
    elif args.merge:
        twins, merged = merge_twins(netlist, args.exempt)
        twins += register_twins(netlist, args.exempt, merged)
    else:
        twins = register_twins(netlist, args.exempt)
    for kind in GATE_CELLS | RAM_CELLS:
        design["modules"].pop(kind, None)
    json.dump(design, open(args.output, "w"), indent=1)
    print(f"prepare: {gates} clock gates ({gated} registers), {pairs} SRAM pairs, {twins} register twins")


if __name__ == "__main__":
    main()
