#!/usr/bin/env python3
"""Power ratios of the routed slices and top"""

import argparse
import glob
import json
import os
import re
import sys

import gate_netlist

WORKLOADS = ("workload", "quarter", "idle")
SLICES = 8
GATE_PATTERN = re.compile(r"^\s*(ICG\w+)\s", re.M)
FIGURE_PATTERN = re.compile(r"^FIGURE (\S+) (\S+)", re.M)
ENABLE_PATTERN = re.compile(r"^SRAM ENABLES slice (\d+) checked (\d+) asserted (\d+) (\S+)", re.M)


def fail(message):
    print("POWER RATIOS FAIL: %s" % message)
    sys.exit(1)


# ---------------------------------------------------------------------------
# Simulation files
# ---------------------------------------------------------------------------

def connection(words):
    """Bits of one pin's connection, most significant first; None for a constant"""
    if words and words[0] == "{" and words[-1] == "}":
        bits = []
        element = []
        for word in words[1:-1] + [","]:
            if word == ",":
                bits += connection(element)
                element = []
            else:
                element.append(word)
        return bits
    return [gate_netlist.net_name(words)]


def read_slice(path):
    """Ports, and each instance's master and pin nets, of the slice netlist"""
    ports = []
    instances = []
    for statement in gate_netlist.statements(path):
        if not statement:
            continue
        head = statement[0]
        if head in ("input", "output", "inout"):
            words = statement[1:]
            width = None
            if words and words[0] == "[":
                width = (int(words[1]), int(words[3]))
                words = words[5:]
            for word in words:
                if word == ",":
                    continue
                if width is None:
                    ports.append(word)
                else:
                    ports += ["%s[%d]" % (word, bit) for bit in range(min(width), max(width) + 1)]
        elif len(statement) > 3 and statement[2] == "(" and head not in ("module", "assign"):
            pins = {}
            position = 3
            while position < len(statement) - 1:
                if statement[position] != ".":
                    position += 1
                    continue
                pin = statement[position + 1]
                depth = 0
                end = position + 3
                while end < len(statement):
                    if statement[end] == "(":
                        depth += 1
                    elif statement[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                bits = connection(statement[position + 3:end])
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, net in enumerate(bits):
                        pins["%s[%d]" % (pin, len(bits) - 1 - index)] = net
                position = end + 1
            instances.append((head, statement[1], pins))
    return ports, instances


def slice_nets(ports, instances):
    """Every net on a port or a cell pin, in a fixed order"""
    nets = []
    seen = set()
    for net in ports + [net for _, _, pins in instances for net in pins.values()]:
        if net is not None and net not in seen:
            seen.add(net)
            nets.append(net)
    return nets


def expression(net):
    """A net as a Verilog expression"""
    return net + " " if net.startswith("\\") else net


def write_changed(path, text):
    """Writes a file only when its text changes, so that the bench is rebuilt only then"""
    if os.path.isfile(path) and open(path).read() == text:
        return
    with open(path, "w") as out:
        out.write(text)


def counter_block(nets, file_name):
    """Counters of toggles and high samples of the given nets, written at the end of the run"""
    # The window module times the samples. A process without delays here
    # compiles in parts; one with a delay would compile as a single function.
    count = len(nets)
    block = ["", "  // switching activity of every net",
             "  logic [%d:0] power_now;" % (count - 1),
             "  logic [%d:0] power_last;" % (count - 1),
             "  int unsigned power_toggles [%d];" % count,
             "  int unsigned power_high [%d];" % count,
             "  int unsigned power_samples = 0;",
             "  always @(phe_top_tb.u_power_window.sample) begin",
             "    power_sample();",
             "  end",
             "  task automatic power_sample();"]
    block += ["    power_now[%d] = %s;" % (index, expression(net)) for index, net in enumerate(nets)]
    block += ["    if (phe_top_tb.u_power_window.counting) begin",
              "      power_samples++;",
              "      for (int index = 0; index < %d; index++) begin" % count,
              "        power_toggles[index] += int'(power_now[index] != power_last[index]);",
              "        power_high[index] += int'(power_now[index]);",
              "      end",
              "    end",
              "    power_last = power_now;",
              "  endtask",
              "  final begin",
              "    string path;",
              "    int file;",
              "    if ($value$plusargs(\"power_activity=%s\", path)) begin",
              "      file = $fopen({path, \".\", %s}, \"w\");" % file_name,
              "      $fdisplay(file, \"samples %0d\", power_samples);",
              "      for (int index = 0; index < %d; index++) begin" % count,
              "        $fdisplay(file, \"%0d %0d\", power_toggles[index], power_high[index]);",
              "      end",
              "      $fclose(file);",
              "    end",
              "  end",
              ""]
    return block


def instrument(netlist_path, out_path, nets_path, file_name):
    """Copy of a netlist with counters on every net, and the list of those nets"""
    netlist = open(netlist_path).read()
    ports, instances = read_slice(netlist_path)
    nets = slice_nets(ports, instances)
    write_changed(nets_path, "\n".join(nets) + "\n")
    block = counter_block(nets, file_name)
    position = netlist.rindex("endmodule")
    write_changed(out_path, netlist[:position] + "\n".join(block) + "\n" + netlist[position:])
    print("Activity counters on %d nets of %d instances of %s" % (len(nets), len(instances), netlist_path))
    return netlist


def prepare(args):
    """Netlists with activity counters, clock gate models and the bench's file list"""
    # slice counts are named after their instance, the top's after its module
    netlists = [instrument(args.netlist, os.path.join(args.out, "phe_slice.v"), os.path.join(args.out, "nets.txt"),
                           '$sformatf("%m")')]
    if args.top_netlist:
        netlists.append(instrument(args.top_netlist, os.path.join(args.out, "phe_top.v"),
                                   os.path.join(args.out, "top_nets.txt"), '"phe_top"'))

    masters = sorted(set(master for netlist in netlists for master in GATE_PATTERN.findall(netlist))
                     - {args.clock_gate_model})
    print("Clock gate models: %d" % len(masters))
    models = ["// Clock gates of the netlists, each an instance of %s" % args.clock_gate_model]
    for master in masters:
        models.append("module %s (input CLK, input ENA, input SE, output GCLK);" % master)
        models.append("  %s u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));" % args.clock_gate_model)
        models.append("endmodule")
    write_changed(os.path.join(args.out, "clock_gates.v"), "\n".join(models) + "\n")

    # RTL of the routed blocks out, their packages kept for the bench
    routed = [args.slice_rtl] + ([args.top_rtl] if args.top_netlist else [])
    files = []
    for line in open(args.bench_list):
        name = line.strip()
        if not name:
            continue
        if any(name.startswith(folder) for folder in routed) and not name.endswith("_pkg.sv"):
            continue
        files.append(name)
    files += [args.cells, os.path.join(args.out, "clock_gates.v"), os.path.join(args.out, "phe_slice.v")]
    if args.top_netlist:
        files.append(os.path.join(args.out, "phe_top.v"))
    files += args.more
    write_changed(os.path.join(args.out, "files.f"), "\n".join(files) + "\n")
    print("Bench files: %d" % len(files))


# ---------------------------------------------------------------------------
# Activity of the window
# ---------------------------------------------------------------------------

def saif_name(name):
    """A name as a SAIF identifier"""
    # The timer reads SAIF names as they stand and holds a bracket of an
    # escaped Verilog name behind a backslash, so only brackets are escaped.
    return re.sub(r"([\[\]])", r"\\\1", name.lstrip("\\"))


def write_saif(path, scope, duration, ports, instances, state):
    """SAIF of one netlist under the given scope"""
    with open(path, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n')
        out.write("(DURATION %d)\n(INSTANCE %s\n" % (duration, scope))
        out.write("  (NET\n")
        for port in ports:
            out.write("    (%s %s)\n" % (saif_name(port), state[port]))
        out.write("  )\n")
        for master, name, pins in instances:
            out.write("  (INSTANCE %s\n    (NET\n" % saif_name(name))
            for pin, net in sorted(pins.items()):
                if net is not None:
                    out.write("      (%s %s)\n" % (saif_name(pin), state[net]))
            out.write("    )\n  )\n")
        out.write(")\n)\n")


def read_counts(path, nets, duration):
    """Time high and toggles of each net from one file of counts"""
    lines = open(path).read().splitlines()
    samples = int(lines[0].split()[1])
    counts = [tuple(int(value) for value in line.split()) for line in lines[1:]]
    if len(counts) != len(nets) or samples == 0:
        fail("activity counts %s do not match the netlist" % path)
    state = {}
    for net, (toggles, high) in zip(nets, counts):
        high_time = int(round(duration * high / samples))
        state[net] = "(T0 %d) (T1 %d) (TX 0) (TC %d)" % (duration - high_time, high_time, toggles)
    return state, samples


def activity(args):
    """SAIF of each slice instance and of the top from their counts and the window's times"""
    log = open(args.log).read()
    times = dict(re.findall(r"^POWER WINDOW (START|END) cycle \d+ time (\d+)", log, re.M))
    if len(times) != 2:
        fail("run %s has no whole power window" % args.log)
    duration = int(times["END"]) - int(times["START"])
    if duration <= 0:
        fail("run %s has an empty power window" % args.log)
    os.makedirs(args.out, exist_ok=True)

    # slices
    nets = open(args.nets).read().split()
    ports, instances = read_slice(args.netlist)
    for slice in range(SLICES):
        instance = "u_slice_%d" % slice
        found = glob.glob("%s.phe_top_tb.dut.%s.*" % (args.counts, instance))
        if len(found) != 1:
            fail("no single file of activity counts for %s at %s" % (instance, args.counts))
        state, samples = read_counts(found[0], nets, duration)
        write_saif(os.path.join(args.out, instance + ".saif"), instance, duration, ports, instances, state)
    print("Window activity of each slice: %d nets, %d ps, %d samples" % (len(nets), duration, samples))

    # top
    nets = open(args.top_nets).read().split()
    ports, instances = read_slice(args.top_netlist)
    path = "%s.phe_top" % args.counts
    if not os.path.isfile(path):
        fail("no file of activity counts for the top at %s" % path)
    state, samples = read_counts(path, nets, duration)
    write_saif(os.path.join(args.out, "phe_top.saif"), "phe_top", duration, ports, instances, state)
    print("Window activity of the top: %d nets, %d ps, %d samples" % (len(nets), duration, samples))


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def block_power(path):
    """Standard-cell and macro power of one slice or the top in mW"""
    if not os.path.isfile(path):
        fail("no power report %s" % path)
    # the timer's warnings may come ahead of the report in the same file
    text = open(path).read()
    start = text.find("{")
    if start < 0:
        fail("power report %s has no figures" % path)
    report = json.loads(text[start:])
    cells = sum(report[group]["total"] for group in ("Sequential", "Combinational", "Clock")) * 1e3
    return {"cells": cells, "clock": report["Clock"]["total"] * 1e3,
            "macros": report["Macro"]["total"] * 1e3, "total": report["Total"]["total"] * 1e3}


def annotation(path):
    """Annotated and total pins of one activity annotation report"""
    if not os.path.isfile(path):
        fail("no annotation report %s" % path)
    rows = dict((origin, int(count)) for origin, count in re.findall(r"^\s*(\w+)\s+(\d+)\s*$", open(path).read(), re.M))
    if "saif" not in rows:
        fail("annotation report %s has no pins from the activity file" % path)
    return rows["saif"], sum(rows.values())


def run_log(path, mark):
    """Figures of one run, which must reach the window's edge without a failure"""
    if not os.path.isfile(path):
        fail("no run log %s" % path)
    text = open(path).read()
    if "BENCH FAIL" in text or re.search(r"^%Error", text, re.M):
        fail("run %s failed:\n%s" % (path, "\n".join(text.splitlines()[-10:])))
    if mark and ("POWER WINDOW %s" % mark.upper()) not in text:
        fail("run %s never reached the window's %s" % (path, mark))
    return text


def report(args):
    power = {}
    coverage = {}
    top = {}
    top_coverage = {}
    for workload in WORKLOADS:
        power[workload] = [block_power(os.path.join(args.power, workload, "u_slice_%d.json" % slice))
                           for slice in range(SLICES)]
        coverage[workload] = [annotation(os.path.join(args.power, workload, "u_slice_%d.annotation" % slice))
                              for slice in range(SLICES)]
        top[workload] = block_power(os.path.join(args.power, workload, "phe_top.json"))
        top_coverage[workload] = annotation(os.path.join(args.power, workload, "phe_top.annotation"))

    # figures and memory enables of the runs
    figures = {}
    enables = []
    for workload in WORKLOADS:
        path = os.path.join(args.runs, workload + ".log")
        text = run_log(path, "end")
        if "BENCH PASS" not in text:
            fail("run %s on the routed top and slices did not pass its bench" % path)
        figures[workload] = dict(FIGURE_PATTERN.findall(text))
        idle_slices = {"workload": 0, "quarter": SLICES - 2, "idle": SLICES}[workload]
        if not idle_slices:
            continue
        found = ENABLE_PATTERN.findall(text)
        if len(found) < 5 * idle_slices:
            fail("%s checked %d memory enables, expected %d" % (path, len(found), 5 * idle_slices))
        checked = min(int(cycles) for _, cycles, _, _ in found)
        if checked < 100:
            fail("%s checked the memory enables over %d cycles only" % (path, checked))
        asserted = [(int(slice), path_name, int(count)) for slice, _, count, path_name in found if int(count)]
        enables.append((workload, len(found), checked, asserted))

    # sums and ratios on the slices and the top together
    totals = {workload: {key: sum(item[key] for item in power[workload]) for key in ("cells", "clock", "macros", "total")}
              for workload in WORKLOADS}
    whole = {workload: totals[workload]["cells"] + top[workload]["cells"] for workload in WORKLOADS}
    full = whole["workload"]
    if full <= 0 or top["workload"]["cells"] <= 0:
        fail("no standard-cell power at full load")
    ratios = [("idle", whole["idle"] / full, args.idle_limit),
              ("quarter", whole["quarter"] / full, args.quarter_limit)]

    lines = []
    lines.append("Power of the routed slices and top at the typical corner (mW)")
    lines.append("Top netlist: %s" % args.top_netlist)
    lines.append("")
    lines.append("%-10s %-10s %10s %10s %10s %10s %9s" % ("workload", "instance", "cells", "of which", "macros", "total", "annotated"))
    lines.append("%-10s %-10s %10s %10s %10s %10s %9s" % ("", "", "", "clock", "", "", "pins"))
    for workload in WORKLOADS:
        for slice in range(SLICES):
            item = power[workload][slice]
            annotated, pins = coverage[workload][slice]
            lines.append("%-10s %-10s %10.3f %10.3f %10.3f %10.3f %8.1f%%"
                         % (workload, "u_slice_%d" % slice, item["cells"], item["clock"], item["macros"],
                            item["total"], 100.0 * annotated / pins))
        total = totals[workload]
        lines.append("%-10s %-10s %10.3f %10.3f %10.3f %10.3f" % (workload, "slices", total["cells"], total["clock"],
                                                                 total["macros"], total["total"]))
        item = top[workload]
        annotated, pins = top_coverage[workload]
        lines.append("%-10s %-10s %10.3f %10.3f %10s %10.3f %8.1f%%" % (workload, "top", item["cells"], item["clock"],
                                                                       "-", item["cells"], 100.0 * annotated / pins))
        lines.append("")
    lines.append("The top's cells are its own registers, logic, buffers and clock tree. Its nets")
    lines.append("driven by slice outputs are left out (%.3f mW at full load); each slice's figure" % top["workload"]["macros"])
    lines.append("takes its outputs' load from the slice's constraints instead.")
    lines.append("")
    lines.append("Standard-cell power (mW)")
    lines.append("  %-8s %10s %10s %10s" % ("workload", "slices", "top", "total"))
    for workload in WORKLOADS:
        lines.append("  %-8s %10.3f %10.3f %10.3f" % (workload, totals[workload]["cells"], top[workload]["cells"],
                                                      whole[workload]))
    lines.append("")
    lines.append("Standard-cell power against full load (slices and top)")
    for name, ratio, limit in ratios:
        lines.append("  %-8s %6.1f%%  limit %4.1f%%  %s" % (name, 100.0 * ratio, 100.0 * limit,
                                                         "pass" if ratio <= limit else "FAIL"))
    lines.append("")
    lines.append("Memory enables in idle slices after reset")
    for name, count, checked, asserted in enables:
        where = "%s run, idle slices" % name
        lines.append("  %-24s %2d enables, %5d cycles or more each, %s" % (
            where, count, checked, "none asserted" if not asserted else "%d ASSERTED" % len(asserted)))
        for slice, path_name, cycles in asserted:
            lines.append("    slice %d %s: asserted in %d cycles" % (slice, path_name, cycles))
    lines.append("")
    lines.append("Traffic in the window")
    for workload in ("workload", "quarter"):
        rates = ", ".join("%s %s" % item for item in sorted(figures[workload].items()) if item[0].endswith("per_cycle"))
        lines.append("  %-8s %s" % (workload, rates))
    lines.append("")

    low = [(workload, slice) for workload in WORKLOADS for slice in range(SLICES)
           if coverage[workload][slice][0] < args.min_annotated * coverage[workload][slice][1]]
    low += [(workload, "top") for workload in WORKLOADS
            if top_coverage[workload][0] < args.min_annotated * top_coverage[workload][1]]
    failed = [name for name, ratio, limit in ratios if ratio > limit]
    failed += ["memory enables (%s)" % name for name, _, _, asserted in enables if asserted]
    if low:
        failed.append("activity annotation under %.0f%% on %d reports" % (100 * args.min_annotated, len(low)))
    verdict = "POWER RATIOS FAIL: %s" % ", ".join(failed) if failed else "POWER RATIOS PASS (eight slices and top)"
    lines.append(verdict)

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser(description="Power ratios of the routed slices and top")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("prepare", help="clock gate models and bench file list")
    command.add_argument("--netlist", required=True)
    command.add_argument("--cells", required=True)
    command.add_argument("--bench-list", required=True)
    command.add_argument("--top-netlist")
    command.add_argument("--slice-rtl", default="rtl/slice/")
    command.add_argument("--top-rtl", default="rtl/top/")
    command.add_argument("--clock-gate-model", default="ICGx1_ASAP7_75t_L")
    command.add_argument("--more", nargs="*", default=[])
    command.add_argument("--out", required=True)

    command = commands.add_parser("activity", help="activity of the window, one file a slice instance and one of the top")
    command.add_argument("--netlist", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--top-netlist", required=True)
    command.add_argument("--top-nets", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--counts", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("report", help="sums, ratios and memory enables")
    command.add_argument("--power", required=True)
    command.add_argument("--runs", required=True)
    command.add_argument("--idle-limit", type=float, default=0.15)
    command.add_argument("--quarter-limit", type=float, default=0.35)
    command.add_argument("--min-annotated", type=float, default=0.95)
    command.add_argument("--top-netlist", required=True)
    command.add_argument("--out", required=True)

    args = parser.parse_args()
    {"prepare": prepare, "activity": activity, "report": report}[args.command](args)


if __name__ == "__main__":
    main()
