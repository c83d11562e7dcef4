#!/usr/bin/env python3
import argparse
import bisect
import gzip
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
EMPTY_CELLS = re.compile(r"^(FILLER|FILLERxp5|TAPCELL)_ASAP7")
CLOCK_PINS = {"CLK", "GCLK", "clk"}
CLOCK_NETS = re.compile(r"^(clknet_|clk$|pclk$|pclk_delay)")


class Failure(Exception):
    pass


def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"not found: {path}")
    return gzip.open(path, "rt") if path.suffix == ".gz" else open(path)


# Liberty and LEF files as the flow reads them
def kit_files(corner):
    script = f"source flow/settings.tcl; puts [join [liberty_files {corner}] \\n]; puts ---; " \
             "puts [join [concat $cell_lefs $macro_lefs] \\n]; puts ---; puts $platform/rcx_patterns.rules"
    result = subprocess.run(["tclsh"], input=script, cwd=ROOT, capture_output=True, text=True)
    parts = result.stdout.split("---\n")
    if result.returncode != 0 or result.stderr.strip() or len(parts) != 3:
        raise Failure(f"flow/settings.tcl gave no kit files: {result.stderr.strip()}")
    liberty, lefs, rules = parts
    return [Path(name) for name in liberty.split()], [Path(name) for name in lefs.split()], Path(rules.strip())


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open_text(path) as lef:
            for line in lef:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                elif macro and fields[:1] == ["SIZE"]:
                    sizes[macro] = (float(fields[1]), float(fields[3]))
                    macro = None
    return sizes


# Liberty is read line by line. These files open at most one group on a line, and
# any other line with an opening brace fails the run.
def read_liberty(paths, wanted):
    header = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^;\"]+)\"?\s*;")
    unit_line = re.compile(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)")
    pins = {}
    for path in paths:
        scale = None
        widths = {}
        stack = []
        cell = pin = None
        with open_text(path) as liberty:
            for line in liberty:
                match = unit_line.search(line)
                if match:
                    scale = float(match.group(1)) * {"ff": 1.0, "pf": 1000.0}[match.group(2).lower()]
                group = header.match(line)
                if not group and "{" in line:
                    raise Failure(f"{path}: unparsed group header: {line.strip()}")
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    stack.append((kind, name))
                    if kind == "cell" and len(stack) == 2:
                        cell = name if name in wanted else None
                        if cell:
                            pins[cell] = {}
                    elif kind in ("pin", "bus") and cell and len(stack) == 3:
                        pin = [name, None, None, 1]
                        pins[cell][name] = pin
                    elif kind == "type" and len(stack) == 2:
                        widths[name] = None
                else:
                    match = attribute.match(line)
                    if match and stack:
                        key, value = match.group(1), match.group(2).strip()
                        kind, name = stack[-1]
                        if kind == "type" and key == "bit_width":
                            widths[name] = int(value)
                        elif kind in ("pin", "bus") and cell and len(stack) == 3:
                            if key == "direction":
                                pin[1] = value
                            elif key == "capacitance":
                                if scale is None:
                                    raise Failure(f"{path}: capacitance before capacitive_load_unit")
                                pin[2] = float(value) * scale
                            elif key == "bus_type":
                                pin[3] = widths.get(value) or 0
                                if not pin[3]:
                                    raise Failure(f"{path}: bus {pin[0]} of {cell} has no width")
                for _ in range(line.count("}")):
                    if not stack:
                        raise Failure(f"{path}: unbalanced braces")
                    kind, _name = stack.pop()
                    if kind == "cell":
                        cell = None
        if stack:
            raise Failure(f"{path}: {len(stack)} groups left open")
    missing = sorted(set(wanted) - set(pins))
    if missing:
        raise Failure(f"no Liberty cell for {', '.join(missing[:5])}")
    return pins


def input_capacitance(pins, cell):
    total = 0.0
    for name, direction, capacitance, width in pins[cell].values():
        if direction == "input":
            if capacitance is None:
                raise Failure(f"input {name} of {cell} has no capacitance")
            total += capacitance * width
    return total


def read_def(path):
    components = {}
    connections = {}
    counting = False
    stripes = []
    rows = []
    scale = None
    section = None
    net = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    route = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+(STRIPE|FOLLOWPIN)"
                       r"\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
    with open_text(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = 1.0 / float(line.split()[3])
            elif line.startswith("ROW "):
                fields = line.split()
                rows.append((int(fields[3]), int(fields[7]) * int(fields[11])))
            elif line.startswith(("COMPONENTS", "SPECIALNETS", "NETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = component.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    components[name] = (match.group(2), int(match.group(3)) * scale, int(match.group(4)) * scale)
                elif line.strip().startswith("-"):
                    raise Failure(f"{path}: unplaced or unparsed component: {line.strip()}")
            elif section == "NETS":
                if line.lstrip().startswith("- "):
                    net = line.split()[1].replace("\\", "")
                    connections[net] = 0
                    counting = True
                if counting:
                    connections[net] += line.split("+")[0].split(";")[0].count("(")
                    counting = "+" not in line and ";" not in line
            elif section == "SPECIALNETS":
                if line.strip().startswith("- "):
                    net = line.split()[1]
                match = route.search(line)
                if match and int(match.group(2)) > 0:
                    layer, width = match.group(1), int(match.group(2)) * scale
                    x1, y1 = int(match.group(4)), int(match.group(5))
                    x2 = x1 if match.group(6) == "*" else int(match.group(6))
                    y2 = y1 if match.group(7) == "*" else int(match.group(7))
                    stripes.append((net, layer, width, x1 * scale, y1 * scale, x2 * scale, y2 * scale))
    if scale is None or not components or not rows:
        raise Failure(f"{path}: no units, components or rows")
    core = (min(x for x, _ in rows) * scale, max(x + length for x, length in rows) * scale)
    routed = {net for net, count in connections.items() if count > 1}
    return components, stripes, core, routed


def read_spef(path):
    names = {}
    nets = []
    net = None
    section = None
    scale = None
    with open_text(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                scale = float(fields[1]) * {"PF": 1000.0, "FF": 1.0}[fields[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                if net and not net["closed"]:
                    raise Failure(f"{path}: {net['name']} has no *END")
                fields = line.split()
                name = names.get(fields[1], fields[1])
                net = {"name": name, "total": float(fields[2]) * scale, "ground": 0.0, "coupling": 0.0,
                       "driver": None, "pins": [], "closed": False}
                nets.append(net)
                section = None
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = None
            elif line.startswith("*END"):
                section = None
                net["closed"] = True
            elif section == "names":
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1].replace("\\", "")
                elif fields:
                    section = None
            elif section == "conn":
                fields = line.split()
                if fields[0] == "*I":
                    instance, pin = fields[1].rsplit(":", 1)
                    instance = names.get(instance, instance)
                    net["pins"].append((instance, pin, fields[2]))
                    if fields[2] == "O":
                        net["driver"] = instance
                elif fields[0] == "*P":
                    port = names.get(fields[1], fields[1])
                    if fields[2] == "I":
                        net["driver"] = "port " + port
            elif section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    net["ground"] += float(fields[2]) * scale
                elif len(fields) == 4:
                    net["coupling"] += float(fields[3]) * scale
                else:
                    raise Failure(f"{path}: unparsed capacitance line in {net['name']}: {line.strip()}")
    if scale is None or not nets:
        raise Failure(f"{path}: no *C_UNIT or no *D_NET")
    if not nets[-1]["closed"]:
        raise Failure(f"{path}: {nets[-1]['name']} has no *END")
    for net in nets:
        if abs(net["ground"] + net["coupling"] - net["total"]) > 1e-3 * max(net["total"], 1e-3):
            raise Failure(f"{path}: {net['name']} totals {net['total']:g} fF, its parts "
                          f"{net['ground'] + net['coupling']:g} fF")
    return nets


def read_power(path):
    power = {}
    with open_text(path) as table:
        if next(table).split() != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}: unparsed line: {line.strip()}")
            power[fields[0]] = tuple(float(value) for value in fields[2:5])
    return power


# Coupling per um of facing edges against spacing, from the OpenRCX pattern tables
# of a minimum-width wire between two neighbours over the next layer down. Beyond
# the last spacing with coupling the rules give none.
def read_coupling(path):
    tables = {}
    widths = {}
    layer = None
    with open_text(path) as rules:
        for line in rules:
            match = re.match(r"^Metal (\d+) OVER (\d+)$", line.strip())
            if match:
                below = int(match.group(2))
                layer = f"M{match.group(1)}" if below == int(match.group(1)) - 1 else None
                if layer:
                    tables[layer] = []
            elif line.startswith("END DIST"):
                layer = None
            elif layer:
                fields = line.split()
                if fields[:2] == ["DIST", "count"]:
                    widths[layer] = float(fields[4])
                elif len(fields) == 4:
                    tables[layer].append((float(fields[0]), float(fields[1]) * 1000.0, float(fields[2]) * 1000.0))
    if not tables or set(tables) != set(widths):
        raise Failure(f"{path}: no OVER tables with widths")
    return tables, widths


def coupling_per_um(table, spacing):
    points = [(distance, coupling) for distance, coupling, _ in table if coupling > 0]
    if not points or spacing > points[-1][0]:
        return 0.0
    distances = [distance for distance, _ in points]
    index = bisect.bisect_left(distances, spacing)
    if index == 0:
        return points[0][1]
    (d0, c0), (d1, c1) = points[index - 1], points[index]
    return c0 + (c1 - c0) * (spacing - d0) / (d1 - d0)


def grid_capacitance(stripes, tables, widths):
    lateral = defaultdict(float)
    crossing = defaultdict(float)
    by_layer = defaultdict(list)
    for net, layer, width, x1, y1, x2, y2 in stripes:
        if x1 == x2:
            by_layer[layer].append((net, x1, width, min(y1, y2), max(y1, y2), True))
        else:
            by_layer[layer].append((net, y1, width, min(x1, x2), max(x1, x2), False))

    # opposite nets side by side on one layer
    for layer, shapes in by_layer.items():
        lateral[layer] += 0.0
        shapes.sort(key=lambda shape: (shape[5], shape[1]))
        for index, (net, centre, width, start, end, vertical) in enumerate(shapes):
            for other in shapes[index + 1:]:
                spacing = other[1] - centre - (width + other[2]) / 2
                if other[5] != vertical or spacing > 0.3:
                    break
                if other[0] == net or spacing <= 0:
                    continue
                overlap = min(end, other[4]) - max(start, other[3])
                if overlap > 0:
                    lateral[layer] += overlap * coupling_per_um(tables[layer], spacing)

    # Opposite nets crossing on adjacent layers. The capacitance of the upper wire to
    # the layer below, fringes included, per um of its width is taken as the plate
    # capacitance, so the figure is an upper bound.
    for lower, upper in (("M5", "M6"), ("M6", "M7")):
        plate = tables[upper][-1][2] / widths[upper]
        for net, centre, width, start, end, vertical in by_layer[lower]:
            for other in by_layer[upper]:
                if other[0] == net or other[5] == vertical:
                    continue
                if start <= other[1] <= end and other[3] <= centre <= other[4]:
                    crossing[f"{lower}/{upper}"] += width * other[2] * plate
    return lateral, crossing


def columns(components, sizes, core):
    spans = []
    for name, (cell, x, _y) in components.items():
        if "_ASAP7_" not in cell:
            label = name.split(".")[0].removeprefix("u_").upper()
            spans.append([x, x + sizes[cell][0], [label]])
    spans.sort()
    merged = []
    for span in spans:
        if merged and span[0] < merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], span[1])
            merged[-1][2] += span[2]
        else:
            merged.append(span)
    result = []
    left, previous = core[0], None
    for start, end, labels in merged:
        label = "/".join(sorted(labels))
        if start > left:
            result.append((left, start, f"west of {label}" if previous is None else f"{previous} to {label}"))
        result.append((start, end, label))
        left, previous = end, label
    if core[1] > left + 0.001:
        result.append((left, core[1], f"east of {previous}"))
    return result


def main():
    parser = argparse.ArgumentParser(description="capacitance and power already present in a routed block")
    parser.add_argument("design", type=Path, help="routed DEF")
    parser.add_argument("spef", type=Path)
    parser.add_argument("--power", type=Path, help="power per instance (instance, cell, internal_w, switching_w, "
                                                   "leakage_w, total_w)")
    parser.add_argument("--corner", default="TT", choices=["TT", "SS", "FF"])
    parser.add_argument("--voltage", type=float, default=0.7)
    parser.add_argument("--period", type=float, default=0.833, help="core clock period, ns")
    arguments = parser.parse_args()

    liberty, lefs, rules = kit_files(arguments.corner)
    sizes = read_sizes(lefs)
    components, stripes, core, routed = read_def(arguments.design)
    used = {cell for cell, _x, _y in components.values()}
    unknown = sorted(cell for cell in used if cell not in sizes)
    if unknown:
        raise Failure(f"no LEF size for {', '.join(unknown[:5])}")
    pins = read_liberty(liberty, {cell for cell in used if not EMPTY_CELLS.match(cell)})
    nets = read_spef(arguments.spef)
    missing = routed - {net["name"] for net in nets}
    if missing:
        raise Failure(f"{arguments.spef}: no parasitics for {len(missing)} nets of two or more pins, such as "
                      f"{sorted(missing)[0]}")
    tables, widths = read_coupling(rules)
    power = read_power(arguments.power) if arguments.power else None

    # columns and where each instance sits
    spans = columns(components, sizes, core)
    edges = [start for start, _end, _label in spans]
    place = {}
    for name, (cell, x, _y) in components.items():
        place[name] = max(0, bisect.bisect_right(edges, x + sizes[cell][0] / 2) - 1)

    rows = [defaultdict(float) for _ in spans]
    macro_pins = 0.0
    for name, (cell, _x, _y) in components.items():
        row = rows[place[name]]
        area = sizes[cell][0] * sizes[cell][1]
        if EMPTY_CELLS.match(cell):
            if cell.startswith("FILLER"):
                row["filler"] += area
            continue
        if "_ASAP7_" not in cell:
            macro_pins += input_capacitance(pins, cell)
            continue
        row["cells"] += 1
        row["area"] += area
        row["pins"] += input_capacitance(pins, cell)

    # nets by their driver, clock apart
    totals = defaultdict(float)
    pin_caps = {}
    for net in nets:
        clock = bool(CLOCK_NETS.match(net["name"])) or any(
            pin in CLOCK_PINS and direction == "I" for _instance, pin, direction in net["pins"])
        kind = "clock" if clock else "signal"
        totals[f"{kind} nets"] += 1
        for part in ("total", "ground", "coupling"):
            totals[f"{kind} {part}"] += net[part]
        load = 0.0
        for instance, pin, direction in net["pins"]:
            if direction != "I":
                continue
            if instance not in components:
                raise Failure(f"{arguments.spef}: {net['name']} reaches {instance}, which the DEF lacks")
            cell = components[instance][0]
            if cell not in pin_caps:
                pin_caps[cell] = {name: capacitance * width for name, _d, capacitance, width in pins[cell].values()
                                  if capacitance is not None}
            load += pin_caps[cell].get(pin, 0.0)
        driver = net["driver"]
        if driver is None or driver.startswith("port ") or "_ASAP7_" not in components[driver][0]:
            source = "ports" if driver and driver.startswith("port ") else ("macros" if driver else "undriven")
            totals[f"{source} wire"] += net["total"]
            totals[f"{source} load"] += load
            continue
        row = rows[place[driver]]
        row["wire"] += net["total"]
        row["load"] += load
        if clock:
            row["clock"] += net["total"] + load

    # power by column
    if power:
        missing = [name for name in components if name not in power]
        if missing:
            raise Failure(f"{arguments.power}: no power for {len(missing)} instances, such as {missing[0]}")
        for name, (cell, _x, _y) in components.items():
            internal, switching, leakage = power[name]
            if "_ASAP7_" not in cell:
                totals["macro power"] += internal + switching + leakage
                continue
            row = rows[place[name]]
            row["internal"] += internal
            row["switching"] += switching
            row["leakage"] += leakage

    lateral, crossing = grid_capacitance(stripes, tables, widths)
    frequency = 1.0 / (arguments.period * 1e-9)
    energy = arguments.voltage ** 2 * frequency

    print(f"# {arguments.design}, {arguments.spef}, Liberty {arguments.corner}")
    print("## nets (fF; a coupling capacitor is counted in both of its nets, as in the SPEF totals)")
    for kind in ("signal", "clock"):
        print(f"{kind:<8} nets {totals[kind + ' nets']:8.0f}  total {totals[kind + ' total']:10.1f}  "
              f"ground {totals[kind + ' ground']:10.1f}  coupling {totals[kind + ' coupling']:10.1f}")
    for source in ("ports", "macros", "undriven"):
        if totals[f"{source} wire"] or totals[f"{source} load"]:
            print(f"driven by {source}: wire {totals[source + ' wire']:.1f} fF, pins {totals[source + ' load']:.1f} fF")
    print("## input pins (fF)")
    cell_pins = sum(row["pins"] for row in rows)
    print(f"standard cells {cell_pins:10.1f}")
    print(f"SRAM macros    {macro_pins:10.1f}")
    print("## power grid VDD-VSS (fF, estimate)")
    for layer in sorted(lateral):
        print(f"side by side {layer:<6} {lateral[layer]:8.1f}")
    for pair in sorted(crossing):
        print(f"crossing {pair:<10} {crossing[pair]:8.1f} (upper bound)")

    if power:
        internal, switching, leakage = (sum(row[key] for row in rows) for key in ("internal", "switching", "leakage"))
        print("## standard-cell power (mW) and switched capacitance per cycle (pF)")
        print(f"internal {internal * 1e3:.3f}  switching {switching * 1e3:.3f}  leakage {leakage * 1e3:.3f}  "
              f"C_sw {(internal + switching) / energy * 1e12:.2f} at {arguments.voltage:g} V and "
              f"{arguments.period:g} ns")
        print(f"SRAM macros in the table {totals['macro power'] * 1e3:.3f}")

    print("## columns (x um; area um2; capacitance fF; power mW)")
    header = f"{'column':<22} {'x from':>7} {'x to':>7} {'cells':>6} {'area':>8} {'filler':>8} {'pins':>8} " \
             f"{'wire':>8} {'load':>8} {'clock':>7}"
    if power:
        header += f" {'internal':>8} {'switch':>7} {'leak':>6} {'C_sw fF':>8}"
    print(header)
    summed = defaultdict(float)
    for row in rows:
        for key, value in row.items():
            summed[key] += value
    for (start, end, label), row in list(zip(spans, rows)) + [((core[0], core[1], "all columns"), summed)]:
        line = f"{label:<22} {start:7.2f} {end:7.2f} {row['cells']:6.0f} {row['area']:8.1f} {row['filler']:8.1f} " \
               f"{row['pins']:8.1f} {row['wire']:8.1f} {row['load']:8.1f} {row['clock']:7.1f}"
        if power:
            dynamic = row["internal"] + row["switching"]
            line += f" {row['internal'] * 1e3:8.3f} {row['switching'] * 1e3:7.3f} {row['leakage'] * 1e3:6.3f} " \
                    f"{dynamic / energy * 1e15:8.1f}"
        print(line)


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError, StopIteration, ValueError, KeyError) as error:
        sys.exit(f"intrinsic_capacitance: {error}")
