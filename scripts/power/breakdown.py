#!/usr/bin/env python3
import argparse
import gzip
import json
import re
import sys
import textwrap
import time
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "platform"))
from kit_manifest import digest  # noqa: E402

PROJECT_ROOT = Path(__file__).resolve().parents[2]
HOLD_NAME = re.compile(r"hold\d+")
DELAY_CELL = re.compile(r"HB\d")
DUTY_BAR = 0.5

# the ECO rounds run in the detailed-route session, after 5_3_route.odb is written
ECO_SESSION = {"5_3_route": ("5_3_route", "5_4_eco")}


class Failure(Exception):
    pass


def need(condition, message):
    if not condition:
        raise Failure(message)


def read_text(path):
    need(Path(path).is_file(), f"{path} is missing")
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", encoding="latin-1") as handle:
        return handle.read()


# liberty

CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([^\s")]+)"?\s*\)\s*\{', re.M)
GROUP_START = re.compile(r"^\s*(pin|bus|ff|latch|statetable|memory)\s*\(([^)]*)\)\s*\{", re.M)
PIN_ATTRIBUTE = re.compile(
    r"^\s*(direction|clock|function|state_function|bus_type|clock_gate_clock_pin|clock_gate_enable_pin"
    r'|clock_gate_test_pin|clock_gate_out_pin)\s*:\s*"?([^";]*?)"?\s*;', re.M)
BUS_TYPE = re.compile(r'^\s*type\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', re.M)
ENERGY_TABLE = re.compile(r'(rise_power|fall_power)\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*"([^"]*)"')
LOAD_UNIT = re.compile(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)")
VOLTAGE_UNIT = re.compile(r'voltage_unit\s*:\s*"?([\d.]+)V"?')


def library_files(signoff):
    script = signoff / "power" / "power.tcl"
    text = read_text(script)
    found = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    need(found, f"{script} names no Liberty files (set ::so::libs)")
    files = re.findall(r'"([^"]+)"', found.group(1))
    need(files, f"{script} names no Liberty files (set ::so::libs)")
    return script, files


def read_cell(name, text, bus_types, energy_unit):
    groups = list(GROUP_START.finditer(text))
    kinds = {group.group(1) for group in groups}
    if "memory" in kinds:
        kind = "memory"
    elif re.search(r"^\s*clock_gating_integrated_cell\s*:", text, re.M):
        kind = "gate"
    elif kinds & {"ff", "latch", "statetable"}:
        kind = "sequential"
    else:
        kind = "combinational"
    pins = {}
    for index, group in enumerate(groups):
        if group.group(1) not in ("pin", "bus"):
            continue
        pin_name = group.group(2).strip().strip('"')
        end = groups[index + 1].start() if index + 1 < len(groups) else len(text)
        body = text[group.end():end]
        attributes = dict(PIN_ATTRIBUTE.findall(body))
        direction = attributes.get("direction")
        need(direction, f"Liberty pin {name}/{pin_name} has no direction")
        if direction == "internal":
            continue
        role = next((key.split("_")[2] for key in ("clock_gate_clock_pin", "clock_gate_enable_pin",
                                                   "clock_gate_test_pin", "clock_gate_out_pin")
                     if attributes.get(key) == "true"), None)
        bits = None
        if group.group(1) == "bus":
            bus_type = attributes.get("bus_type")
            need(bus_type in bus_types, f"Liberty bus {name}/{pin_name} has no known bus_type")
            first, last = bus_types[bus_type]
            step = 1 if last >= first else -1
            bits = [f"{pin_name}[{bit}]" for bit in range(first, last + step, step)]
        energy = None
        if kind == "memory" and attributes.get("clock") == "true":
            tables = defaultdict(list)
            for edge, values in ENERGY_TABLE.findall(body):
                tables[edge].extend(float(value) for value in values.replace(",", " ").split())
            if tables:
                need(energy_unit, f"the Liberty file of {name} gives no capacitive_load_unit or voltage_unit")
                energy = sum(sum(values) / len(values) for values in tables.values()) / len(tables) * energy_unit
        pins[pin_name] = {"direction": direction, "clock": attributes.get("clock") == "true",
                          "function": attributes.get("function") or attributes.get("state_function"),
                          "role": role, "bits": bits, "energy": energy}
    need(pins, f"Liberty cell {name} has no pins")
    inputs = [pin for pin, info in pins.items() if info["direction"] == "input"]
    outputs = [pin for pin, info in pins.items() if info["direction"] == "output"]
    shape = None
    if kind == "combinational" and len(inputs) == 1 and len(outputs) == 1:
        function = re.sub(r"[\s()]", "", pins[outputs[0]]["function"] or "")
        if function == inputs[0]:
            shape = "buffer"
        elif function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            shape = "inverter"
    return {"kind": kind, "pins": pins, "inputs": inputs, "outputs": outputs, "shape": shape}


def read_liberty(files, wanted):
    cells = {}
    for path in files:
        text = read_text(path)
        bus_types = {}
        for type_name, body in BUS_TYPE.findall(text):
            first = re.search(r"bit_from\s*:\s*(\d+)", body)
            last = re.search(r"bit_to\s*:\s*(\d+)", body)
            if first and last:
                bus_types[type_name] = (int(first.group(1)), int(last.group(1)))
        load = LOAD_UNIT.search(text)
        volts = VOLTAGE_UNIT.search(text)
        energy_unit = None
        if load and volts:
            farads = float(load.group(1)) * {"pf": 1e-12, "ff": 1e-15}.get(load.group(2).lower(), 0.0)
            energy_unit = farads * float(volts.group(1)) ** 2
        starts = list(CELL_START.finditer(text))
        for index, start in enumerate(starts):
            name = start.group(1)
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            cells[name] = read_cell(name, text[start.end():end], bus_types, energy_unit)
    return cells


# netlist

NET_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
CONNECTION = re.compile(r"\s*\.\s*([A-Za-z_][\w$]*)\s*\(((?:\\\S+\s|[^()\\])*)\)\s*(?:,|$)")
INSTANCE = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", re.S)
DECLARATION = re.compile(r"(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.vectors = {}
        self.directions = {}
        self.aliases = {}
        self.instances = {}
        text = read_text(path)
        if "//" in text or "/*" in text:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        need(not re.search(r"\\\S*;", text), f"{path}: an escaped name holds a semicolon, which this reader does not split")
        statements = text.split(";")
        need(statements[-1].strip() == "endmodule", f"{path} does not end in endmodule")
        need(statements[0].strip().startswith("module "), f"{path} does not begin with a module")
        need(statements[-1].count("endmodule") == 1 and "module " not in "".join(statements[1:]),
             f"{path} holds more than one module, and this reader takes a flat netlist")
        assignments = []
        for statement in statements[1:-1]:
            statement = statement.strip()
            word = statement.split(None, 1)[0] if statement else ""
            if word in ("input", "output", "inout", "wire"):
                self.declare(statement)
            elif word == "assign":
                assignments.append(statement)
            else:
                self.instance(statement)
        for statement in assignments:
            self.assign(statement)

    def declare(self, statement):
        found = DECLARATION.fullmatch(statement)
        need(found, f"{self.path}: can't read the declaration '{statement[:80]}'")
        kind, high, low, names = found.groups()
        for name in (part.strip() for part in names.split(",")):
            need(re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", name), f"{self.path}: can't read the declaration '{statement[:80]}'")
            name = name.lstrip("\\")
            if high is not None:
                self.vectors[name] = (int(high), int(low))
            if kind != "wire":
                self.directions[name] = kind

    def bits(self, expression, context):
        tokens = NET_TOKEN.findall(expression)
        need(all(len(token) > 1 or token.isalnum() or token in "_[]{}:," for token in tokens),
             f"{self.path}: can't read '{expression.strip()[:80]}' in {context}")
        position = 0

        def primary():
            nonlocal position
            token = tokens[position]
            position += 1
            if "'" in token:
                return ["'" + token.split("'")[1][1:]]
            need(token[0] == "\\" or token[0].isalpha() or token[0] == "_",
                 f"{self.path}: can't read '{expression.strip()[:80]}' in {context}")
            name = token[1:] if token[0] == "\\" else token
            if token[0] == "\\" and name.endswith("]"):
                base = name.rsplit("[", 1)[0]
                need(base not in self.vectors, f"{self.path}: the escaped name {name} reads like a bit of the vector {base}")
            if token[0] != "\\" and position < len(tokens) and tokens[position] == "[":
                need(position + 2 < len(tokens), f"{self.path}: can't read '{expression.strip()[:80]}' in {context}")
                high = int(tokens[position + 1])
                if tokens[position + 2] == ":":
                    low = int(tokens[position + 3])
                    position += 5
                else:
                    low = high
                    position += 3
                step = 1 if low >= high else -1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            if token[0] != "\\" and name in self.vectors:
                high, low = self.vectors[name]
                step = 1 if low >= high else -1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]

        def term():
            nonlocal position
            need(position < len(tokens), f"{self.path}: can't read '{expression.strip()[:80]}' in {context}")
            if tokens[position] != "{":
                return primary()
            position += 1
            found = []
            while True:
                found.extend(term())
                need(position < len(tokens), f"{self.path}: can't read '{expression.strip()[:80]}' in {context}")
                position += 1
                if tokens[position - 1] == "}":
                    return found
                need(tokens[position - 1] == ",", f"{self.path}: can't read '{expression.strip()[:80]}' in {context}")

        if not tokens:
            return []
        found = term()
        need(position == len(tokens), f"{self.path}: can't read '{expression.strip()[:80]}' in {context}")
        return found

    def instance(self, statement):
        found = INSTANCE.fullmatch(statement)
        need(found, f"{self.path}: can't read the statement '{statement[:80]}'")
        cell, name, body = found.groups()
        name = name.lstrip("\\")
        need(name not in self.instances, f"{self.path}: instance {name} appears twice")
        connections = {}
        position = 0
        body = body.strip()
        while position < len(body):
            match = CONNECTION.match(body, position)
            need(match and match.end() > position, f"{self.path}: can't read the connections of {name}")
            connections[match.group(1)] = self.bits(match.group(2), name) if match.group(2).strip() else []
            position = match.end()
        self.instances[name] = (cell.lstrip("\\"), connections)

    def assign(self, statement):
        found = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
        need(found, f"{self.path}: can't read '{statement[:80]}'")
        left = self.bits(found.group(1), "assign")
        right = self.bits(found.group(2), "assign")
        need(len(left) == len(right), f"{self.path}: '{statement[:80]}' joins {len(left)} bits to {len(right)}")
        for target, source in zip(left, right):
            self.aliases[self.net(source)] = self.net(target)

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name

    def ports(self):
        for name, direction in self.directions.items():
            if name in self.vectors:
                high, low = self.vectors[name]
                step = 1 if low >= high else -1
                for bit in range(high, low + step, step):
                    yield f"{name}[{bit}]", direction
            else:
                yield name, direction


def connect(netlist, cells):
    drivers = {}
    loads = defaultdict(list)
    pin_nets = {}
    for name, direction in netlist.ports():
        net = netlist.net(name)
        if direction == "input":
            need(net not in drivers, f"net {net} has two drivers")
            drivers[net] = ("port", name)
        else:
            loads[net].append(("port", name))
    for name, (cell_name, connections) in netlist.instances.items():
        cell = cells.get(cell_name)
        if cell is None:
            continue
        nets = {}
        for pin, bits in connections.items():
            info = cell["pins"].get(pin)
            need(info, f"{name} ({cell_name}) connects pin {pin}, which its Liberty cell lacks")
            names = info["bits"] or [pin]
            if not bits:
                continue
            need(len(bits) == len(names), f"{name} ({cell_name}) pin {pin} takes {len(names)} bits, the netlist gives {len(bits)}")
            for bit_pin, bit in zip(names, bits):
                if bit.startswith("'"):
                    continue
                net = netlist.net(bit)
                nets[bit_pin] = net
                if info["direction"] == "output":
                    need(net not in drivers, f"net {net} has two drivers ({name}/{bit_pin} and {drivers.get(net)})")
                    drivers[net] = (name, bit_pin)
                else:
                    loads[net].append((name, bit_pin))
        pin_nets[name] = nets
    return drivers, loads, pin_nets


# clock network

def trace_clocks(clocks, netlist, cells, drivers, loads, pin_nets):
    network = {}
    sinks = []
    strays = []
    trees = {}
    for clock in clocks:
        root = netlist.net(clock)
        need(drivers.get(root) == ("port", clock), f"the clock port {clock} drives no net of the netlist")
        order = []
        seen = {root}
        queue = [(root, None)]
        while queue:
            net, gate = queue.pop()
            for name, pin in loads.get(net, ()):
                if name == "port":
                    strays.append((clock, net, f"output port {pin}"))
                    continue
                cell = cells[netlist.instances[name][0]]
                info = cell["pins"][pin]
                if cell["kind"] in ("memory", "sequential"):
                    if info["clock"]:
                        sinks.append((clock, gate, name, pin, cell["kind"]))
                    else:
                        strays.append((clock, net, f"{name}/{pin}"))
                elif cell["kind"] == "gate" and info["role"] != "clock":
                    strays.append((clock, net, f"{name}/{pin}"))
                else:
                    is_gate = cell["kind"] == "gate"
                    need(name not in network, f"{name} lies on more than one clock path")
                    network[name] = {"clock": clock, "gate": gate, "role": "gate" if is_gate else None}
                    order.append(name)
                    for output in cell["outputs"]:
                        out = pin_nets[name].get(output)
                        if out and out not in seen:
                            seen.add(out)
                            queue.append((out, name if is_gate else gate))
        trees[clock] = order

    # a cell that reaches no clock pin is a dummy load
    for clock, order in trees.items():
        reaches = {}
        for name in reversed(order):
            cell = cells[netlist.instances[name][0]]
            found = cell["kind"] == "gate"
            for output in cell["outputs"]:
                for load, pin in loads.get(pin_nets[name].get(output), ()):
                    if load == "port":
                        continue
                    kind = cells[netlist.instances[load][0]]["kind"]
                    info = cells[netlist.instances[load][0]]["pins"][pin]
                    if kind in ("memory", "sequential", "gate") and info["clock"]:
                        found = True
                    elif reaches.get(load):
                        found = True
            reaches[name] = found
            entry = network[name]
            if entry["role"] is None:
                if not found:
                    entry["role"] = "dummy"
                elif cell["shape"]:
                    entry["role"] = "buffer"
                else:
                    entry["role"] = "logic"
    return network, sinks, strays


# sign-off inputs

ACTIVITY_LINE = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
ACTIVITY_TRAILER = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
]


def read_activity(path):
    activity = {}
    lines = read_text(path).split("\n")
    while lines and not lines[-1].strip():
        lines.pop()
    body = lines[:-len(ACTIVITY_TRAILER)] if len(lines) > len(ACTIVITY_TRAILER) else lines
    trailer = [line.strip() for line in lines[len(body):]]
    for number, line in enumerate(body, start=1):
        if not line.strip():
            continue
        found = ACTIVITY_LINE.fullmatch(line)
        need(found, f"{path} line {number} can't be read")
        try:
            rate, duty = float(found.group(2)), float(found.group(3))
        except ValueError:
            raise Failure(f"{path} line {number} can't be read")
        need(rate >= 0 and 0 <= duty <= 1, f"{path} line {number} holds a rate or duty out of range")
        activity[re.sub(r"\\(.)", r"\1", found.group(1))] = (rate, duty)
    need(trailer == ACTIVITY_TRAILER, f"{path} line {len(body) + 1} can't be read (not the annotation loop that closes the file)")
    need(activity, f"{path} holds no activity")
    return activity


def read_window(signoff, figures):
    log = signoff / "activity" / "run.log"
    text = read_text(log)
    found = re.search(r"^SIGNOFF reset (\S+) (\S+)$", text, re.M)
    need(found, f"{log} has no 'SIGNOFF reset' line, which gives the run's length")
    length = float(found.group(2))
    report = json.loads(read_text(signoff / "report.json"))
    notes = [note for check in report.get("checks", {}).values() for note in check.get("notes", [])]
    counted = [re.search(r"activity is counted from (\S+) to (\S+) ns", note) for note in notes]
    counted = [match for match in counted if match]
    start, end = (float(counted[0].group(1)), float(counted[0].group(2))) if counted else (0.0, length)
    need("workload_ns" in figures, f"{signoff}/report.json has no workload_ns figure")
    need(abs((end - start) - figures["workload_ns"]) < 0.01,
         f"the activity window {start:g} to {end:g} ns does not match report.json's workload_ns {figures['workload_ns']:g}")
    bench = re.search(r"^workload window (\S+) to (\S+) us", text, re.M)
    return log, start, end, bool(counted), bench.groups() if bench else None


def read_power(path):
    rows = {}
    with open(path, encoding="latin-1") as handle:
        header = handle.readline().rstrip("\n")
        need(header == "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w", f"{path} line 1 is not the expected header")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            need(len(fields) == 6, f"{path} line {number} can't be read")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path} line {number} can't be read")
            internal, switching, leakage, total = values
            need(abs(internal + switching + leakage - total) <= 1e-15 + 1e-5 * abs(total),
                 f"{path} line {number}: the parts do not add up to the total")
            need(fields[0] not in rows, f"{path} line {number}: {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], values)
    need(rows, f"{path} holds no instances")
    return rows


def read_macro_power(config):
    settings = {}
    path = Path(config)
    data = tomllib.loads(read_text(path))
    if "include" in data:
        included = Path(data["include"])
        if not included.is_absolute():
            included = path.resolve().parent.parent / included
        settings = tomllib.loads(read_text(included))
    for key, value in data.items():
        if isinstance(value, dict) and isinstance(settings.get(key), dict):
            settings[key] = {**settings[key], **value}
        else:
            settings[key] = value
    return settings.get("power", {}).get("macro_mw", {}), path


def read_hold_logs(folder):
    need(Path(folder).is_dir(), f"{folder} is missing")
    found = []
    for log in sorted(Path(folder).glob("*.log")):
        inserted = []
        resized = 0
        table = None
        for line in read_text(log).splitlines():
            if line.startswith("Iteration | Resized | Buffers"):
                table = "hold"
            elif re.match(r"\s*Iter\s*\|", line):
                table = "other"
            final = re.match(r"\s*final\s*\|\s*(\d+)\s*\|\s*(\d+)\s*\|", line)
            if final and table == "hold":
                resized += int(final.group(1))
            count = re.search(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers\.", line)
            if count:
                inserted.append(int(count.group(1)))
        if inserted:
            found.append((log.stem, inserted, resized))
    need(found, f"no log in {folder} reports hold repair (RSZ-0032)")
    return found


def read_hold_stages(path):
    stages = []
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        fields = line.split("\t")
        need(len(fields) == 3 and fields[1].isdigit() and fields[2].isdigit(), f"{path} line {number} can't be read")
        stages.append((fields[0], int(fields[1]), int(fields[2])))
    need(stages, f"{path} holds no stages")
    return stages


# report layout

def table(headings, rows, align=None):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(heading)] + [len(row[index]) for row in cells]) for index, heading in enumerate(headings)]
    align = align or ["<"] + [">"] * (len(headings) - 1)
    lines = ["  ".join(f"{heading:{side}{width}}" for heading, side, width in zip(headings, align, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in cells:
        lines.append("  ".join(f"{value:{side}{width}}" for value, side, width in zip(row, align, widths)).rstrip())
    return lines


def prose(*sentences):
    return textwrap.wrap(" ".join(sentence for sentence in sentences if sentence), 110, break_on_hyphens=False)


def heading(title):
    return ["", title, ""]


def milliwatts(values):
    return [f"{value * 1e3:.3f}" for value in values]


def register_name(instance):
    return re.sub(r"\[\d+\]$", "", instance.split("$", 1)[0])


def enable_form(instance):
    suffix = instance.split("$", 1)[1] if "$" in instance else ""
    return "yes" if re.match(r"_S?DFFC?E_", suffix) else "no" if re.match(r"_S?DFF_", suffix) else "?"


class Design:
    def __init__(self, arguments):
        self.arguments = arguments
        self.signoff = Path(arguments.signoff)
        self.report_path = self.signoff / "report.json"
        report = json.loads(read_text(self.report_path))
        self.report = report
        self.figures = report.get("figures", {})
        for key in ("power_mw", "macro_power_mw"):
            need(key in self.figures, f"{self.report_path} has no {key} figure")
        self.clocks = {match.group(1): value for key, value in self.figures.items()
                       if (match := re.fullmatch(r"period_(\w+)_ns", key))}
        need(self.clocks, f"{self.report_path} has no period_<clock>_ns figures")
        self.frequencies = {clock: 1e9 / period for clock, period in self.clocks.items()}

        self.netlist_path = Path(arguments.results) / "6_final.v"
        self.netlist = Netlist(self.netlist_path)
        self.instances = self.netlist.instances
        for clock in self.clocks:
            need(self.netlist.directions.get(clock) == "input", f"{self.netlist_path} has no input port {clock}")
        used = {cell for cell, _ in self.instances.values()}
        self.liberty_script, self.liberty_files = library_files(self.signoff)
        self.cells = read_liberty(self.liberty_files, used)
        self.drivers, self.loads, self.pin_nets = connect(self.netlist, self.cells)

        self.power_path = self.signoff / "power" / "instances.tsv"
        self.power = read_power(self.power_path)
        missing = [name for name in self.instances if name not in self.power]
        need(not missing, f"{len(missing)} instances of the netlist have no row in {self.power_path}"
             + (f" (first {missing[0]})" if missing else ""))
        extra = [name for name in self.power if name not in self.instances]
        need(not extra, f"{len(extra)} rows of {self.power_path} name no instance of the netlist"
             + (f" (first {extra[0]})" if extra else ""))
        for name, (cell, _) in self.power.items():
            need(cell == self.instances[name][0], f"{self.power_path}: {name} is {cell}, the netlist has {self.instances[name][0]}")

        self.network, self.sinks, self.strays = trace_clocks(
            self.clocks, self.netlist, self.cells, self.drivers, self.loads, self.pin_nets)
        self.classify()

        self.macro_mw, self.config_path = read_macro_power(arguments.config)
        self.activity_path = self.signoff / "activity" / "activity.tcl"
        self.activity = read_activity(self.activity_path)
        self.run_log, self.start, self.end, self.noted, self.bench = read_window(self.signoff, self.figures)
        for clock, period in self.clocks.items():
            toggles = self.rate(clock)[0]
            need(abs(toggles / 2 / self.frequencies[clock] - 1) < 0.01,
                 f"{clock} toggles {toggles:.4g} times a second in {self.activity_path}, not twice in its {period:g} ns period")
        self.hold_logs = read_hold_logs(arguments.logs)
        self.hold_stages = read_hold_stages(arguments.hold_stages) if arguments.hold_stages else None
        self.values = {}

    def classify(self):
        self.groups = defaultdict(list)
        for name, (cell_name, connections) in self.instances.items():
            cell = self.cells.get(cell_name)
            if cell is None:
                need(not connections and not any(self.power[name][1]),
                     f"{name} ({cell_name}) has no Liberty cell but has connections or power, so it can't be classified")
                self.groups["physical"].append(name)
            elif cell["kind"] == "memory":
                self.groups["memory"].append(name)
            elif name in self.network:
                self.groups[f"clock {self.network[name]['role']}"].append(name)
            elif cell["kind"] == "sequential":
                self.groups["flop"].append(name)
            elif cell["kind"] == "gate":
                raise Failure(f"the clock gate {name} is on no clock path, so it can't be classified")
            elif HOLD_NAME.fullmatch(name):
                self.groups["hold"].append(name)
            else:
                self.groups["other"].append(name)

    def rate(self, pin):
        need(pin in self.activity, f"{self.activity_path} has no activity for {pin}")
        return self.activity[pin]

    def sums(self, names):
        totals = [0.0, 0.0, 0.0, 0.0]
        for name in names:
            for index, value in enumerate(self.power[name][1]):
                totals[index] += value
        return totals

    def header(self):
        inputs = [self.report_path, self.liberty_script, self.power_path, self.activity_path, self.run_log,
                  self.netlist_path, self.config_path]
        if self.hold_stages:
            inputs.append(Path(self.arguments.hold_stages))
        lines = ["Power breakdown of ssb", ""]
        lines += prose("Generated by scripts/power/breakdown.py, so it is not edited by hand.",
                       f"The inputs come from {self.arguments.run}.")
        lines += ["", "Files read:"]
        lines += [f"  {path} (sha256 {digest(path)[:12]})" for path in inputs]
        lines.append(f"  the {len(self.liberty_files)} Liberty files that sign-off's power run read, as listed in power.tcl")
        lines.append(f"  every log in {self.arguments.logs}, for RSZ-0032 and the hold repair tables")
        lines.append("")
        notes = self.report.get("checks", {}).get("power", {}).get("notes", [])
        lines += prose("Power is sign-off's figure for each instance at the typical corner, averaged over the activity",
                       "window given under enable duty. No other corner is read. The memories have only typical views",
                       "and a fixed addition, so every figure that includes them is an estimate.",
                       *(f"Sign-off notes that {note}." for note in notes))
        return lines

    def power_section(self):
        groups = self.groups
        memory_cells = Counter(self.instances[name][0] for name in groups["memory"])
        addition = sum(self.macro_mw.get(cell, 0.0) * count for cell, count in memory_cells.items())
        memory = self.sums(groups["memory"])
        memories = set(groups["memory"])
        standard = self.sums([name for name in self.instances if name not in memories])
        total = (standard[3] + memory[3]) * 1e3 + addition
        need(abs(total - self.figures["power_mw"]) <= 0.1,
             f"standard cells {standard[3] * 1e3:.3f} + memories {memory[3] * 1e3:.3f} + {addition:.3f} mW "
             f"= {total:.3f} mW, report.json gives {self.figures['power_mw']:.3f} mW")
        need(abs(memory[3] * 1e3 + addition - self.figures["macro_power_mw"]) <= 0.1,
             f"memories {memory[3] * 1e3:.3f} + {addition:.3f} mW differ from report.json's macro_power_mw "
             f"{self.figures['macro_power_mw']:.3f} mW")

        rows = [["memories, Liberty power", len(groups["memory"])] + milliwatts(memory),
                ["memories, sign-off's fixed addition", "", "", "", "", f"{addition:.3f}"],
                ["memories, total", len(groups["memory"]), "", "", "", f"{memory[3] * 1e3 + addition:.3f}"]]
        for key, label in [("clock buffer", "clock buffers and inverters"), ("clock gate", "clock gates"),
                           ("clock dummy", "clock dummy loads"), ("clock logic", "other clock logic"),
                           ("flop", "flops"), ("hold", "hold cells"), ("other", "other logic")]:
            if groups.get(key) or key != "clock logic":
                rows.append([label, len(groups.get(key, []))] + milliwatts(self.sums(groups.get(key, []))))
        rows.append(["physical cells, no Liberty view", len(groups["physical"]), "0.000", "0.000", "0.000", "0.000"])
        rows.append(["standard cells, total", len(self.instances) - len(memories)] + milliwatts(standard))
        rows.append(["block", len(self.instances), "", "", "", f"{total:.3f}"])

        clock_names = [name for key in ("clock buffer", "clock gate", "clock dummy", "clock logic") for name in groups.get(key, [])]
        self.values.update({
            "power_mw": total,
            "stdcell_mw": standard[3] * 1e3,
            "memory_mw": memory[3] * 1e3,
            "memory_total_mw": memory[3] * 1e3 + addition,
            "clock_mw": self.sums(clock_names)[3] * 1e3,
            "flops_mw": self.sums(groups.get("flop", []))[3] * 1e3,
            "hold_mw": self.sums(groups.get("hold", []))[3] * 1e3,
            "other_mw": self.sums(groups.get("other", []))[3] * 1e3,
        })
        lines = heading("Power by group (mW)")
        lines += table(["group", "cells", "internal", "switching", "leakage", "total"], rows)
        lines.append("")
        lines += prose(
            f"The block's total matches report.json's power_mw of {self.figures['power_mw']:.3f} mW within 0.1 mW, and",
            f"the memories' total its macro_power_mw of {self.figures['macro_power_mw']:.3f} mW. The fixed addition is",
            ", ".join(f"{count} x {self.macro_mw.get(cell, 0.0):g} mW for {cell}" for cell, count in sorted(memory_cells.items())),
            f"(power.macro_mw in {self.config_path} and the file it includes).",
            "The standard-cell total does not depend on the groups. The groups come from the final netlist's",
            "connectivity and the Liberty cells. The clock network holds every cell on a path from a clock port to a",
            "clock pin, the flops are the other sequential cells, and the hold cells are the remaining cells that carry",
            "hold repair's instance names. Physical cells (fill, decap and tap cells) have no Liberty view and no pins",
            "in the netlist.",
            f"Sign-off's own split is clock {self.figures.get('clock_power_mw', float('nan')):.3f},",
            f"sequential {self.figures.get('sequential_power_mw', float('nan')):.3f} and combinational",
            f"{self.figures.get('combinational_power_mw', float('nan')):.3f} mW, against {self.values['clock_mw']:.3f} mW",
            f"for the clock network, {self.values['flops_mw']:.3f} mW for the flops and",
            f"{self.values['hold_mw'] + self.values['other_mw']:.3f} mW for the hold cells and other logic here.")
        return lines

    def clock_section(self):
        per_clock = {clock: Counter() for clock in self.clocks}
        for name, entry in self.network.items():
            per_clock[entry["clock"]][entry["role"]] += 1
            if entry["role"] == "buffer":
                per_clock[entry["clock"]][f"shape {self.cells[self.instances[name][0]]['shape']}"] += 1
        for clock, gate, name, pin, kind in self.sinks:
            per_clock[clock]["flop" if kind == "sequential" else "macro pin"] += 1
            if kind == "sequential":
                per_clock[clock]["free" if gate is None else "gated"] += 1
        rows = []
        for label, key in [("buffers and inverters", "buffer"), ("  of which inverters", "shape inverter"),
                           ("clock gates", "gate"), ("dummy loads", "dummy"), ("other clock logic", "logic"),
                           ("flop clock pins", "flop"), ("  free, with no gate above", "free"),
                           ("  behind a clock gate", "gated"), ("memory clock pins", "macro pin")]:
            rows.append([label] + [per_clock[clock][key] for clock in self.clocks]
                        + [sum(per_clock[clock][key] for clock in self.clocks)])
        self.values.update({
            "clock_buffers": len(self.groups.get("clock buffer", [])),
            "clock_gates": len(self.groups.get("clock gate", [])),
            "dummy_loads": len(self.groups.get("clock dummy", [])),
            "clock_strays": len(self.strays),
            "free_registers": sum(per_clock[clock]["free"] for clock in self.clocks),
        })
        lines = heading("Clock network by connectivity")
        lines += table(["count"] + list(self.clocks) + ["both"], rows)

        by_type = Counter()
        type_power = defaultdict(float)
        for name, entry in self.network.items():
            key = (entry["role"], self.instances[name][0])
            by_type[key] += 1
            type_power[key] += self.power[name][1][3]
        lines += heading("Clock network by cell type")
        lines += table(["role", "cell", "cells", "mW"],
                       [[role, cell_name, count, f"{type_power[(role, cell_name)] * 1e3:.3f}"]
                        for (role, cell_name), count in sorted(by_type.items(), key=lambda item: (-type_power[item[0]], item[0]))],
                       ["<", "<", ">", ">"])
        elsewhere = Counter(cell_name for name, (cell_name, _) in self.instances.items()
                            if name not in self.network and cell_name in {cell for _, cell in by_type})
        lines.append("")
        lines += prose(
            "A buffer or inverter of the clock network is a cell on a clock path whose output reaches a clock pin",
            "(a flop, memory or gate clock pin). A dummy load is a cell on a clock path whose output reaches none.",
            "Pin directions, clock pins, gate pins and the kind of each cell come from Liberty.",
            ("Cells of the same types off the clock network: "
             + ", ".join(f"{count} {cell_name}" for cell_name, count in sorted(elsewhere.items())) + ".") if elsewhere else "")
        lines.append("")
        if self.strays:
            lines.append(f"Clock nets that reach a pin that is not a clock pin: {len(self.strays)}")
            lines.append("")
            lines += table(["clock", "net", "pin"], [list(stray) for stray in self.strays], ["<", "<", "<"])
        else:
            lines.append("No clock net reaches a pin that is not a clock pin.")
        return lines

    def hold_section(self):
        hold_named = [name for name in self.instances if HOLD_NAME.fullmatch(name)]
        delay_cells = [name for name, (cell_name, _) in self.instances.items() if DELAY_CELL.match(cell_name)]
        delay_elsewhere = [name for name in delay_cells if not HOLD_NAME.fullmatch(name)]
        logged = sum(sum(counts) for _, counts, _ in self.hold_logs)
        hold_types = Counter(self.instances[name][0] for name in hold_named)
        self.values.update({"hold_cells": len(hold_named), "hb_cells": len(delay_cells)})

        lines = heading("Hold cells")
        lines += table(["count", "cells"], [
            ["RSZ-0032 lines, summed over the logs", logged],
            ["hold-named cells (hold<N>) in the final netlist", len(hold_named)],
            ["HB* delay cells in the final netlist", len(delay_cells)],
            ["  of which not hold-named", len(delay_elsewhere)],
            ["hold-named cells of another type", len(hold_named) - (len(delay_cells) - len(delay_elsewhere))],
            ["hold-named cells on the clock network", sum(1 for name in hold_named if name in self.network)],
        ])
        lines.append("")
        lines += prose("Hold-named cells by type:",
                       ", ".join(f"{count} {cell_name}" for cell_name, count in hold_types.most_common()) + ".")

        stage_counts = {stage: hold for stage, hold, _ in self.hold_stages or []}
        stage_order = [stage for stage, _, _ in self.hold_stages or []]

        def found(log):
            before, after = ECO_SESSION.get(log, (None, log))
            if after not in stage_counts:
                return ""
            if before is None:
                index = stage_order.index(after)
                if index == 0:
                    return ""
                before = stage_order[index - 1]
            return f"{stage_counts[after] - stage_counts.get(before, 0):+d}" if before in stage_counts else ""

        headings = ["log", "RSZ-0032 lines", "sum", "resized by hold repair"]
        rows = [[log, " + ".join(map(str, counts)), sum(counts), resized] for log, counts, resized in self.hold_logs]
        if self.hold_stages:
            headings.append("hold-named cells added")
            rows = [row + [found(row[0])] for row in rows]
        lines.append("")
        lines += table(headings, rows)
        if self.hold_stages:
            stage_rows = []
            previous = None
            for stage, count, delay in self.hold_stages:
                stage_rows.append([stage, count, delay, "" if previous is None else f"{count - previous:+d}"])
                previous = count
            lines += heading("Hold-named cells in the stage databases")
            lines += table(["database", "hold-named", "HB*", "change"], stage_rows)
        lines.append("")
        lines += prose(
            "Hold repair (repair_hold in flow/load.tcl, called by the repair, clock-tree, global-route and ECO stages)",
            "runs repair_timing -hold, which names every buffer it inserts hold<N>. The ECO rounds run in the",
            "detailed-route session after 5_3_route.odb is written, so their lines are in 5_3_route.log and their",
            "cells appear in 5_4_repaired.odb (first round) and 5_4_eco.odb.",
            "HB* cells are kept out of every other repair (set_dont_use outside repair_hold), so an HB* cell without",
            "a hold name would have come from elsewhere. A hold-named cell of another type was resized by hold repair",
            "itself, as the resized column of the hold repair tables shows.")
        lines.append("")
        if len(hold_named) > logged:
            lines += prose(
                f"The final netlist holds {len(hold_named) - logged} more hold-named cells than the RSZ-0032 lines add up to.",
                "The resizer's hold repair (RepairHold::repairEndHold) sets its count of inserted buffers back to zero",
                "whenever it backs out a buffer that cost setup slack or slew, so RSZ-0032 gives only the buffers",
                "inserted after the last one backed out, and is a lower bound.",
                "The stage databases above give the true additions." if self.hold_stages else
                "Run scripts/power/hold_stages.tcl on the stage databases (make power-breakdown does) for the true additions.")
        elif len(hold_named) < logged:
            lines += prose(f"The final netlist holds {logged - len(hold_named)} fewer hold-named cells than the logs report,",
                           "so later stages removed some.")
        else:
            lines.append("The logs and the final netlist agree.")
        return lines

    def duty_section(self):
        lines = heading("Enable duty")
        if self.noted:
            window = f"{self.start:g} to {self.end:g} ns of the run, as sign-off's notes state"
        else:
            window = (f"the whole run, 0 to {self.end:g} ns, because sign-off was given no power.from_ns or "
                      "power.to_ns")
        lines += prose(
            f"Activity is read from {self.activity_path}, whose counts cover {window}. The run's length comes from the",
            f"SIGNOFF reset line of {self.run_log}, and report.json's workload_ns of {self.figures['workload_ns']:g} ns",
            "matches it.",
            (f"The bench's own workload window, {self.bench[0]} to {self.bench[1]} us in run.log, is where it measures"
             " throughput. The activity does not use that window, so reset and the quiet start and end of the run are"
             " part of every duty below.") if self.bench and not self.noted else "")
        lines.append("")
        lines += prose(
            "Per-instance power cannot show an idle enable. A flop whose clock runs draws its clock power whether its",
            "enable is high or low, and its power looks the same either way. The duties below are therefore read from",
            "the activity of the enable pins. Free registers have no enable pin, so their figure is the change rate of",
            "Q (transitions a second over the clock frequency). It is a lower bound of the duty that any load enable of",
            "that register could have.")

        gate_flops = defaultdict(list)
        free = defaultdict(list)
        macro_clock_pins = defaultdict(dict)
        for clock, gate, name, pin, kind in self.sinks:
            if kind == "sequential":
                outputs = self.cells[self.instances[name][0]]["outputs"]
                need(outputs, f"the flop {name} has no output pin in Liberty")
                changes = self.rate(f"{name}.{outputs[0]}")[0] / self.frequencies[clock]
                (gate_flops[gate] if gate else free[clock]).append((name, changes))
            else:
                macro_clock_pins[name][pin] = clock

        rows = []
        busy = []
        for gate in (name for name, entry in self.network.items() if entry["role"] == "gate"):
            roles = {info["role"]: pin for pin, info in self.cells[self.instances[gate][0]]["pins"].items()}
            need(all(role in roles for role in ("clock", "enable", "out")), f"the clock gate {gate} lacks a clock, enable or output pin in Liberty")
            clock = self.network[gate]["clock"]
            enable = self.rate(f"{gate}.{roles['enable']}")[1]
            clock_in = self.rate(f"{gate}.{roles['clock']}")[0]
            clock_out = self.rate(f"{gate}.{roles['out']}")[0]
            flops = gate_flops.get(gate, [])
            rows.append([gate, clock, f"{enable:.3f}", f"{clock_out / clock_in if clock_in else 0.0:.3f}", len(flops)])
            if enable > DUTY_BAR:
                passed = clock_out / 2 / self.frequencies[clock]
                changes = [change for _, change in flops]
                mean = sum(changes) / len(changes) if changes else 0.0
                busy.append([gate, f"{enable:.3f}", len(flops), f"{mean:.4f}",
                             f"{mean / passed if passed else 0.0:.4f}", f"{max(changes, default=0.0) / passed if passed else 0.0:.4f}"])
        rows.sort(key=lambda row: (-float(row[2]), row[0]))
        lines += heading(f"Clock gates ({len(rows)}): enable duty, gated clock rate over the clock's rate, flops driven")
        lines += table(["gate", "clock", "enable duty", "clock rate", "flops"], rows)
        lines += heading(f"Gates with an enable duty above {DUTY_BAR}: {len(busy)}")
        if busy:
            lines += table(["gate", "enable duty", "flops", "Q changes a cycle", "a passed cycle, mean", "max"],
                           sorted(busy, key=lambda row: -float(row[1])))
            lines.append("")
            lines += prose("A passed cycle is a clock cycle that the gate lets through. The last two columns give the share",
                           "of passed cycles in which a flop's Q changes, as the mean over the gate's flops and for its",
                           "busiest flop.")

        rows = []
        for name in self.groups["memory"]:
            cell = self.cells[self.instances[name][0]]
            clock_text = []
            energy = 0.0
            for pin, info in cell["pins"].items():
                if not info["clock"]:
                    continue
                clock = macro_clock_pins[name].get(pin)
                need(clock, f"the memory clock pin {name}/{pin} is on no clock path")
                toggles = self.rate(f"{name}.{pin}")[0]
                clock_text.append(f"{pin} {toggles / 2 / self.frequencies[clock]:.3f}")
                energy += (info["energy"] or 0.0) * toggles
            enables = [f"{pin} {self.rate(f'{name}.{pin}')[1]:.3f}" for pin, info in cell["pins"].items()
                       if info["direction"] == "input" and not info["clock"] and not info["bits"]]
            rows.append([name, self.instances[name][0], ", ".join(clock_text), ", ".join(enables),
                         f"{self.power[name][1][0] * 1e3:.3f}", f"{energy * 1e3:.3f}"])
        lines += heading("Memories: clock edges a clock cycle, enable duty, and internal power (mW)")
        lines += table(["memory", "cell", "clock pins", "enables", "internal", "of it, clock pins"], rows,
                       ["<", "<", "<", "<", ">", ">"])
        lines.append("")
        lines += prose(
            "The enables are the memory's scalar inputs that are not clock pins, with the share of time each is high.",
            "The last column is the clock-pin energy of the Liberty view times the clock pins' transitions. That",
            "energy is charged at every clock edge whatever the enables, so the clock pins' edge rate, not the enable",
            "duty, sets the memories' Liberty power.")

        for clock in self.clocks:
            grouped = defaultdict(list)
            for name, change in free[clock]:
                grouped[register_name(name)].append((name, change))
            rows = []
            for register, members in grouped.items():
                changes = [change for _, change in members]
                forms = {enable_form(name) for name, _ in members}
                rows.append((len(members) * (1 - max(changes)), register, len(members), sum(changes) / len(changes),
                             max(changes), forms.pop() if len(forms) == 1 else "mixed"))
            rows.sort(key=lambda row: (-row[0], row[1]))
            shown = min(self.arguments.top, len(rows))
            lines += heading(f"Free {clock} registers: {len(free[clock])} flops in {len(rows)} registers, "
                             f"the {shown} largest idle ones")
            lines += table(["register", "flops", "Q changes a cycle, mean", "max", "idle flops", "RTL enable"],
                           [[register, count, f"{mean:.4f}", f"{peak:.4f}", f"{idle:.1f}", form]
                            for idle, register, count, mean, peak, form in rows[:shown]],
                           ["<", ">", ">", ">", ">", "<"])
        lines.append("")
        lines += prose(
            "A register is a flop's instance name without its synthesis suffix ($...) and its last bit index, so the",
            "bits of one register merge and the copies made by generate loops stay apart. Idle flops are flops x",
            "(1 - max), the most that one load enable could stop. The RTL enable column is read from the synthesis",
            "suffix. DFFE and SDFFE registers have a load enable in the RTL, which the netlist builds as a feedback",
            "multiplexer.")
        return lines



def main():
    parser = argparse.ArgumentParser(description="power by group, clock network, hold cells and enable duty of a sign-off run")
    parser.add_argument("--signoff", default="build/signoff/ssb", help="sign-off's output folder for the block")
    parser.add_argument("--results", default="build/flow/results")
    parser.add_argument("--logs", default="build/flow/logs")
    parser.add_argument("--config", default=str(PROJECT_ROOT / "signoff" / "ssb.toml"), help="sign-off's configuration")
    parser.add_argument("--hold-stages", help="hold-named and HB* cells in each stage database (scripts/power/hold_stages.tcl)")
    parser.add_argument("--run", default="a build of the working tree", help="the run that made the inputs")
    parser.add_argument("--limit", action="append", default=[], metavar="NAME=VALUE", help="a bar that the figure must not exceed")
    parser.add_argument("--top", type=int, default=40, help="free-register groups listed for each clock")
    parser.add_argument("--output", default="build/power/breakdown.txt")
    arguments = parser.parse_args()
    started = time.time()

    bars = []
    for limit in arguments.limit:
        name, _, value = limit.partition("=")
        try:
            bars.append((name, float(value)))
        except ValueError:
            print(f"FAIL power_breakdown: the bar {limit} is not NAME=NUMBER")
            return 2
    try:
        design = Design(arguments)
        lines = design.header()
        lines += design.power_section()
        lines += design.clock_section()
        lines += design.hold_section()
        lines += design.duty_section()
        unknown = [name for name, _ in bars if name not in design.values]
        need(not unknown, f"no figure named {', '.join(unknown)} (known: {', '.join(sorted(design.values))})")
    except Failure as failure:
        print(f"FAIL power_breakdown: {failure}")
        return 2

    over = []
    rows = []
    for name, bar in bars:
        value = design.values[name]
        rows.append([name, f"{value:g}", f"{bar:g}", "over" if value > bar else "within"])
        if value > bar:
            over.append(f"{name} is {value:g}, over {bar:g}")
    lines += heading("Bars")
    lines += table(["figure", "value", "at most", "result"], rows) if rows else ["No bars were given, so none was checked."]
    output = Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")
    print(f"power breakdown written to {output} in {time.time() - started:.1f} s")
    for entry in over:
        print(f"FAIL limit {entry}")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
