#!/usr/bin/env python3
"""Scan chain tracer"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import CellModels, Netlist  # noqa: E402


def index_loads(netlist, models):
    loads = {}
    for name, (master, pins) in netlist.instances.items():
        directions = models.pins.get(master, {})
        for pin, net in pins.items():
            if directions.get(pin, "input") == "input":
                loads.setdefault(net, []).append((name, pin))
    return loads


def next_stage(netlist, models, loads, net, scan_out):
    """Scan inputs and the scan output reached from a net through repeaters, with their inversion"""
    reached = []
    seen = set()
    todo = [(net, False)]
    while todo:
        current, inverted = todo.pop()
        for alias in netlist.connected(current):
            if alias in seen:
                continue
            seen.add(alias)
            if alias == scan_out:
                reached.append(("port", alias, inverted))
            for name, pin in loads.get(alias, ()):
                master, pins = netlist.instances[name]
                if master in models.buffers and pin == models.buffers[master][0]:
                    output = pins.get(models.buffers[master][1])
                    if output is not None:
                        todo.append((output, inverted ^ models.buffers[master][2]))
                elif pin == "SI":
                    reached.append(("flop", name, inverted))
    return reached


def trace(netlist, models, loads, chain):
    scan_in = "scan_in[%d]" % chain
    scan_out = "scan_out[%d]" % chain
    flops = []
    inverted = False
    net = scan_in
    while True:
        reached = next_stage(netlist, models, loads, net, scan_out)
        if len(reached) != 1:
            where = flops[-1] if flops else scan_in
            found = ", ".join(name for _, name, _ in reached) or "nothing"
            raise ValueError("chain %d: after %s the chain reaches %s" % (chain, where, found))
        kind, name, through_inverter = reached[0]
        inverted ^= through_inverter
        if kind == "port":
            return flops, inverted
        if name in flops:
            raise ValueError("chain %d: loop at %s" % (chain, name))
        flops.append(name)
        master, pins = netlist.instances[name]
        output = pins.get("QN", pins.get("Q"))
        if output is None:
            raise ValueError("chain %d: %s has no output net" % (chain, name))
        inverted ^= "QN" in pins
        net = output


def write_clock_gates(path, netlist, models, model):
    """Each clock gate of the netlist without a model becomes a copy of one model"""
    masters = sorted({master for master, _ in netlist.instances.values()
                      if master.startswith("ICG") and master not in models.pins and master != model})
    with open(path, "w") as out:
        out.write("// Clock gates of the netlist, each an instance of %s\n" % model)
        for master in masters:
            out.write("module %s (input CLK, input ENA, input SE, output GCLK);\n" % master)
            out.write("  %s u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n" % model)
            out.write("endmodule\n")
    print("Clock gate models: %d" % len(masters))


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a gate netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", action="append", required=True, help="Verilog models of the cells")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--plusargs", help="file for the shift bench: length and inversion of each chain")
    parser.add_argument("--clock-gates", help="file for models of the clock gates that the cell models lack")
    parser.add_argument("--clock-gate-model", default="ICGx1_ASAP7_75t_L", help="clock gate model they instantiate")
    args = parser.parse_args()

    # Read netlist and cell pins
    print("Reading %s" % args.netlist)
    netlist = Netlist(args.netlist)
    models = CellModels(args.cells)
    loads = index_loads(netlist, models)
    flops = {name: master for name, (master, _) in netlist.instances.items() if master in models.sequential}
    scan_flops = {name for name, master in flops.items() if "SI" in models.pins[master]}
    plain_flops = set(flops) - scan_flops
    print("Module %s: %d instances, %d scan flops, %d flops without scan" %
          (netlist.module, len(netlist.instances), len(scan_flops), len(plain_flops)))

    # Trace each chain
    faults = []
    chained = set()
    plusargs = []
    for chain in range(args.chains):
        try:
            flops, inverted = trace(netlist, models, loads, chain)
        except ValueError as fault:
            faults.append(str(fault))
            plusargs.append("+length%d=0 +inverted%d=0" % (chain, chain))
            continue
        chained.update(flops)
        print("Chain %d: %d flops, %s" % (chain, len(flops), "inverting" if inverted else "not inverting"))
        plusargs.append("+length%d=%d +inverted%d=%d" % (chain, len(flops), chain, int(inverted)))

    # Check that the chains hold every flop
    unchained = sorted(scan_flops - chained)
    if unchained:
        faults.append("%d scan flops on no chain, first %s" % (len(unchained), unchained[0]))
    if plain_flops:
        faults.append("%d flops without scan, first %s" % (len(plain_flops), sorted(plain_flops)[0]))
    print("Chained flops: %d of %d" % (len(chained), len(scan_flops) + len(plain_flops)))

    if args.clock_gates:
        write_clock_gates(args.clock_gates, netlist, models, args.clock_gate_model)
    if args.plusargs:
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
