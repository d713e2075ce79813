import re
import sys

# SCAN ENABLE REACH
# Every scan flip-flop's SE pin, and the scan_en pin of every hardened block, must follow the
# scan_en port through buffers only, so that scan_en = 0 in func selects D everywhere. This is the
# proof behind the func-mode false paths on the scan ports.
#
# Spare flip-flops (instances named spare_*) are off the chains and take no scan_en. Their SE must
# sit on the output of a tie-low cell instead, so that scan_en never reaches them.

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7")
INVERTER = re.compile(r"^INVx\w+_ASAP7")
SCAN_FLOP = re.compile(r"^SDF\w+_ASAP7")
TIE_LOW = re.compile(r"^TIELOx\w+_ASAP7")


def read_netlist(path, top):
    text = open(path).read()
    start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        sys.exit("scan enable check: module %s not found in %s" % (top, path))
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    instances = []
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        instances.append((cell, name.strip(), {pin: net.strip() for pin, net in PIN.findall(pins)}))
    return instances


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: scan_enable_check.py NETLIST TOP [BLOCK ...]")
    path, top, blocks = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    instances = read_netlist(path, top)

    drivers = {}
    tie_lows = set()
    for cell, name, pins in instances:
        if BUFFER.match(cell) or INVERTER.match(cell):
            drivers[pins.get("Y")] = (cell, pins.get("A"))
        elif TIE_LOW.match(cell) and "L" in pins:
            tie_lows.add(pins["L"])

    def trace(net):
        inverted = False
        for _ in range(64):
            if net == "scan_en":
                return not inverted
            if net not in drivers:
                return False
            cell, net = drivers[net]
            inverted ^= bool(INVERTER.match(cell))
        return False

    sinks = 0
    spares = 0
    failures = []
    spare_failures = []
    for cell, name, pins in instances:
        if SCAN_FLOP.match(cell) and name.lstrip("\\").startswith("spare_"):
            spares += 1
            if pins.get("SE") not in tie_lows:
                spare_failures.append("%s/SE" % name)
            continue
        if SCAN_FLOP.match(cell):
            pin = "SE"
        elif cell in blocks:
            pin = "scan_en"
        else:
            continue
        sinks += 1
        if pin not in pins or not trace(pins[pin]):
            failures.append("%s/%s" % (name, pin))

    if sinks == 0:
        sys.exit("SCAN ENABLE CHECK FAIL: no scan flip-flop found in %s" % top)
    print("%d scan enable pins traced in %s" % (sinks, top))
    print("%d spare flip-flops checked for SE on a tie-low cell" % spares)
    if failures:
        print("SCAN ENABLE CHECK FAIL: %d pins do not follow scan_en, e.g. %s" % (len(failures), ", ".join(failures[:5])))
    if spare_failures:
        print("SCAN ENABLE CHECK FAIL: %d spare flip-flops have SE off a tie-low cell, e.g. %s"
              % (len(spare_failures), ", ".join(spare_failures[:5])))
    if failures or spare_failures:
        sys.exit(1)
    print("SCAN ENABLE CHECK PASS")


main()
