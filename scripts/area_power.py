#!/usr/bin/env python3
# Power and area by group, unit and origin

import argparse
import collections
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import count_cells

# Units of each level by instance name
UNITS = {
    "irc_tile": [
        ("feed buffers", r"^(g_feed\[|feed_)"),
        ("engine", r"^u_engine\.(?!u_cell\.|g_lane\[|u_rsqrt\.)"),
        ("MAC cell", r"^u_engine\.u_cell\.(?!u_multiplier_)"),
        ("multipliers", r"^u_engine\.u_cell\.u_multiplier_"),
        ("post lanes", r"^u_engine\.g_lane\["),
        ("rsqrt", r"^u_engine\.u_rsqrt\."),
        ("chain and receive buffers", r"^(u_chain\.|piv_in_|piv_out_)"),
        ("bank port", r"^(u_bank_port\.|bank_)"),
        ("solution port", r"^(sol_|grant_|relay_credit_)"),
        ("index and reset", r"^(index_register|reset_n_retimed)"),
    ],
    "irc_top": [
        ("tiles", r"^u_tile\d+$"),
        ("banks", r"^u_bank\d+\."),
        ("channel buffers", r"^u_chbuf\d+\."),
        ("residual feeder", r"^u_residual_feeder\."),
        ("channel feeder", r"^u_channel_feeder\."),
        ("feed repeaters", r"^u_feed_(east|west)\."),
        ("sequencer", r"^u_sequencer\."),
        ("pivot spine", r"^u_pivot_spine\."),
        ("weight output", r"^u_weight_output\."),
        ("register file and port", r"^(u_register_file|u_register_port)\."),
        ("reset synchronizers", r"^u_reset_(clk|reg)\."),
    ],
}
CLOCK_TREE = "clock tree"
UNATTRIBUTED = "unattributed"

# Groups in table order
CLOCK = "Clock network"
REGISTERS = "Registers"
LOGIC = "Combinational logic"
SRAMS = "SRAMs"
BLOCKS = "Tiles"
GROUPS = [CLOCK, REGISTERS, LOGIC, SRAMS, BLOCKS]

REGISTER_MASTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
BUFFER_MASTER = re.compile(r"^(BUF|INV|CKINV|HB\d)")
GATE_MASTER = re.compile(r"^ICG")
NOT_COUNTED = ("fill and decap cells", "tap cells and end caps")
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class InputError(Exception):
    pass


def progress(message):
    print(f"area_power: {message}", file=sys.stderr, flush=True)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def open_input(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    return open(path)


def read_lef(paths):
    masters = {}
    for path in paths:
        with open_input(path) as lef:
            macro = None
            pin = None
            for number, line in enumerate(lef, 1):
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) == 2:
                    macro = {"class": "", "size": None, "pins": {}}
                    masters[fields[1]] = macro
                    name = fields[1]
                elif macro is None:
                    continue
                elif fields[0] == "END" and len(fields) == 2 and fields[1] == name:
                    if macro["size"] is None:
                        raise InputError(f"{path}:{number}: macro {name} has no SIZE")
                    macro = None
                    pin = None
                elif fields[0] == "CLASS" and pin is None:
                    macro["class"] = fields[1]
                elif fields[0] == "SIZE":
                    try:
                        macro["size"] = (float(fields[1]), float(fields[3]))
                    except (IndexError, ValueError):
                        raise InputError(f"{path}:{number}: cannot read {line.strip()!r}")
                elif fields[0] == "PIN" and len(fields) == 2:
                    pin = fields[1]
                    macro["pins"][pin] = {"direction": "", "use": ""}
                elif pin and fields[0] == "DIRECTION":
                    macro["pins"][pin]["direction"] = fields[1]
                elif pin and fields[0] == "USE":
                    macro["pins"][pin]["use"] = fields[1]
                elif pin and fields == ["END", pin]:
                    pin = None
    if not masters:
        raise InputError("no macros read from the LEF files")
    return masters


def read_def(path):
    design = None
    units = None
    die = None
    components = {}
    inside = False
    with open_input(path) as layout:
        for number, line in enumerate(layout, 1):
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(points) < 2:
                    raise InputError(f"{path}:{number}: cannot read the die area")
                die = [(int(x), int(y)) for x, y in points]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                if len(fields) < 3:
                    raise InputError(f"{path}:{number}: cannot read {line.strip()!r}")
                components[unescape(fields[1])] = fields[2]
    if design is None or units is None or die is None or not components:
        raise InputError(f"{path}: DESIGN, UNITS, DIEAREA or COMPONENTS missing")

    # Die area from its corners, a rectangle or a polygon
    if len(die) == 2:
        (x1, y1), (x2, y2) = die
        die_area = abs(x2 - x1) * abs(y2 - y1)
    else:
        die_area = abs(sum(die[i][0] * die[i - 1][1] - die[i - 1][0] * die[i][1] for i in range(len(die)))) / 2
    return design, die_area / units / units, components


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[\[\]().,;{}:]|\S")


def read_netlist(path):
    try:
        return parse_netlist(path)
    except (IndexError, ValueError):
        raise InputError(f"{path}: the netlist ends or breaks off inside a statement")


def parse_netlist(path):
    with open_input(path) as netlist:
        text = re.sub(r"//[^\n]*", "", netlist.read())
    tokens = TOKEN.findall(text)
    ports = {}
    instances = {}
    position = 0

    def net_reference():
        nonlocal position
        token = tokens[position]
        position += 1
        if "'" in token:
            return None
        name = unescape(token)
        if position < len(tokens) and tokens[position] == "[":
            name += "[" + tokens[position + 1] + "]"
            position += 3
        return name

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            position = tokens.index(";", position) + 1
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            names = [unescape(t) for t in tokens[position + 1:end] if t not in (",",) and not t.isdigit()
                     and t not in ("[", "]", ":")]
            if token != "wire":
                for name in names:
                    ports[name] = token
            position = end + 1
        elif token == "endmodule":
            position += 1
        elif token == "assign":
            raise InputError(f"{path}: assign statements are not read")
        else:
            # Instance: master, name, then the pin list
            master = token
            name = unescape(tokens[position + 1])
            if tokens[position + 2] != "(":
                raise InputError(f"{path}: cannot read the instance after {master} {name}")
            position += 3
            pins = []
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise InputError(f"{path}: cannot read the pins of {name}")
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == "{":
                    position += 1
                    while tokens[position] != "}":
                        if tokens[position] == ",":
                            position += 1
                            continue
                        net = net_reference()
                        if net is not None:
                            pins.append((pin, net))
                    position += 1
                elif tokens[position] != ")":
                    net = net_reference()
                    if net is not None:
                        pins.append((pin, net))
                if tokens[position] != ")":
                    raise InputError(f"{path}: cannot read pin {pin} of {name}")
                position += 1
            position += 1
            if tokens[position] != ";":
                raise InputError(f"{path}: no semicolon after instance {name}")
            position += 1
            instances[name] = (master, pins)
    if not instances:
        raise InputError(f"{path}: no instances read")
    return ports, instances


def read_power(path):
    rows = {}
    with open_input(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [column for column in POWER_COLUMNS if column not in header]
        if missing:
            raise InputError(f"{path}: columns {', '.join(missing)} missing")
        index = [header.index(column) for column in POWER_COLUMNS]
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, master = fields[index[0]], fields[index[1]]
                values = [float(fields[i]) * 1e3 for i in index[2:]]
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: cannot read {line.strip()!r}")
            rows[name] = (master, *values)
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open_input(path) as script:
        for number, line in enumerate(script, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            if line.startswith("foreach"):
                break
            match = ACTIVITY.match(line)
            if not match:
                raise InputError(f"{path}:{number}: cannot read {line!r}")
            try:
                activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read {line!r}")
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


def read_report(path):
    with open_input(path) as report:
        try:
            data = json.load(report)
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: {error}")
    try:
        figures = data["figures"]
        notes = data["checks"]["power"].get("notes", [])
        for figure in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "cell_area_um2"):
            float(figures[figure])
    except (KeyError, TypeError, ValueError) as error:
        raise InputError(f"{path}: power section or figure {error} missing")
    return figures, notes


def read_macro_power(paths):
    macro_mw = {}
    pending = list(paths)
    while pending:
        path = pending.pop(0)
        with open_input(path):
            pass
        with open(path, "rb") as config:
            try:
                settings = tomllib.load(config)
            except tomllib.TOMLDecodeError as error:
                raise InputError(f"{path}: {error}")
        included = settings.get("include", [])
        pending += [included] if isinstance(included, str) else included
        for master, value in settings.get("power", {}).get("macro_mw", {}).items():
            macro_mw[master] = float(value)
    return macro_mw


class Design:
    def __init__(self, masters, ports, instances):
        self.masters = masters
        self.instances = instances
        self.drivers = collections.defaultdict(list)
        self.sinks = collections.defaultdict(list)
        self.pin_net = {}
        for name, (master, pins) in instances.items():
            cell = masters.get(master)
            if cell is None:
                raise InputError(f"no LEF for {master} (instance {name})")
            for pin, net in pins:
                self.pin_net.setdefault((name, pin), net)
                direction = self.direction(master, pin)
                if direction == "OUTPUT":
                    self.drivers[net].append((name, pin))
                elif direction == "INPUT":
                    self.sinks[net].append((name, pin))
                else:
                    raise InputError(f"pin {pin} of {master} has no direction in its LEF")

    def direction(self, master, pin):
        pins = self.masters[master]["pins"]
        entry = pins.get(pin) or pins.get(pin + "[0]")
        return entry["direction"] if entry else ""

    def is_clock_pin(self, master, pin):
        cell = self.masters[master]
        entry = cell["pins"].get(pin, {})
        return entry.get("use") == "CLOCK" or (cell["class"] == "BLOCK" and pin.lower() == "clk")

    def driver_of(self, name, pin):
        net = self.pin_net.get((name, pin))
        if net is None:
            return None, None
        drivers = self.drivers.get(net, [])
        return (drivers[0] if drivers else (None, None)), net

    # Walk back from a clock pin through buffers and inverters to a clock gate, if any
    def trace_clock(self, name, pin, network):
        while True:
            (driver, _), _ = self.driver_of(name, pin)
            if driver is None:
                return None
            master = self.instances[driver][0]
            if GATE_MASTER.match(master):
                network.add(driver)
                return driver
            if not BUFFER_MASTER.match(master):
                return None
            network.add(driver)
            name, pin = driver, "A"


# Register name of a clock gate, with indices and numbered instances as *
def gate_group(gate):
    name = re.sub(r"\.u_cell$", "", gate)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"^(u_[a-z_]*[a-z])\d+\.", r"\1*.", name)


def check_total(label, figure, reference, tolerance=0.001):
    difference = (figure - reference) / reference if reference else float("inf")
    progress(f"{label}: {figure:.3f} mW, sign-off gives {reference:.3f} mW ({difference:+.4%})")
    if abs(difference) > tolerance:
        raise InputError(f"{label} {figure:.3f} mW differs from sign-off's {reference:.3f} mW by more than 0.1%")


def table(headers, rows, title=None):
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = []
    if title:
        lines += [title, "-" * len(title), ""]
    lines.append(rule)
    lines.append("  ".join(text.ljust(width) for text, width in zip(headers, widths)).rstrip())
    lines.append(rule)
    for row in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def milliwatts(value):
    return f"{value:,.3f}"


def main():
    parser = argparse.ArgumentParser(description="Power at the workload and area of one level, by group, unit and origin")
    parser.add_argument("signoff", help="the level's sign-off folder (power/instances.tsv, activity/activity.tcl, report.json)")
    parser.add_argument("--def", dest="def_file", required=True, help="the flow's final DEF")
    parser.add_argument("--netlist", required=True, help="the flow's final Verilog netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--config", nargs="*", default=[],
                        help="the level's sign-off configuration, whose included files give [power] macro_mw")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=REPORT",
                        help="report.json of a hardened block placed at this level")
    parser.add_argument("--rst", help="write the tables to this file")
    arguments = parser.parse_args()
    try:
        text = run(arguments)
    except InputError as error:
        print(f"area_power: FAILED: {error}", file=sys.stderr)
        sys.exit(1)
    print(text)
    if arguments.rst:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.rst)), exist_ok=True)
        with open(arguments.rst, "w") as output:
            output.write(text)
        progress(f"wrote {arguments.rst}")


def run(arguments):
    # Read the inputs
    progress(f"reading the LEF files ({len(arguments.lef)})")
    masters = read_lef(arguments.lef)
    progress(f"reading {arguments.def_file}")
    design_name, die_area, components = read_def(arguments.def_file)
    if design_name not in UNITS:
        raise InputError(f"no units are defined for design {design_name}")
    progress(f"reading {arguments.netlist}")
    ports, instances = read_netlist(arguments.netlist)
    power_path = os.path.join(arguments.signoff, "power", "instances.tsv")
    progress(f"reading {power_path}")
    power = read_power(power_path)
    activity_path = os.path.join(arguments.signoff, "activity", "activity.tcl")
    progress(f"reading {activity_path}")
    activity = read_activity(activity_path)
    figures, notes = read_report(os.path.join(arguments.signoff, "report.json"))
    macro_mw = read_macro_power(arguments.config)
    blocks = {}
    for entry in arguments.block:
        master, _, path = entry.partition("=")
        if not path:
            raise InputError(f"--block {entry}: give MASTER=REPORT")
        blocks[master] = read_report(path)[0]

    # Match the three views of the layout
    missing = sorted(set(power) - set(components))
    if missing:
        raise InputError(f"{len(missing)} instances of the power table are not in the DEF, for example {missing[0]}")
    missing = sorted(set(components) - set(power))
    if missing:
        raise InputError(f"{len(missing)} instances of the DEF have no power, for example {missing[0]}")
    missing = sorted(name for name in instances if name not in components)
    if missing:
        raise InputError(f"{len(missing)} netlist instances are not in the DEF, for example {missing[0]}")
    for name, master in components.items():
        if master not in masters:
            raise InputError(f"no LEF for {master} (instance {name})")
    progress(f"{design_name}: {len(components):,} placed instances, {len(instances):,} in the netlist")
    design = Design(masters, ports, instances)

    # Sort every instance into a group
    origin = {name: count_cells.origin_of(name, master) for name, master in components.items()}
    counted = [name for name in components if origin[name] not in NOT_COUNTED]
    missing = [name for name in counted if name not in instances]
    if missing:
        raise InputError(f"{len(missing)} cells of the DEF are not in the netlist, for example {missing[0]}")
    clock_network = set()
    gate_of = {}
    for name in counted:
        master = components[name]
        for pin, _ in instances.get(name, (master, []))[1]:
            if design.is_clock_pin(master, pin):
                gate = design.trace_clock(name, pin, clock_network)
                if REGISTER_MASTER.match(master) and gate is not None:
                    gate_of[name] = gate
    group = {}
    for name in counted:
        master = components[name]
        if masters[master]["class"] == "BLOCK":
            if master in blocks:
                group[name] = BLOCKS
            elif master.startswith("fakeram"):
                group[name] = SRAMS
            else:
                raise InputError(f"macro {master} is neither an SRAM nor a hardened block given with --block")
        elif name in clock_network or GATE_MASTER.match(master):
            group[name] = CLOCK
        elif REGISTER_MASTER.match(master):
            group[name] = REGISTERS
        else:
            group[name] = LOGIC

    # Power of each instance, with the blocks' own runs and sign-off's SRAM addition
    instance_power = {}
    for name in counted:
        master, internal, switching, leakage, total = power[name]
        if master != components[name]:
            raise InputError(f"{name} is {master} in the power table but {components[name]} in the DEF")
        if group[name] == BLOCKS:
            figure = blocks[master]
            internal = figure["internal_power_mw"]
            switching = figure["switching_power_mw"]
            leakage = figure["leakage_power_mw"]
            total = figure["power_mw"]
            stated = [float(value) for note in notes if master in note
                      for value in re.findall(r"([\d.]+) mW", note)]
            if not stated:
                raise InputError(f"report.json's power notes do not say how {master} counts")
            if abs(stated[0] - total) > 0.006:
                raise InputError(f"{master} counts with {stated[0]} mW in sign-off's notes, its report gives {total:.3f} mW")
        added = 0.0
        if group[name] == SRAMS:
            if master not in macro_mw:
                raise InputError(f"no macro_mw for {master} in the configuration")
            added = macro_mw[master]
        instance_power[name] = (internal, switching, leakage, total + added, added)
    level_total = sum(value[3] for value in instance_power.values())
    check_total(f"{design_name} total power", level_total, float(figures["power_mw"]))

    # Name each cell's unit, by its name or by the cells it drives
    rules = [(unit, re.compile(pattern)) for unit, pattern in UNITS[design_name]]
    unit_order = [unit for unit, _ in rules]
    unit = {}
    how = collections.Counter()
    for name in counted:
        for candidate, pattern in rules:
            if pattern.search(name):
                unit[name] = candidate
                break
        else:
            if "." in name:
                unit[name] = name.split(".")[0]
            elif group[name] == CLOCK:
                unit[name] = CLOCK_TREE
                how["clock tree"] += 1
    for name in unit:
        if unit[name] not in unit_order and unit[name] != CLOCK_TREE:
            unit_order.append(unit[name])

    def neighbours(name, direction):
        found = []
        for pin, net in instances.get(name, ("", []))[1]:
            pin_direction = design.direction(instances[name][0], pin)
            if direction == "loads" and pin_direction == "OUTPUT":
                found += [sink for sink, _ in design.sinks.get(net, [])]
            elif direction == "drivers" and pin_direction == "INPUT":
                found += [driver for driver, _ in design.drivers.get(net, [])]
        return found

    def spread(direction, method):
        reverse = "drivers" if direction == "loads" else "loads"
        frontier = [name for name in unit if unit[name] != CLOCK_TREE]
        while frontier:
            candidates = {other for name in frontier for other in neighbours(name, reverse)
                          if other not in unit and other in group}
            chosen = {}
            for candidate in candidates:
                votes = collections.Counter(unit[other] for other in neighbours(candidate, direction)
                                            if other in unit and unit[other] != CLOCK_TREE)
                if votes:
                    best = max(votes.values())
                    chosen[candidate] = min((unit_order.index(u), u) for u, v in votes.items() if v == best)[1]
            unit.update(chosen)
            how[method] += len(chosen)
            frontier = list(chosen)

    progress("following the nets of unnamed cells")
    spread("loads", "by the cells they drive")
    spread("drivers", "by the cells driving them")
    for name in counted:
        if name not in unit:
            unit[name] = UNATTRIBUTED
            how["unattributed"] += 1
    for extra in (CLOCK_TREE, UNATTRIBUTED):
        if extra in unit.values():
            unit_order.append(extra)

    # Clock gating
    registers = [name for name in counted if group[name] == REGISTERS]
    gates = [name for name in counted if GATE_MASTER.match(components[name])]
    gate_groups = collections.defaultdict(lambda: {"gates": 0, "flops": 0, "duty": []})
    for gate in gates:
        key = gate_group(gate)
        entry = gate_groups[key]
        entry["gates"] += 1
        enable = activity.get(f"{gate}.ENA")
        if enable is None:
            net = design.pin_net.get((gate, "ENA"))
            enable = activity.get(net) if net else None
        if enable is None:
            raise InputError(f"no activity for the enable of {gate}")
        entry["duty"].append(enable[1])
    for flop, gate in gate_of.items():
        gate_groups[gate_group(gate)]["flops"] += 1
    gated = len(gate_of)
    gated_power = sum(instance_power[name][3] for name in gate_of)
    ungated_power = sum(instance_power[name][3] for name in registers if name not in gate_of)

    # Sum by group, unit and origin
    def area(name):
        width, height = masters[components[name]]["size"]
        return width * height

    by_group = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.Counter())
    by_origin = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name in counted:
        internal, switching, leakage, total, added = instance_power[name]
        row = by_group[group[name]]
        row[0] += 1
        row[1] += area(name)
        row[2] += internal
        row[3] += switching
        row[4] += leakage
        row[5] += total - added
        row[6] += added
        cells = by_unit[unit[name]]
        cells["cells"] += group[name] not in (SRAMS, BLOCKS)
        cells["flops"] += group[name] == REGISTERS
        cells["gated"] += name in gate_of
        cells[group[name]] += total
        cells["total"] += total
        if group[name] not in (SRAMS, BLOCKS):
            row = by_origin[origin[name]]
            row[0] += 1
            row[1] += area(name)
            row[2] += total
            row[3] += leakage
    fill = collections.Counter(origin[name] for name in components if origin[name] in NOT_COUNTED)

    # Hold the cell area to sign-off's figure
    cell_area = sum(row[1] for row in by_origin.values())
    reference_area = float(figures["cell_area_um2"])
    progress(f"cell area {cell_area:,.2f} um2, sign-off gives {reference_area:,.2f} um2")
    if abs(cell_area - reference_area) > 0.001 * reference_area:
        raise InputError(f"cell area {cell_area:.2f} um2 differs from sign-off's {reference_area:.2f} um2")

    # Power by group
    present = [name for name in GROUPS if name in by_group]
    text = [f"{design_name}: power and area", "=" * len(f"{design_name}: power and area"), ""]
    rows = []
    for name in present:
        count, group_area, internal, switching, leakage, total, added = by_group[name]
        label = name
        if name == BLOCKS:
            block = sorted({components[i] for i in counted if group[i] == BLOCKS})[0]
            label = f"Tiles, {count} x {blocks[block]['power_mw']:.2f} mW"
        rows.append([label, f"{count:,}", f"{group_area:,.1f}", milliwatts(internal), milliwatts(switching),
                     f"{leakage:.4f}", milliwatts(total), f"{100 * total / level_total:.1f}%"])
        if added:
            rows.append([f"SRAMs, {added / count:g} mW each added", "", "", "", "", "",
                         milliwatts(added), f"{100 * added / level_total:.1f}%"])
    totals = [sum(by_group[name][i] for name in present) for i in range(7)]
    rows.append(["Total", f"{totals[0]:,}", f"{totals[1]:,.1f}", milliwatts(totals[2]), milliwatts(totals[3]),
                 f"{totals[4]:.4f}", milliwatts(totals[5] + totals[6]), "100.0%"])
    text.append(table(["Group", "Cells", "Area (um2)", "Internal (mW)", "Switching (mW)", "Leakage (mW)",
                       "Total (mW)", "Share"], rows, "Power by group"))
    paragraph = (
        f"Power is sign-off's own figure of each instance at TT on the workload, and the total is sign-off's "
        f"power_mw of {float(figures['power_mw']):.2f} mW. The clock network holds the clock gates and every "
        f"buffer and inverter between a clock port and a clock pin. Area leaves out "
        f"{sum(fill.values()):,} fill, decap and tap cells.")
    if BLOCKS in by_group:
        paragraph += (
            " Each tile counts with the internal, switching, leakage and total power of the tile's own "
            "sign-off run, as sign-off counts it, and its area is its outline. Sign-off adds the power that "
            "the configuration's macro_mw gives to each SRAM's Liberty figure.")
    text.append(paragraph + "\n")

    # Power by unit
    columns = [name for name in GROUPS if name in by_group]
    rows = []
    for name in unit_order:
        if name not in by_unit:
            continue
        cells = by_unit[name]
        rows.append([name, f"{cells['cells']:,}", f"{cells['flops']:,}", f"{cells['gated']:,}"]
                    + [milliwatts(cells[column]) if cells[column] else "-" for column in columns]
                    + [milliwatts(cells["total"]), f"{100 * cells['total'] / level_total:.1f}%"])
    rows.append(["Total"] + [f"{sum(c[key] for c in by_unit.values()):,}" for key in ("cells", "flops", "gated")]
                + [milliwatts(sum(c[column] for c in by_unit.values())) for column in columns]
                + [milliwatts(level_total), "100.0%"])
    short = {CLOCK: "Clock (mW)", REGISTERS: "Registers (mW)", LOGIC: "Logic (mW)", SRAMS: "SRAMs (mW)",
             BLOCKS: "Tiles (mW)"}
    text.append(table(["Unit", "Cells", "Flops", "Gated"] + [short[column] for column in columns] + ["Total (mW)", "Share"],
                      rows, "Power by unit"))
    paragraph = (
        f"The cell counts are of standard cells, and Gated counts the flops behind a clock gate. A cell whose name carries its hierarchy belongs to that unit. The "
        f"other {sum(how.values()):,} cells are synthesis cells named without hierarchy and the cells that "
        f"the flow added. Of these, {how['by the cells they drive']:,} take the unit of the cells they drive, "
        f"following the nets through any chain of such cells to the nearest cells with a unit, and the unit "
        f"that most of those share (a tie goes to the unit listed first). {how['by the cells driving them']:,} drive only ports and take the unit "
        f"of their drivers the same way, and the {how['clock tree']:,} clock buffers and inverters make up "
        f"the clock tree row. Clock gates stay in their own unit.")
    if how["unattributed"]:
        paragraph += f" {how['unattributed']:,} cells are connected to no cell with a unit and stay unattributed."
    if BLOCKS in by_group:
        feeding = by_unit[unit[next(name for name in counted if group[name] == BLOCKS)]]["cells"]
        paragraph += (f" The tiles' row holds the {feeding:,} cells of the top that drive tile inputs, most "
                      f"of them buffers on the nets into the tiles.")
    text.append(paragraph + "\n")

    # Clock gating
    flops = len(registers)
    rows = []
    for key in sorted(gate_groups):
        entry = gate_groups[key]
        duties = entry["duty"]
        spread_text = f"{min(duties):.4f} to {max(duties):.4f}" if max(duties) - min(duties) >= 0.00005 else ""
        rows.append([key, entry["gates"], f"{entry['flops']:,}", f"{sum(duties) / len(duties):.4f}", spread_text])
    text.append(table(["Gate group", "Gates", "Flops", "Enable duty", "Range"], rows, "Clock gating"))
    share = gated / flops if flops else 0.0
    duty = (sum(sum(e["duty"]) / len(e["duty"]) * e["flops"] for e in gate_groups.values()) / gated
            if gated else 0.0)
    text.append(
        f"{gated:,} of the {flops:,} flip-flops ({100 * share:.1f}%) are clocked from a clock gate through "
        f"buffers and inverters only. The enable duty is the share of the workload for which the gate's "
        f"enable pin (ENA) is high, averaged over the group's gates, and numbered instances share a group. "
        f"Weighted by their flops, the enables are high for {100 * duty:.2f}% of the workload. The gated "
        f"flops draw {gated_power:.3f} mW, and the {flops - gated:,} others {ungated_power:.3f} mW.\n")

    # Cells by origin and area
    rows = []
    for name, row in sorted(by_origin.items(), key=lambda item: -item[1][0]):
        rows.append([name, f"{row[0]:,}", f"{row[1]:,.1f}", milliwatts(row[2]), f"{row[3]:.4f}"])
    rows.append(["Total", f"{sum(r[0] for r in by_origin.values()):,}", f"{cell_area:,.1f}",
                 milliwatts(sum(r[2] for r in by_origin.values())),
                 f"{sum(r[3] for r in by_origin.values()):.4f}"])
    text.append(table(["Origin", "Cells", "Area (um2)", "Power (mW)", "Leakage (mW)"], rows, "Cells by origin"))
    text.append(
        f"The origin is the step that added the cell, read from its name by scripts/count_cells.py. Cell "
        f"areas are the cells' LEF sizes, and their sum is sign-off's cell_area_um2 of {reference_area:,.1f} "
        f"um2. Fill and decap cells ({fill['fill and decap cells']:,}) and tap cells and end caps "
        f"({fill['tap cells and end caps']:,}) are left out, and so are the macros.\n")
    macro_area = sum(by_group[name][1] for name in (SRAMS, BLOCKS) if name in by_group)
    rows = [["Die", f"{die_area:,.1f}"], ["Standard cells, no fill, decap or tap", f"{cell_area:,.1f}"]]
    for name in (SRAMS, BLOCKS):
        if name in by_group:
            rows.append([f"{name} ({by_group[name][0]})", f"{by_group[name][1]:,.1f}"])
    text.append(table(["Area", "um2"], rows, "Area"))
    text.append(f"Cells and macros cover {100 * (cell_area + macro_area) / die_area:.1f}% of the die.\n")
    return "\n".join(text)


if __name__ == "__main__":
    main()
