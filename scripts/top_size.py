#!/usr/bin/env python3
"""Top cell counts by unit and by kind of added cell"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

# Kit cells and their pins
CELL = re.compile(r"^([A-Za-z0-9]+?)x[0-9p]+(DC|f)?_ASAP7_75t_(L|R|SL)$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
INPUT_PINS = {"A", "A1", "A2", "A3", "B", "B1", "B2", "B3", "C", "C1", "C2", "D", "E", "CI", "CLK", "SE", "SI",
              "ENA"}
FLOP = re.compile(r"^(DFFHQN|SDFH)$")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|CKINVDC)$")
INVERTER = re.compile(r"^(INV|CKINVDC)$")
TIE = re.compile(r"^TIE(LO|HI)$")
BLOCK = "phe_slice"

# Units by register name, with their RTL modules
UNITS = [
    ("lane queues", r"u_steer\.g_lane\[\d+\]\.u_(hint|dmd|snp)_queue\.",
     "``phe_lane_queue`` (24) and ``phe_hash`` (24) in ``phe_steer``"),
    ("ordering tables", r"u_steer\.(dmd_waits|snp_waits|dmd_head_new|dmd_second_new|snp_head_new|snp_second_new"
                        r"|snp_free|dmd_clear|dmd_single|snp_any|dmd_old)\[",
     "``phe_steer``, the rows of waiting demands and snoops and their flags"),
    ("steering registers", r"u_steer\.(g_register\[\d+\]\.|g_slice\[\d+\]\.u_(hint|dmd|snp)_arbiter\."
                           r"|slice_(hint|dmd|snp)_valid\[|wake\[)",
     "``phe_steer``, the spine's registers and their round robins (``phe_round_robin``, 24)"),
    ("shared", None,
     "logic whose fan-out reaches two units or more, {steer} cells of ``phe_steer``'s requests, grants and "
     "pops, read by two or three of the units above, and {other} others"),
    ("return queue", r"u_return_merge\.",
     "``phe_return_merge``, its round robin and the demand responses"),
    ("read fan-out", r"u_read_fanout\.",
     "``phe_read_fanout``"),
    ("early-read arbiter", r"u_req_arbiter\.",
     "``phe_req_arbiter`` with its round robin"),
    ("register port", r"u_regs\.",
     "``phe_regs`` with two ``phe_sync``"),
    ("resets and scan outputs", r"(u_mclk_reset_sync\.|u_rclk_reset_sync\.|mclk_reset_stage|top_reset_n"
                                r"|slice_reset_n\[)",
     "two ``phe_reset_sync``, the reset stages of ``phe_top`` and the ties of the top's scan outputs"),
    ("slices", None, "``phe_slice`` (8), hardened"),
]
UNIT_ORDER = [unit for unit, _, _ in UNITS]
UNIT_LABELS = {"shared": "Shared logic", "slices": "Slice partitions"}
STEER_UNITS = {"lane queues", "ordering tables", "steering registers"}

# Units of the top's ports and of the slices' inputs
PORT_UNITS = [
    (r"(hint|snp|dmd)_(valid|ready|flit|addr|wb|id)\[", "lane queues"),
    (r"(dmd_rsp_|ret_)", "return queue"),
    (r"mc_req_", "early-read arbiter"),
    (r"mc_rd_", "read fan-out"),
    (r"reg_", "register port"),
    (r"(scan_|mrst_n|rrst_n)", "resets and scan outputs"),
]
SLICE_INPUTS = [
    (r"(wake|hint_|dmd_|snp_)", "steering registers"),
    (r"rd_", "read fan-out"),
    (r"req_grant", "early-read arbiter"),
    (r"ret_grant", "return queue"),
    (r"(cfg_|tick)", "register port"),
    (r"(mrst_n|scan_en|scan_in\[)", "resets and scan outputs"),
]
SLICE_OUTPUTS = re.compile(r"(scan_out\[|req_valid|req_more|req_bus_|rsp_|ret_req|ret_bus_|slice_event\[)")
CLOCKS = {"mclk", "rclk"}

# Cells that the layout adds, by the name prefix of the step that adds them
ADDED = [
    (r"max_length\d+$", "repeaters"),
    (r"load_slew\d+$", "slew buffers"),
    (r"rebuffer\d+$", "repair buffers"),
    (r"remap\d+$", "rebuilt cones"),
    (r"(detail|global_route)_port_buffer_\d+$", "port buffers"),
    (r"(clkbuf_|clock_gate_leaf\d+$)", "clock tree"),
    (r"hold\d+$", "hold buffers"),
]
TIE_CLONE = re.compile(r".*\$_DFF\w*_\d+$")

# Rows of the growth table: kind, label, what adds or changes the cells
GROWTH = [
    ("slices", "Slice partitions, counted apart in the routed figure", "the eight ``phe_slice`` instances"),
    ("scan", "Scan flops and scan outputs",
     "{flops swapped for scan flops} flops swapped for scan flops in place; "
     "{scan-output buffers dropped} scan-output buffers dropped by the stitching"),
    ("resizing", "Resizing", "{other drive strength} kept cells on another drive strength and "
     "{other threshold voltage} on another threshold voltage"),
    ("rebuilt cones", "Logic cones rebuilt by timing repair",
     "{new cells} ``remapN`` cells ({stages}) in place of {synthesized cells taken out} synthesized cells"),
    ("repeaters", "Repeaters on long wires", "``max_lengthN``, the repair of long wires ({stages})"),
    ("slew buffers", "Slew and load buffers", "``load_slewN``, the repair of slew and load limits ({stages})"),
    ("repair buffers", "Timing-repair buffers",
     "``rebufferN``, timing-driven placement and setup repair ({stages})"),
    ("port buffers", "Port buffers", "``detail_port_buffer_N`` and ``global_route_port_buffer_N`` ({stages})"),
    ("clock tree", "Clock tree cells", "``clkbuf_*`` and ``clock_gate_leafN`` ({stages})"),
    ("hold buffers", "Hold buffers, func and shift", "``holdN``"),
    ("hold buffers, func", "Hold buffers, func", "``holdN`` of the func stages ({stages})"),
    ("hold buffers, shift", "Hold buffers, shift", "``holdN`` of the shift stages ({stages})"),
    ("tie cells", "Other: tie cells, one for each load", "the repair of limits ({stages})"),
]
NET_KINDS = ("repeaters", "slew buffers", "repair buffers", "hold buffers", "hold buffers, func",
             "hold buffers, shift")

TOKEN = re.compile(r"(?P<comment>/\*.*?\*/|//[^\n]*)|(?P<space>\s+)|(?P<escaped>\\\S+)"
                   r"|(?P<constant>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(?P<number>\d+)"
                   r"|(?P<name>[A-Za-z_][\w$]*)|(?P<punct>[()\[\]{},.;:=#])|(?P<other>.)", re.S)


class NetlistError(Exception):
    pass


class Netlist:
    """One flat module: ports, instances and the nets of their pins, bit by bit"""

    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []
        with open(path) as source:
            self.text = source.read()
        self.read()

    def fail(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        raise NetlistError("%s:%d: %s" % (self.path, line, message))

    def tokens(self):
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("comment", "space"):
                continue
            if kind == "other":
                self.fail(match.start(), "unread character %r" % match.group())
            value = match.group()[1:] if kind == "escaped" else match.group()
            yield kind, value, match.start()

    def statements(self):
        statement = []
        for token in self.tokens():
            if token[0] == "name" and token[1] == "endmodule" and not statement:
                yield [token]
            elif token[1] == ";" and token[0] == "punct":
                if not statement:
                    self.fail(token[2], "empty statement")
                yield statement
                statement = []
            else:
                statement.append(token)
        if statement:
            self.fail(statement[0][2], "statement without an end")

    def read(self):
        modules = 0
        ended = False
        for statement in self.statements():
            kind, head, position = statement[0]
            if ended:
                self.fail(position, "text after endmodule")
            if kind == "name" and head == "module":
                modules += 1
                if modules > 1:
                    self.fail(position, "more than one module")
            elif kind == "name" and head == "endmodule":
                ended = True
            elif modules == 0:
                self.fail(position, "text before the module")
            elif kind == "name" and head in ("input", "output", "inout", "wire"):
                self.read_declaration(statement)
            elif kind == "name" and head == "assign":
                self.read_assign(statement)
            elif kind in ("name", "escaped") and len(statement) > 2 and statement[1][0] in ("name", "escaped") \
                    and statement[2][1] == "(":
                self.read_instance(statement)
            else:
                self.fail(position, "unread statement starting %r" % head)
        if not ended:
            raise NetlistError("%s: no endmodule" % self.path)

    def read_declaration(self, statement):
        words = [value for _, value, _ in statement]
        position = 1
        width = None
        if words[1] == "[":
            if len(words) < 6 or words[3] != ":" or words[5] != "]":
                self.fail(statement[0][2], "unread range")
            width = (int(words[2]), int(words[4]))
            position = 6
        for index, name in enumerate(words[position:]):
            if (index % 2 == 1) != (name == ","):
                self.fail(statement[0][2], "unread declaration")
            if name == ",":
                continue
            if width is not None:
                self.widths[name] = width
            if words[0] != "wire":
                self.ports[name] = words[0]

    def bits(self, name):
        """Bits of a net or port named without a select"""
        if name not in self.widths:
            return [name]
        first, last = self.widths[name]
        step = 1 if last >= first else -1
        return ["%s[%d]" % (name, bit) for bit in range(first, last + step, step)]

    def expression(self, tokens, position):
        """Bits of an expression: a net, a select, a constant or a concatenation"""
        if not tokens:
            return []
        words = [value for _, value, _ in tokens]
        if words[0] == "{":
            if words[-1] != "}":
                self.fail(position, "unread concatenation")
            bits = []
            part = []
            depth = 0
            for token in tokens[1:-1]:
                if token[1] == "," and depth == 0:
                    bits += self.expression(part, position)
                    part = []
                    continue
                depth += {"{": 1, "}": -1}.get(token[1], 0)
                part.append(token)
            return bits + self.expression(part, position)
        if len(words) == 1 and tokens[0][0] == "constant":
            return [None] * int(words[0].split("'")[0])
        if len(words) == 1 and tokens[0][0] in ("name", "escaped"):
            return self.bits(words[0])
        if len(words) == 4 and words[1] == "[" and words[2].isdigit() and words[3] == "]":
            return ["%s[%s]" % (words[0], words[2])]
        if len(words) == 6 and words[1] == "[" and words[3] == ":" and words[5] == "]":
            first, last = int(words[2]), int(words[4])
            step = 1 if last >= first else -1
            return ["%s[%d]" % (words[0], bit) for bit in range(first, last + step, step)]
        self.fail(position, "unread expression %s" % " ".join(words))

    def read_assign(self, statement):
        words = [value for _, value, _ in statement]
        if "=" not in words:
            self.fail(statement[0][2], "assign without =")
        split = words.index("=")
        left = self.expression(statement[1:split], statement[0][2])
        right = self.expression(statement[split + 1:], statement[0][2])
        if len(left) != len(right):
            self.fail(statement[0][2], "assign of unequal widths")
        self.assigns += list(zip(left, right))

    def read_instance(self, statement):
        master, name, position = statement[0][1], statement[1][1], statement[0][2]
        if name in self.instances:
            self.fail(position, "instance %s twice" % name)
        if statement[-1][1] != ")":
            self.fail(position, "unread instance %s" % name)
        body = statement[3:-1]
        pins = {}
        index = 0
        while index < len(body):
            if body[index][1] != "." or index + 2 >= len(body) or body[index + 2][1] != "(":
                self.fail(body[index][2], "unread pin of %s" % name)
            pin = body[index + 1][1]
            depth = 0
            end = index + 3
            while end < len(body):
                if body[end][1] == "(":
                    depth += 1
                elif body[end][1] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            if end == len(body):
                self.fail(body[index][2], "pin %s of %s without an end" % (pin, name))
            if pin in pins:
                self.fail(body[index][2], "pin %s of %s twice" % (pin, name))
            pins[pin] = self.expression(body[index + 3:end], body[index][2])
            index = end + 1
            if index < len(body):
                if body[index][1] != ",":
                    self.fail(body[index][2], "unread text in %s" % name)
                index += 1
        self.instances[name] = (master, pins)


def unit_of(name, rules):
    for pattern, unit in rules:
        if re.match(pattern, name):
            return unit
    return None


def unit_of_instance(name):
    for unit, pattern, _ in UNITS:
        if pattern and re.match(pattern, name):
            return unit
    return None


def cell_kind(master):
    """Family of a kit cell, or the slice"""
    if master == BLOCK:
        return BLOCK
    match = CELL.match(master)
    if not match:
        raise NetlistError("cell %s is neither a kit cell nor %s" % (master, BLOCK))
    return match.group(1)


def end_unit(end):
    """Unit of a port or a slice input"""
    name, pin = end
    if pin in CLOCKS:
        return "clock"
    unit = unit_of(pin, PORT_UNITS if name == "port" else SLICE_INPUTS)
    if unit is None:
        raise NetlistError("no unit for %s %s" % (name, pin))
    return unit


class Graph:
    """Driver and loads of each net; ports and slice pins are ends"""

    def __init__(self, netlist):
        self.netlist = netlist
        self.driver = {}
        self.loads = defaultdict(list)
        self.kind = {}
        self.alias = {left: right for left, right in netlist.assigns if left is not None and right is not None}
        for name, (master, pins) in netlist.instances.items():
            kind = cell_kind(master)
            self.kind[name] = kind
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    if net is None:
                        continue
                    net = self.resolve(net)
                    if kind == BLOCK:
                        self.add_slice_pin(name, pin if len(nets) == 1 else "%s[%d]" % (pin, len(nets) - 1 - bit),
                                           net)
                    elif pin in OUTPUT_PINS:
                        self.drive(net, (name, pin))
                    elif pin in INPUT_PINS:
                        self.loads[net].append((name, pin))
                    else:
                        raise NetlistError("pin %s of %s (%s) has no known direction" % (pin, name, master))
        for port, direction in netlist.ports.items():
            for bit in netlist.bits(port):
                if direction == "input":
                    self.drive(bit, ("port", bit))
                elif direction == "output":
                    self.loads[self.resolve(bit)].append(("port", bit))
                else:
                    raise NetlistError("port %s is %s" % (bit, direction))

    def add_slice_pin(self, name, pin, net):
        if SLICE_OUTPUTS.match(pin):
            self.drive(net, (name, pin))
        elif pin in CLOCKS or unit_of(pin, SLICE_INPUTS):
            self.loads[net].append((name, pin))
        else:
            raise NetlistError("pin %s of %s has no known direction" % (pin, name))

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def drive(self, net, end):
        if net in self.driver:
            raise NetlistError("net %s has two drivers, %s and %s" % (net, self.driver[net], end))
        self.driver[net] = end

    def nets(self, name, pins):
        return [self.resolve(net) for pin, nets in self.netlist.instances[name][1].items() if pin in pins
                for net in nets if net is not None]

    def register(self, name):
        return name != "port" and bool(FLOP.match(self.kind[name]) or CLOCK_GATE.match(self.kind[name]))


def cones(start, step, memo):
    """Units that a cell reaches through logic alone, one way"""
    stack = [(start, False)]
    while stack:
        name, done = stack.pop()
        if name in memo:
            continue
        found, others = step(name)
        if done:
            for other in others:
                found |= memo[other]
            memo[name] = frozenset(found)
            continue
        stack.append((name, True))
        stack += [(other, False) for other in others if other not in memo]


def synthesized_units(netlist):
    """Unit of each synthesized cell

    Flops and clock gates go by their names, and an inverter or buffer right
    behind a flop goes with the flop. Other logic goes to the unit whose
    registers, ports or slice inputs its fan-out reaches through logic; where
    that is two units or more, to the one unit whose registers feed it, and
    else it is shared.
    """
    graph = Graph(netlist)
    units = {}
    logic = []
    for name in netlist.instances:
        kind = graph.kind[name]
        if kind == BLOCK:
            units[name] = "slices"
        elif graph.register(name):
            units[name] = unit_of_instance(name)
            if units[name] is None:
                raise NetlistError("register or clock gate %s belongs to no unit" % name)
        else:
            logic.append(name)
    flop_of_net = {net: name for net, (name, _) in graph.driver.items()
                   if name != "port" and FLOP.match(graph.kind[name])}

    # Follow the fan-out to registers, ports and slices
    def forward(name):
        found, followers = set(), []
        for net in graph.nets(name, OUTPUT_PINS):
            for load, pin in graph.loads.get(net, []):
                if load == "port" or graph.kind[load] == BLOCK:
                    found.add(end_unit((load, pin)))
                elif graph.register(load):
                    found.add(units[load])
                else:
                    followers.append(load)
        return found, followers

    # Follow the fan-in to registers, ports and slices
    def backward(name):
        found, leaders = set(), []
        for net in graph.nets(name, INPUT_PINS):
            if net not in graph.driver:
                continue
            driver, pin = graph.driver[net]
            if driver == "port":
                if pin not in CLOCKS:
                    found.add(end_unit(("port", pin)))
            elif graph.kind[driver] == BLOCK:
                found.add("slices")
            elif graph.register(driver):
                found.add(units[driver])
            else:
                leaders.append(driver)
        return found, leaders

    # Give each logic cell its unit
    fan_out = {}
    fan_in = {}
    shared = Counter()
    for name in logic:
        cones(name, forward, fan_out)
        inputs = graph.nets(name, INPUT_PINS)
        reached = fan_out[name] - {"clock"}
        if BUFFER.match(graph.kind[name]) and len(inputs) == 1 and inputs[0] in flop_of_net:
            units[name] = units[flop_of_net[inputs[0]]]
        elif len(reached) == 1:
            units[name] = next(iter(reached))
        elif not reached:
            raise NetlistError("logic cell %s (%s) reaches no register, port or slice"
                               % (name, netlist.instances[name][0]))
        else:
            cones(name, backward, fan_in)
            sources = fan_in[name] - {"slices"}
            if len(sources) == 1 and next(iter(sources)) in reached:
                units[name] = next(iter(sources))
            else:
                units[name] = "shared"
                shared[frozenset(reached)] += 1
    return units, graph, flop_of_net, shared


def unit_table(netlist):
    """Cells of each unit: flops, inverters behind flops, other logic, clock gates"""
    units, graph, flop_of_net, shared = synthesized_units(netlist)
    table = defaultdict(Counter)
    for name, unit in units.items():
        kind = graph.kind[name]
        if kind == BLOCK:
            column = "slices"
        elif FLOP.match(kind):
            column = "flops"
        elif CLOCK_GATE.match(kind):
            column = "clock gates"
        else:
            inputs = graph.nets(name, INPUT_PINS)
            inverter = INVERTER.match(kind) and len(inputs) == 1 and inputs[0] in flop_of_net
            column = "flop inverters" if inverter else "logic"
        table[unit][column] += 1
    if sum(sum(counts.values()) for counts in table.values()) != len(netlist.instances):
        raise NetlistError("the units hold other than the %d cells" % len(netlist.instances))
    return table, shared


def stage_of(name, stages):
    """First stage from which a cell is in every later one, or None"""
    since = None
    for index in range(len(stages) - 1, -1, -1):
        if name not in stages[index][2]:
            break
        since = index
    return since


def added_kind(name, master):
    """Kind of a cell that the layout added, by its name"""
    kind = unit_of(name, ADDED)
    if kind is None and TIE.match(cell_kind(master)) and TIE_CLONE.match(name):
        kind = "tie cells"
    if kind is None:
        raise NetlistError("routed cell %s (%s) is of no known kind" % (name, master))
    if kind != "rebuilt cones" and kind != "tie cells" and not BUFFER.match(cell_kind(master)):
        raise NetlistError("routed cell %s is a %s, not a buffer" % (name, master))
    return kind


def buffered_nets(final, buffers):
    """Ends that each added buffer's tree joins: a slice, a port or logic alone"""
    graph = Graph(final)
    place = {}
    for start in buffers:
        if start in place:
            continue
        # Climb to the driver of the tree
        name = start
        while True:
            nets = graph.nets(name, INPUT_PINS)
            if len(nets) != 1:
                raise NetlistError("added buffer %s has %d inputs" % (name, len(nets)))
            driver = graph.driver.get(nets[0], ("none", nets[0]))
            if driver[0] not in buffers:
                break
            name = driver[0]
        # Walk the tree down to its loads
        ends = [driver]
        tree = [name]
        todo = [name]
        while todo:
            for net in graph.nets(todo.pop(), OUTPUT_PINS):
                for load in graph.loads.get(net, []):
                    if load[0] in buffers:
                        tree.append(load[0])
                        todo.append(load[0])
                    else:
                        ends.append(load)
        kinds = {"slice" if end[0] not in ("port", "none") and graph.kind[end[0]] == BLOCK else end[0]
                 for end in ends}
        where = "slice" if "slice" in kinds else "port" if "port" in kinds else "logic"
        for member in tree:
            place[member] = where
    return place


def growth_table(synth, final, stages):
    """Cells from the synthesized count to the routed one, by kind"""
    rows = Counter()
    notes = defaultdict(Counter)

    # Sort the synthesized cells
    for name, (master, pins) in synth.instances.items():
        kind = cell_kind(master)
        if name not in final.instances:
            if kind == BLOCK:
                raise NetlistError("slice %s is missing from the routed netlist" % name)
            if BUFFER.match(kind) and any(net and net.startswith("scan_out[") for net in pins.get("Y", [])):
                rows["scan"] -= 1
                notes["scan"]["scan-output buffers dropped"] += 1
            else:
                rows["rebuilt cones"] -= 1
                notes["rebuilt cones"]["synthesized cells taken out"] += 1
            continue
        routed = final.instances[name][0]
        if kind == BLOCK:
            rows["slices"] -= 1
        elif routed == master:
            notes["kept"]["unchanged"] += 1
        elif FLOP.match(kind) and cell_kind(routed) == "SDFH":
            notes["scan"]["flops swapped for scan flops"] += 1
        elif cell_kind(routed) != kind and not (INVERTER.match(kind) and INVERTER.match(cell_kind(routed))):
            raise NetlistError("cell %s changed from %s to %s" % (name, master, routed))
        elif re.sub(r"_ASAP7_75t_\w+$", "", routed) == re.sub(r"_ASAP7_75t_\w+$", "", master):
            notes["resizing"]["other threshold voltage"] += 1
        else:
            notes["resizing"]["other drive strength"] += 1
    rows["resizing"] += 0
    rows["scan"] += 0

    # Sort the added cells by name, stage and nets
    added = {name: added_kind(name, master) for name, (master, _) in final.instances.items()
             if name not in synth.instances}
    walked = {name for name, kind in added.items() if kind in NET_KINDS or kind == "port buffers"}
    place = buffered_nets(final, walked)
    for name, kind in added.items():
        if stages:
            since = stage_of(name, stages)
            if since is None:
                raise NetlistError("routed cell %s is in no stage netlist" % name)
            if kind == "hold buffers":
                kind = "hold buffers, %s" % stages[since][1]
            notes[kind][(since, stages[since][0])] += 1
        if kind == "rebuilt cones":
            notes[kind]["new cells"] += 1
        if kind in NET_KINDS:
            notes[kind]["on nets of " + place[name]] += 1
        rows[kind] += 1
    for kind in rows:
        if kind not in [row[0] for row in GROWTH]:
            raise NetlistError("kind %s has no row" % kind)

    # Check the sum
    total = len(synth.instances) + sum(rows.values())
    routed = sum(1 for master, _ in final.instances.values() if master != BLOCK)
    if total != routed:
        raise NetlistError("the rows add up to %d, the routed netlist holds %d cells" % (total, routed))
    return rows, notes, routed


class Figures(dict):
    """Figures of a row by name, none counting as 0"""

    def __missing__(self, key):
        return "0"


def describe(how, parts):
    """Text of a growth row, with its figures and stages filled in"""
    stages = ["%s %s" % (part[1], figure(number))
              for part, number in sorted(item for item in parts.items() if isinstance(item[0], tuple))]
    if not stages:
        how = how.replace(" ({stages})", "")
    named = Figures((part, figure(number)) for part, number in parts.items() if isinstance(part, str))
    named["stages"] = ", ".join(stages)
    return how.format_map(named)


def read_stages(arguments):
    stages = []
    for argument in arguments:
        mode, separator, path = argument.partition(":")
        if not separator or mode not in ("func", "shift"):
            raise NetlistError("stage %r is not MODE:PATH with MODE func or shift" % argument)
        name = os.path.splitext(os.path.basename(path))[0]
        stages.append((name, mode, set(Netlist(path).instances)))
    return stages


def figure(number, sign=False):
    text = "{:,}".format(abs(number))
    if number < 0:
        return "-" + text
    return ("+" if sign and number > 0 else "") + text


def text_tables(synth, final, table, shared, rows, notes, routed):
    lines = ["Synthesized cells by unit (%s)" % synth.path,
             "%-26s %8s %8s %8s %8s %8s" % ("unit", "flops", "inv", "logic", "gates", "cells")]
    columns = ["flops", "flop inverters", "logic", "clock gates"]
    total = Counter()
    for unit in UNIT_ORDER:
        counts = table.get(unit, Counter())
        total.update(counts)
        lines.append("%-26s %8d %8d %8d %8d %8d" % (unit, *(counts[column] for column in columns),
                                                     sum(counts.values())))
    lines.append("%-26s %8d %8d %8d %8d %8d" % ("total", *(total[column] for column in columns),
                                                 sum(total.values())))
    for reach, count in shared.most_common():
        lines.append("  shared: %d reach %s" % (count, " and ".join(sorted(reach))))
    lines += ["", "Growth to the routed netlist (%s)" % final.path,
              "%-44s %8d" % ("synthesized instances", len(synth.instances))]
    for kind, label, _ in GROWTH:
        if kind in rows:
            lines.append("%-44s %8s" % (kind, figure(rows[kind], True)))
            for part, number in sorted(notes.get(kind, {}).items(), key=lambda item: str(item[0])):
                name = "stage %s" % part[1] if isinstance(part, tuple) else part
                lines.append("    %-40s %8d" % (name, number))
    lines.append("%-44s %8d" % ("routed cells, slices apart", routed))
    for part, number in sorted(notes["kept"].items()):
        lines.append("  kept synthesized cells, %s: %d" % (part, number))
    return lines


def list_table(header, widths, body):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(str(w) for w in widths), ""]
    for row in [header] + body:
        lines.append(("   * - " + row[0]).rstrip())
        lines += [("     - " + cell).rstrip() for cell in row[1:]]
    return lines


def rst_tables(table, shared, rows, notes, routed, synth_count):
    columns = ["flops", "flop inverters", "logic", "clock gates"]
    body = []
    total = Counter()
    steer = sum(count for reach, count in shared.items() if reach <= STEER_UNITS)
    for unit, _, modules in UNITS:
        counts = table.get(unit, Counter())
        if unit == "shared":
            modules = modules.format(steer=figure(steer), other=figure(sum(shared.values()) - steer))
        total.update(counts)
        cells = [figure(counts[column]) if counts[column] else "" for column in columns]
        label = UNIT_LABELS.get(unit, unit.capitalize())
        body.append([label, modules] + cells + [figure(sum(counts.values()))])
    body.append(["Total", ""] + [figure(total[column]) for column in columns] + [figure(sum(total.values()))])
    lines = list_table(["Unit", "RTL", "Flops", "Inverters behind flops", "Other logic", "Clock gates", "Cells"],
                       [16, 32, 9, 10, 9, 8, 9], body)
    lines.append("")
    body = [["Synthesized instances", "", figure(synth_count), "", ""]]
    for kind, label, how in GROWTH:
        if kind not in rows:
            continue
        parts = notes.get(kind, Counter())
        slices = figure(parts["on nets of slice"]) if kind in NET_KINDS else ""
        ports = figure(parts["on nets of port"]) if kind in NET_KINDS else ""
        body.append([label, describe(how, parts), figure(rows[kind], True), slices, ports])
    body.append(["Routed cells, taps, decap cells and fill apart", "", figure(routed), "", ""])
    lines += list_table(["Kind", "Added or changed by", "Cells", "On slice nets", "On port nets"],
                        [24, 46, 10, 10, 10], body)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="synthesized netlist of the top")
    parser.add_argument("--final", required=True, help="routed netlist of the top, taps and fill apart")
    parser.add_argument("--stage", action="append", default=[],
                        help="MODE:PATH, netlist of a layout stage, in flow order, MODE func or shift")
    parser.add_argument("--rst", help="write both tables as reStructuredText here")
    args = parser.parse_args()
    try:
        synth = Netlist(args.synth)
        final = Netlist(args.final)
        stages = read_stages(args.stage)
        table, shared = unit_table(synth)
        rows, notes, routed = growth_table(synth, final, stages)
        lines = text_tables(synth, final, table, shared, rows, notes, routed)
        if args.rst:
            with open(args.rst, "w") as out:
                out.write("\n".join(rst_tables(table, shared, rows, notes, routed, len(synth.instances))) + "\n")
    except (NetlistError, OSError, ValueError) as error:
        print("TOP SIZE FAIL: %s" % error)
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
