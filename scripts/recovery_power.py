import argparse
import gzip
import re
import sys
from collections import defaultdict

VOLTAGE = 0.7
FEMTO = 1e-15

parser = argparse.ArgumentParser()
parser.add_argument("--instances", required=True)
parser.add_argument("--activity", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--liberty", required=True, nargs="+")
parser.add_argument("--checks", type=int, default=6)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


def open_text(path):
    try:
        return gzip.open(path, "rt") if path.endswith(".gz") else open(path)
    except OSError as error:
        fail(str(error))


# LIBERTY
# Input pin capacitance of every cell, in fF; each file must say so.
pin_capacitance = {}
for path in arguments.liberty:
    with open_text(path) as stream:
        text = stream.read()
    unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
    if not unit or unit.group(1).lower() != "ff":
        fail(f"{path}: capacitive_load_unit is not 1 fF")
    if not re.search(r"nom_voltage\s*:\s*0\.7\s*;", text):
        fail(f"{path}: nominal voltage is not 0.7 V")
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = -1
    direction = capacitance = None
    for line in text.splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            cell, cell_depth = match.group(1), depth
        match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match and cell:
            pin, pin_depth, direction, capacitance = match.group(1), depth, None, None
        if pin and depth == pin_depth + 1:
            match = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if match:
                direction = match.group(1)
            match = re.match(r"\s*capacitance\s*:\s*([\d.eE+-]+)", line)
            if match:
                capacitance = float(match.group(1))
        depth += line.count("{") - line.count("}")
        if pin and depth <= pin_depth:
            if direction == "input" and capacitance is not None:
                pin_capacitance[(cell, pin)] = capacitance
            pin = None
        if cell and depth <= cell_depth:
            cell = None
if not pin_capacitance:
    fail("no input pin capacitance found in the Liberty files")

# ACTIVITY
# Lines are Tcl: set "::so::activity(INST.PIN)" {transitions_per_second duty}, followed by the
# loop that applies them.
activity = {}
with open_text(arguments.activity) as stream:
    for line in stream:
        if line.startswith("foreach "):
            break
        match = re.match(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$', line.strip())
        if not match:
            fail(f"{arguments.activity}: unparsed line {line.strip()!r}")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        activity[name] = float(match.group(2))
if not activity:
    fail("no activity read")

# INSTANCES
REPAIR = re.compile(r"^(rebuffer|load_slew|wire|max_length|max_cap|fanout|split)\d")
HOLD = re.compile(r"^(eco_)?hold\d")


def group_of(name, cell):
    if cell == "tlsrx_lane":
        return "lanes"
    if cell.startswith("fakeram"):
        return "SRAM macros"
    if cell.startswith(("DECAP", "FILLER", "TAPCELL")):
        return "taps, fill, decap"
    if re.match(r"^(SDF|DFF|DHL|DLL)", cell):
        return "registers"
    if re.match(r"^(clkbuf_|clock_|sram_clock_|eco1_clock_)", name) or cell.startswith("ICG"):
        return "clock tree buffers and gates"
    match = REPAIR.match(name)
    if match:
        return f"repair buffers {match.group(1)}*"
    if HOLD.match(name):
        return "hold cells"
    if re.match(r"^(input\d|output\d|lane_input_)", name):
        return "port buffers"
    if re.match(r"^remap\d", name):
        return "logic (remap*, rebuilt by repair)"
    return "logic"


power = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
leaving = defaultdict(lambda: [0.0, 0.0, 0.0])
cells = {}
missing = 0
with open_text(arguments.instances) as stream:
    header = stream.readline().rstrip("\n").split("\t")
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{arguments.instances}: unexpected header {header}")
    for line in stream:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"{arguments.instances}: unparsed line {line.strip()!r}")
        name, cell = fields[0], fields[1]
        internal, switching, leakage, total = (float(value) for value in fields[2:])
        cells[name] = cell
        group = group_of(name, cell)
        row = power[group]
        row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += leakage
        row[4] += total
        if group.startswith("repair buffers") or group == "hold cells":
            pin = "A"
            if (cell, pin) not in pin_capacitance:
                fail(f"no input capacitance of {cell}/{pin}")
            if f"{name}.{pin}" not in activity:
                missing += 1
                continue
            own = 0.5 * pin_capacitance[(cell, pin)] * FEMTO * VOLTAGE ** 2 * activity[f"{name}.{pin}"]
            leaving[group][0] += internal
            leaving[group][1] += leakage
            leaving[group][2] += own
if not power:
    fail("no instance read")

# CROSS-CHECK
# A net's switching power, from its SPEF wire capacitance and its loads' Liberty capacitance,
# against the switching power that the sign-off charged to its driver.
wanted = {}
for name, cell in cells.items():
    if len(wanted) >= arguments.checks:
        break
    if REPAIR.match(name) and activity.get(f"{name}.Y", 0) > 1e8 and (cell, "A") in pin_capacitance:
        wanted[name] = "Y"
for name, cell in cells.items():
    if len(wanted) >= arguments.checks + 2:
        break
    if re.match(r"^(SDF)", cell) and activity.get(f"{name}.QN", 0) > 5e7:
        wanted[name] = "QN"
names = {}
checks = []
with open_text(arguments.spef) as stream:
    section = None
    net = None
    for line in stream:
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if section == "map":
            if line.startswith("*") and " " in line.strip() and not line.startswith(("*D_NET", "*PORTS")):
                key, value = line.split(None, 1)
                names[key] = re.sub(r"\\(.)", r"\1", value.strip())
                continue
            section = None
        if line.startswith("*D_NET"):
            _, key, capacitance = line.split()
            net = {"wire": float(capacitance) * 1e3, "driver": None, "loads": []}
        elif net is not None and line.startswith("*I "):
            fields = line.split()
            instance, pin = fields[1].rsplit(":", 1)
            instance = names.get(instance, instance)
            cell = fields[4] if len(fields) > 4 else None
            if fields[2] == "O":
                net["driver"] = (instance, pin)
            else:
                net["loads"].append((instance, pin, cell))
        elif net is not None and line.startswith("*END"):
            driver = net["driver"]
            if driver and wanted.get(driver[0]) == driver[1]:
                loads = 0.0
                for instance, pin, cell in net["loads"]:
                    if (cell, pin) not in pin_capacitance:
                        fail(f"no input capacitance of {cell}/{pin} on the net of {driver[0]}")
                    loads += pin_capacitance[(cell, pin)]
                rate = activity[f"{driver[0]}.{driver[1]}"]
                checks.append((driver[0], net["wire"], loads, rate,
                               0.5 * (net["wire"] + loads) * FEMTO * VOLTAGE ** 2 * rate))
            net = None
if not names:
    fail(f"{arguments.spef}: no name map")
if len(checks) < len(wanted):
    fail(f"found {len(checks)} of {len(wanted)} nets to check in the SPEF")

# REPORT
with open(arguments.output, "w") as report:
    report.write("Power of the 1.1 top by group, typical corner, from the sign-off's instance table (mW)\n")
    report.write(f"{'group':36s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}\n")
    standard = [0, 0.0, 0.0, 0.0, 0.0]
    for group in sorted(power, key=lambda key: -power[key][4]):
        count, internal, switching, leakage, total = power[group]
        report.write(f"{group:36s} {count:7d} {internal * 1e3:9.3f} {switching * 1e3:9.3f} "
                     f"{leakage * 1e3:9.4f} {total * 1e3:9.3f}\n")
        if group not in ("lanes", "SRAM macros", "taps, fill, decap"):
            standard = [a + b for a, b in zip(standard, power[group])]
    report.write(f"{'top standard cells':36s} {standard[0]:7d} {standard[1] * 1e3:9.3f} "
                 f"{standard[2] * 1e3:9.3f} {standard[3] * 1e3:9.4f} {standard[4] * 1e3:9.3f}\n")

    report.write("\nPower that leaves with the buffers: their internal and leakage power and the switching\n"
                 "of their own input pins (0.5 C_in V^2 transitions, TT Liberty, 0.7 V) (mW)\n")
    report.write(f"{'group':36s} {'internal':>9s} {'leakage':>9s} {'input_pin':>9s} {'sum':>9s}\n")
    total = [0.0, 0.0, 0.0]
    for group in sorted(leaving):
        internal, leakage, own = leaving[group]
        total = [internal + total[0], leakage + total[1], own + total[2]]
        report.write(f"{group:36s} {internal * 1e3:9.3f} {leakage * 1e3:9.4f} {own * 1e3:9.3f} "
                     f"{(internal + leakage + own) * 1e3:9.3f}\n")
    report.write(f"{'all repair and hold buffers':36s} {total[0] * 1e3:9.3f} {total[1] * 1e3:9.4f} "
                 f"{total[2] * 1e3:9.3f} {sum(total) * 1e3:9.3f}\n")
    report.write(f"buffer input pins without activity: {missing}\n")

    report.write("\nCross-check of net switching power (C in fF, rate in transitions/s, power in uW)\n")
    report.write(f"{'driver':44s} {'wire':>7s} {'pins':>7s} {'rate':>10s} {'computed':>9s} {'sign-off':>9s}\n")
    for driver, wire, loads, rate, computed in checks:
        signed = 0.0
        with open_text(arguments.instances) as stream:
            for line in stream:
                if line.startswith(driver + "\t"):
                    signed = float(line.split("\t")[3])
                    break
        report.write(f"{driver:44s} {wire:7.3f} {loads:7.3f} {rate:10.4g} {computed * 1e6:9.3f} "
                     f"{signed * 1e6:9.3f}\n")
print(f"wrote {arguments.output}")
