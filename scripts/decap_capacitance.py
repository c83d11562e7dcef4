#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "")) / "asap7"
PLATFORM = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7"
DECAPS = ["DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CORNERS = ["TT", "SS", "FF"]


class Failure(Exception):
    pass


def need(path, what):
    if not path.is_file():
        raise Failure(f"{what} not found: {path}")
    return path


def corner_conditions(flavour, corner):
    pattern = f"asap7sc7p5t_INVBUF_{THRESHOLDS[flavour]}_{corner}_nldm_*.lib*"
    libraries = sorted((PLATFORM / "lib" / "NLDM").glob(pattern))
    if not libraries:
        raise Failure(f"no Liberty file {pattern} under {PLATFORM / 'lib' / 'NLDM'}")
    opener = gzip.open if libraries[0].suffix == ".gz" else open
    found = {}
    with opener(libraries[0], "rt") as liberty:
        for number, line in enumerate(liberty):
            match = re.match(r"\s*nom_(voltage|temperature)\s*:\s*([-0-9.eE+]+)\s*;", line)
            if match:
                found[match.group(1)] = float(match.group(2))
            if len(found) == 2 or number > 500:
                break
    if len(found) != 2:
        raise Failure(f"{libraries[0]}: no nom_voltage or nom_temperature in its header")
    return found["voltage"], found["temperature"]


def cell_size(flavour, cell):
    lef = need(PLATFORM / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef", "cell LEF")
    text = lef.read_text()
    match = re.search(rf"^MACRO {re.escape(cell)}\s*$.*?^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;",
                      text, re.M | re.S)
    if not match:
        raise Failure(f"{lef}: no MACRO {cell} with a SIZE")
    return float(match.group(1)), float(match.group(2))


def read_subckts(path):
    subckts = {}
    name = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and fields[0].lower() == ".subckt":
            name = fields[1]
            subckts[name] = [line]
        elif name:
            subckts[name].append(line)
            if fields and fields[0].lower() == ".ends":
                name = None
    return subckts


def statements(lines):
    joined = []
    for line in lines:
        if line.startswith("+") and joined:
            joined[-1] += " " + line[1:]
        else:
            joined.append(line)
    return joined


def ohms(value):
    scale = {"m": 1e-3, "k": 1e3, "meg": 1e6}
    match = re.fullmatch(r"([-0-9.eE+]+)(meg|m|k)?", value.lower())
    if not match:
        raise Failure(f"unparsed resistance {value}")
    return float(match.group(1)) * scale.get(match.group(2), 1.0)


# The extracted netlists carry HSPICE's $X= and $layer= annotations, and the OSDI
# BSIM-CMG takes no W, so both are dropped. Device names get an N prefix, which
# ngspice needs for an OSDI model. The extraction joins some terminals with 10 uohm
# links, on which the DC point of the latch failed to converge at SS, so every
# resistor is raised to at least 10 mohm (the smallest real one is 31 mohm).
def rewrite(lines):
    result = []
    for statement in statements(lines):
        statement = re.sub(r"\s\$\S*", "", statement).rstrip()
        if not statement or statement.startswith("*"):
            continue
        fields = statement.split()
        if statement[0] in "mM":
            fields = [field for field in fields if not field.lower().startswith("w=")]
            fields[0] = "N" + fields[0]
        elif statement[0] in "rR" and ohms(fields[3]) < 0.01:
            fields[3] = "0.01"
        result.append(" ".join(fields))
    return result


def cell_netlist(subckts, cell, source):
    if cell not in subckts:
        raise Failure(f"{source}: no subcircuit {cell}")
    wanted = [cell]
    seen = set()
    text = []
    while wanted:
        name = wanted.pop()
        if name in seen:
            continue
        seen.add(name)
        if name not in subckts:
            raise Failure(f"{source}: {cell} calls {name}, which is not defined")
        body = rewrite(subckts[name])
        for statement in body[1:]:
            if statement[0] in "xX":
                wanted.append(statement.split()[-1])
        text = body + text
    ports = subckts[cell][0].split()[2:]
    return "\n".join(text), ports


class Kit:
    def __init__(self, source):
        self.source = source
        self.netlists = {}

    def netlist(self, flavour):
        if flavour not in self.netlists:
            suffix = "sp" if self.source == "pex" else "cdl"
            path = need(KIT / "netlist" / f"asap7sc7p5t_28_{flavour}.{suffix}", "cell netlist")
            self.netlists[flavour] = (read_subckts(path), path)
        return self.netlists[flavour]


def deck(title, corner, temperature, netlist, instance, analysis):
    model = need(KIT / "models" / "ngspice" / f"7nm_{corner}.pm", "BSIM-CMG model card")
    return "\n".join([
        f"* {title}",
        f".include {model}",
        f".temp {temperature:g}",
        ".option klu abstol=1e-16",
        netlist,
        instance,
        ".control",
        "set noaskquit",
        *analysis,
        ".endc",
        ".end",
        "",
    ])


def run_ngspice(folder, name, text):
    path = folder / f"{name}.sp"
    path.write_text(text)
    result = subprocess.run(["ngspice", "-b", path.name], cwd=folder, capture_output=True, text=True,
                            timeout=120, env=dict(os.environ, OMP_NUM_THREADS="1"))
    output = result.stdout + result.stderr
    (folder / f"{name}.log").write_text(output)
    if result.returncode != 0 or re.search(r"^\s*Error", output, re.M):
        raise Failure(f"ngspice failed on {path} (exit {result.returncode}); see {folder / (name + '.log')}")
    values = {}
    for key, value in re.findall(r"^(\S+)\s*=\s*([-0-9.eE+]+)(?:\s|$)", output, re.M):
        values[key] = float(value)
    return values


# A cross-coupled decap has a second, unpowered state with both gates off. Every
# node of the cell must sit at a rail, or the point is not the one that holds
# the gate capacitance.
def check_rails(values, voltage, name, folder):
    nodes = {key: value for key, value in values.items()
             if (key.startswith("xcell.") or key == "output") and "#" not in key}
    if not nodes:
        raise Failure(f"{name}: no node voltages in {folder / (name + '.log')}")
    stray = {key: value for key, value in nodes.items()
             if min(abs(value), abs(value - voltage)) > 0.05 * voltage}
    if stray:
        key, value = sorted(stray.items())[0]
        raise Failure(f"{name}: {len(stray)} nodes off the rails at the DC point, such as {key} at {value:g} V")


def expect(values, keys, name, folder):
    missing = [key for key in keys if key not in values]
    if missing:
        raise Failure(f"{name}: no {', '.join(missing)} in {folder / (name + '.log')}")
    return [values[key] for key in keys]


def connect(ports, cell, nodes):
    unknown = [port for port in ports if port.upper() not in nodes]
    if unknown:
        raise Failure(f"{cell}: no connection for port {', '.join(unknown)}")
    return "Xcell " + " ".join(nodes[port.upper()] for port in ports) + f" {cell}"


# Small-signal admittance of the supply at its DC point, with 1 V of AC on VDD
# and VSS at ground: C = Im(Y)/(2 pi f), series R = Re(1/Y), leakage from the
# DC current.
def measure_ac(folder, name, corner, voltage, temperature, netlist, instance, frequency):
    analysis = [
        "set numdgt=7",
        "op",
        "let result_leakage = -i(vsupply)",
        "print all",
        f"ac lin 1 {frequency:g} {frequency:g}",
        "let admittance = -i(vsupply)",
        f"let result_capacitance = imag(admittance) / (2 * pi * {frequency:g})",
        "let result_resistance = real(1 / admittance)",
        "print result_capacitance result_resistance",
    ]
    text = deck(f"{name} supply capacitance", corner, temperature, netlist,
                instance + f"\nVsupply vdd 0 DC {voltage} AC 1", analysis)
    values = run_ngspice(folder, name, text)
    leakage, capacitance, resistance = expect(
        values, ["result_leakage", "result_capacitance", "result_resistance"], name, folder)
    check_rails(values, voltage, name, folder)
    if capacitance <= 0:
        raise Failure(f"{name}: capacitance {capacitance:g} F is not positive")
    return capacitance, resistance, leakage * voltage


# Charge drawn by a slow step of 5% of the supply, less the leakage charge
# taken from the DC currents before and after.
def measure_ramp(folder, name, corner, voltage, temperature, netlist, instance):
    step = 0.05 * voltage
    hold, ramp, settle = 50e-12, 200e-12, 200e-12
    end = hold + ramp + settle
    analysis = [
        f"tran 0.1p {end:g}",
        "let current = -i(vsupply)",
        f"meas tran result_charge integ current from=0 to={end:g}",
        "meas tran result_before find current at=0",
        f"meas tran result_after find current at={end:g}",
    ]
    source = (f"Vsupply vdd 0 PWL(0 {voltage} {hold:g} {voltage} {hold + ramp:g} {voltage + step:g} "
              f"{end:g} {voltage + step:g})")
    text = deck(f"{name} supply charge on a slow step", corner, temperature, netlist,
                instance + "\n" + source, analysis)
    values = run_ngspice(folder, name, text)
    charge, before, after = expect(values, ["result_charge", "result_before", "result_after"], name, folder)
    leakage = before * hold + 0.5 * (before + after) * ramp + after * settle
    return (charge - leakage) / step


def main():
    parser = argparse.ArgumentParser(description="VDD-VSS capacitance of ASAP7 decap cells from the kit's transistors")
    parser.add_argument("--cells", nargs="+", default=DECAPS)
    parser.add_argument("--flavours", nargs="+", default=["L"], choices=sorted(THRESHOLDS))
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--source", default="pex", choices=["pex", "cdl"],
                        help="extracted netlist (.sp, default) or schematic (.cdl)")
    parser.add_argument("--frequency", type=float, default=1e9)
    parser.add_argument("--logic", nargs="*", default=["INVx2"],
                        help="single-input cells measured with the input held low and high")
    parser.add_argument("--ramp-check", metavar="CELL",
                        help="also measure CELL by a slow supply step and compare")
    parser.add_argument("--keep", action="store_true", help="keep the deck folder")
    arguments = parser.parse_args()

    for variable in ("PDK_ROOT", "FLOW_HOME"):
        if not os.environ.get(variable):
            raise Failure(f"{variable} is not set")
    if not shutil.which("ngspice"):
        raise Failure("ngspice not found on PATH")
    osdi = need(KIT / "models" / "osdi" / "bsimcmg.osdi", "BSIM-CMG OSDI library")

    folder = Path(tempfile.mkdtemp(prefix="decap_capacitance_"))
    (folder / ".spiceinit").write_text(f"osdi {osdi}\n")
    kit = Kit(arguments.source)
    rows = []
    keep = arguments.keep
    try:
        for flavour in arguments.flavours:
            subckts, source = kit.netlist(flavour)
            for corner in arguments.corners:
                voltage, temperature = corner_conditions(flavour, corner)
                jobs = [(cell, "", {"VDD": "vdd", "VSS": "0"}) for cell in arguments.cells]
                for cell in arguments.logic:
                    jobs.append((cell, "A=0", {"VDD": "vdd", "VSS": "0", "A": "0", "Y": "output"}))
                    jobs.append((cell, "A=1", {"VDD": "vdd", "VSS": "0", "A": "vdd", "Y": "output"}))
                for cell, state, nodes in jobs:
                    full = f"{cell}_ASAP7_75t_{flavour}"
                    netlist, ports = cell_netlist(subckts, full, source)
                    instance = connect(ports, full, nodes)
                    name = f"{full}_{corner}" + (f"_{state[-1]}" if state else "")
                    capacitance, resistance, leakage = measure_ac(folder, name, corner, voltage, temperature,
                                                                  netlist, instance, arguments.frequency)
                    width, height = cell_size(flavour, full)
                    rows.append((full + (f" {state}" if state else ""), corner, voltage, temperature, width,
                                 width * height, capacitance * 1e15, capacitance * 1e15 / (width * height),
                                 resistance, leakage * 1e12))

        print(f"# {arguments.source} netlists, AC at {arguments.frequency / 1e9:g} GHz, 1 V AC on VDD")
        print(f"{'cell':<28} {'corner':<14} {'width_um':>8} {'area_um2':>8} {'cap_fF':>8} {'fF_um2':>7} "
              f"{'esr_ohm':>8} {'leak_pW':>8}")
        for cell, corner, voltage, temperature, width, area, capacitance, density, resistance, leakage in rows:
            condition = f"{corner} {voltage:g}V {temperature:g}C"
            print(f"{cell:<28} {condition:<14} {width:8.3f} {area:8.4f} {capacitance:8.3f} {density:7.2f} "
                  f"{resistance:8.0f} {leakage:8.1f}")

        if arguments.ramp_check:
            flavour = arguments.flavours[0]
            subckts, source = kit.netlist(flavour)
            full = f"{arguments.ramp_check}_ASAP7_75t_{flavour}"
            netlist, ports = cell_netlist(subckts, full, source)
            instance = connect(ports, full, {"VDD": "vdd", "VSS": "0"})
            for corner in arguments.corners:
                voltage, temperature = corner_conditions(flavour, corner)
                small, _, _ = measure_ac(folder, f"{full}_{corner}_ac", corner, voltage, temperature, netlist,
                                         instance, arguments.frequency)
                ramp = measure_ramp(folder, f"{full}_{corner}_ramp", corner, voltage, temperature, netlist,
                                    instance)
                print(f"# {full} {corner}: AC {small * 1e15:.3f} fF, 5% step {ramp * 1e15:.3f} fF "
                      f"({100 * (ramp / small - 1):+.1f}%)")
    except Exception:
        keep = True
        raise
    finally:
        if keep:
            sys.stdout.flush()
            print(f"# decks in {folder}", file=sys.stderr)
        else:
            shutil.rmtree(folder, ignore_errors=True)


if __name__ == "__main__":
    try:
        main()
    except (Failure, subprocess.TimeoutExpired) as error:
        sys.exit(f"decap_capacitance: {error}")
