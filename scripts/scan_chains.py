#!/usr/bin/env python3
"""Scan chain tracer"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import CellModels, Netlist, net_name  # noqa: E402

CLOCK_GATE_INPUT = "CLK"
CLOCK_GATE_OUTPUT = "GCLK"
FLOP_CLOCK = "CLK"
LATCH_PINS = {"CLK", "D", "Q"}


class ScanNetlist(Netlist):
    """Netlist whose instances of hardened blocks have their bus pins split into bits"""

    def __init__(self, path, blocks=None):
        self.blocks = blocks or {}
        self.port_bits = {}
        super().__init__(path)

    def read_ports(self, direction, words):
        super().read_ports(direction, words)
        if words and words[0] == "[":
            first, last = int(words[1]), int(words[3])
            step = 1 if last >= first else -1
            for word in words[5:]:
                if word != ",":
                    self.port_bits[word] = ["%s[%d]" % (word, bit) for bit in range(first, last + step, step)]

    def read_instance(self, words):
        super().read_instance(words)
        block = self.blocks.get(words[0])
        if block is None:
            return
        pins = self.instances[words[1]][1]
        for pin, expression in pin_expressions(words):
            bits = block.netlist.port_bits.get(pin)
            if bits is None:
                continue
            elements = concatenation(expression)
            if len(elements) != len(bits):
                continue
            for bit, element in zip(bits, elements):
                net = net_name(element)
                if net is not None:
                    pins[bit] = net


def pin_expressions(words):
    """Each named pin of an instance statement with the tokens of its expression"""
    position = 3
    while position < len(words) - 1:
        if words[position] != ".":
            position += 1
            continue
        pin = words[position + 1]
        depth = 0
        start = position + 3
        end = start
        while end < len(words):
            if words[end] == "(":
                depth += 1
            elif words[end] == ")":
                if depth == 0:
                    break
                depth -= 1
            end += 1
        yield pin, words[start:end]
        position = end + 1


def concatenation(expression):
    """Elements of a concatenation, most significant first, or the expression itself"""
    if not expression or expression[0] != "{" or expression[-1] != "}":
        return [expression]
    elements = [[]]
    depth = 0
    for word in expression[1:-1]:
        if word in ("{", "[", "("):
            depth += 1
        elif word in ("}", "]", ")"):
            depth -= 1
        if word == "," and depth == 0:
            elements.append([])
        else:
            elements[-1].append(word)
    return elements


class Block:
    """Chains of a hardened block, each from scan_in[c] to scan_out[c] of its instances"""

    def __init__(self, netlist, chains):
        self.netlist = netlist
        self.chains = chains


class Chain:
    def __init__(self):
        self.stages = []
        self.latches = []
        self.inverted = False
        self.length = 0


def index_loads(netlist, models):
    loads = {}
    for name, (master, pins) in netlist.instances.items():
        directions = models.pins.get(master, {})
        for pin, net in pins.items():
            if directions.get(pin, "input") == "input":
                loads.setdefault(net, []).append((name, pin))
    return loads


def index_drivers(netlist, models):
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        directions = models.pins.get(master, {})
        for pin, net in pins.items():
            if directions.get(pin) == "output" or (master.startswith("ICG") and pin == CLOCK_GATE_OUTPUT):
                drivers[net] = (name, pin)
    return drivers


def is_latch(models, master):
    return master not in models.sequential and set(models.pins.get(master, {})) == LATCH_PINS


def next_stage(netlist, models, loads, net, scan_out, blocks=None):
    """Scan inputs and the scan output reached from a net through repeaters, with their inversion"""
    blocks = blocks or {}
    reached = []
    seen = set()
    todo = [(net, False)]
    while todo:
        current, inverted = todo.pop()
        for alias in netlist.connected(current):
            if alias in seen:
                continue
            seen.add(alias)
            if alias == scan_out or (alias.startswith("scan_out[") and netlist.ports.get(alias) == "output"):
                reached.append(("port", alias, inverted))
            for name, pin in loads.get(alias, ()):
                master, pins = netlist.instances[name]
                if master in models.buffers and pin == models.buffers[master][0]:
                    output = pins.get(models.buffers[master][1])
                    if output is not None:
                        todo.append((output, inverted ^ models.buffers[master][2]))
                elif pin == "SI":
                    reached.append(("flop", name, inverted))
                elif pin == "D" and is_latch(models, master):
                    reached.append(("latch", name, inverted))
                elif master in blocks and pin.startswith("scan_in["):
                    reached.append(("block", (name, int(pin[8:-1])), inverted))
    return reached


def trace_chain(netlist, models, loads, chain, blocks=None):
    """Flops, block chains and lockup latches of one chain in shift order"""
    blocks = blocks or {}
    scan_in = "scan_in[%d]" % chain
    scan_out = "scan_out[%d]" % chain
    found = Chain()
    visited = set()
    net = scan_in
    while True:
        reached = next_stage(netlist, models, loads, net, scan_out, blocks)
        if len(reached) != 1:
            where = found.stages[-1] if found.stages else scan_in
            names = ", ".join(stage_name(name) for _, name, _ in reached) or "nothing"
            raise ValueError("chain %d: after %s the chain reaches %s" % (chain, stage_name(where), names))
        kind, name, through_inverter = reached[0]
        found.inverted ^= through_inverter
        if kind == "port" and name != scan_out:
            where = found.stages[-1] if found.stages else scan_in
            raise ValueError("chain %d: after %s the chain ends at %s" % (chain, stage_name(where), name))
        if kind == "port":
            return found
        if name in visited:
            raise ValueError("chain %d: loop at %s" % (chain, stage_name(name)))
        visited.add(name)
        master, pins = netlist.instances[name if kind != "block" else name[0]]
        if kind == "block":
            inner = blocks[master].chains.get(name[1])
            if inner is None:
                raise ValueError("chain %d: %s is not a traced chain" % (chain, stage_name(name)))
            found.stages.append(name)
            found.length += inner.length
            found.inverted ^= inner.inverted
            output = pins.get("scan_out[%d]" % name[1])
        elif kind == "latch":
            found.latches.append(name)
            output = pins.get("Q")
        else:
            found.stages.append(name)
            found.length += 1
            output = pins.get("QN", pins.get("Q"))
            found.inverted ^= "QN" in pins
        if output is None:
            raise ValueError("chain %d: %s has no output net" % (chain, stage_name(name)))
        net = output


def trace(netlist, models, loads, chain):
    """Flops of one chain of a netlist without blocks, and whether the chain inverts"""
    found = trace_chain(netlist, models, loads, chain)
    return found.stages, found.inverted


def stage_name(stage):
    if isinstance(stage, tuple):
        return "%s chain %d" % stage
    return stage


def clock_root(netlist, models, drivers, net, cache):
    """Input port or unknown driver that clocks a net, through repeaters and clock gates"""
    path = []
    root = None
    while root is None:
        if net in cache:
            root = cache[net]
            break
        path.append(net)
        aliases = netlist.connected(net)
        ports = [alias for alias in aliases if netlist.ports.get(alias) == "input"]
        driven = [drivers[alias] for alias in aliases if alias in drivers]
        if ports:
            root = ports[0]
        elif not driven:
            root = "undriven net %s" % net
        else:
            name, pin = driven[0]
            master, pins = netlist.instances[name]
            if master in models.buffers and pin == models.buffers[master][1]:
                net = pins.get(models.buffers[master][0])
            elif master.startswith("ICG"):
                net = pins.get(CLOCK_GATE_INPUT)
            else:
                root = "%s/%s" % (name, pin)
            if net is None:
                root = "%s without input" % name
    for step in path:
        cache[step] = root
    return root


def chain_clocks(netlist, models, drivers, blocks, chain, cache):
    """Clock ports of every stage of a chain"""
    clocks = set()
    for stage in chain.stages + chain.latches:
        if isinstance(stage, tuple):
            master, pins = netlist.instances[stage[0]]
            for port in blocks[master].chains[stage[1]].clocks:
                net = pins.get(port)
                clocks.add(clock_root(netlist, models, drivers, net, cache) if net else "open %s" % port)
        else:
            net = netlist.instances[stage][1].get(FLOP_CLOCK)
            clocks.add(clock_root(netlist, models, drivers, net, cache) if net else "no clock on %s" % stage)
    return clocks


def write_clock_gates(path, netlists, models, model):
    """Each clock gate of the netlists without a model becomes a copy of one model"""
    masters = sorted({master for netlist in netlists for master, _ in netlist.instances.values()
                      if master.startswith("ICG") and master not in models.pins and master != model})
    with open(path, "w") as out:
        out.write("// Clock gates of the netlist, each an instance of %s\n" % model)
        for master in masters:
            out.write("module %s (input CLK, input ENA, input SE, output GCLK);\n" % master)
            out.write("  %s u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n" % model)
            out.write("endmodule\n")
    print("Clock gate models: %d" % len(masters))


def trace_netlist(netlist, models, chains, blocks, faults):
    """Every chain of a netlist with its clocks, and the faults found on the way"""
    loads = index_loads(netlist, models)
    drivers = index_drivers(netlist, models)
    clock_cache = {}
    flops = {name: master for name, (master, _) in netlist.instances.items() if master in models.sequential}
    scan_flops = {name for name, master in flops.items() if "SI" in models.pins[master]}
    plain_flops = set(flops) - scan_flops
    block_chains = {(name, chain) for name, (master, _) in netlist.instances.items() if master in blocks
                    for chain in blocks[master].chains}
    print("Module %s: %d instances, %d scan flops, %d flops without scan, %d block chains" %
          (netlist.module, len(netlist.instances), len(scan_flops), len(plain_flops), len(block_chains)))

    # Trace each chain
    traced = {}
    chained = set()
    for chain in range(chains):
        try:
            found = trace_chain(netlist, models, loads, chain, blocks)
        except ValueError as fault:
            faults.append("%s: %s" % (netlist.module, fault))
            continue
        found.clocks = chain_clocks(netlist, models, drivers, blocks, found, clock_cache)
        traced[chain] = found
        chained.update(found.stages)
        if len(found.clocks) != 1:
            faults.append("%s: chain %d is clocked by %s" % (netlist.module, chain, " and ".join(sorted(found.clocks))))
        own = sum(1 for stage in found.stages if not isinstance(stage, tuple))
        passed = [stage_name(stage) for stage in found.stages if isinstance(stage, tuple)]
        print("Chain %d: %d flops%s%s, %s, clock %s" % (
            chain, found.length,
            " (%d own, through %s)" % (own, ", ".join(passed)) if passed else "",
            ", %d lockup latches" % len(found.latches) if found.latches else "",
            "inverting" if found.inverted else "not inverting", " and ".join(sorted(found.clocks))))

    # Check that the chains hold every flop and every block chain
    unchained = sorted(scan_flops - chained)
    if unchained:
        faults.append("%s: %d scan flops on no chain, first %s" % (netlist.module, len(unchained), unchained[0]))
    if plain_flops:
        faults.append("%s: %d flops without scan, first %s" %
                      (netlist.module, len(plain_flops), sorted(plain_flops)[0]))
    missed = sorted(block_chains - chained)
    if missed:
        faults.append("%s: %d block chains on no chain, first %s" %
                      (netlist.module, len(missed), stage_name(missed[0])))
    print("Chained flops: %d of %d, block chains: %d of %d" % (
        len(chained & scan_flops), len(scan_flops) + len(plain_flops), len(chained & block_chains), len(block_chains)))
    return traced


def chain_count(netlist):
    return len([port for port in netlist.ports if port.startswith("scan_in[")])


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a gate netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", action="append", required=True, help="Verilog models of the cells")
    parser.add_argument("--block", action="append", default=[],
                        help="netlist of a hardened block instantiated in the netlist, traced first")
    parser.add_argument("--chains", type=int, help="chains of the netlist; by default the width of scan_in")
    parser.add_argument("--plusargs", help="file for the shift bench: length, inversion and clock of each chain")
    parser.add_argument("--clock-gates", help="file for models of the clock gates that the cell models lack")
    parser.add_argument("--clock-gate-model", default="ICGx1_ASAP7_75t_L", help="clock gate model they instantiate")
    args = parser.parse_args()

    models = CellModels(args.cells)
    faults = []

    # Trace the blocks
    blocks = {}
    for path in args.block:
        print("Reading block %s" % path)
        netlist = ScanNetlist(path)
        traced = trace_netlist(netlist, models, chain_count(netlist), {}, faults)
        for found in traced.values():
            found.clocks = {clock for clock in found.clocks if clock in netlist.ports}
        blocks[netlist.module] = Block(netlist, traced)
        models.pins[netlist.module] = netlist.ports

    # Trace the netlist through its blocks
    print("Reading %s" % args.netlist)
    netlist = ScanNetlist(args.netlist, blocks)
    chains = args.chains if args.chains is not None else chain_count(netlist)
    traced = trace_netlist(netlist, models, chains, blocks, faults)

    if args.clock_gates:
        write_clock_gates(args.clock_gates, [netlist] + [block.netlist for block in blocks.values()],
                          models, args.clock_gate_model)
    if args.plusargs:
        plusargs = []
        for chain in range(chains):
            found = traced.get(chain)
            clock = min(found.clocks) if found else "none"
            plusargs.append("+length%d=%d +inverted%d=%d +clock%d=%s" % (
                chain, found.length if found else 0, chain, int(found.inverted) if found else 0, chain, clock))
        with open(args.plusargs, "w") as out:
            out.write(" ".join(plusargs) + "\n")
    for fault in faults:
        print("FAULT %s" % fault)
    if faults:
        print("SCAN TRACE FAIL")
        return 1
    print("SCAN TRACE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
