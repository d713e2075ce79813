import re
import sys

# REGISTER COPIES
# Counts the registers of each named word in a netlist and fails unless every word has exactly one
# register for each bit. Synthesis names a register after its word and bit
# (u_combine.power[5]$_DFF_P_), and the layout keeps the name when it swaps in a scan flop.

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
REGISTER_CELL = re.compile(r"^(DFF|SDF)\w*_ASAP7")
BIT = re.compile(r"^(.+)\[(\d+)\](\$\S*)?$")


def bit_list(bits):
    shown = ", ".join(str(bit) for bit in bits[:8])
    return shown + (" and %d more" % (len(bits) - 8) if len(bits) > 8 else "")


def main():
    if len(sys.argv) < 4 or not sys.argv[2].isdigit():
        sys.exit("usage: register_copies.py NETLIST WIDTH WORD [WORD ...]")
    path, width, words = sys.argv[1], int(sys.argv[2]), sys.argv[3:]

    text = open(path).read()
    modules = len(re.findall(r"^\s*module\s", text, re.M))
    if modules == 0 or modules != len(re.findall(r"^\s*endmodule\b", text, re.M)):
        print("FAIL %s: not a whole netlist (%d module headers)" % (path, modules))
        sys.exit(1)

    found = {word: [] for word in words}
    registers = 0
    for cell, name in INSTANCE.findall(text):
        if not REGISTER_CELL.match(cell):
            continue
        registers += 1
        match = BIT.match(name.lstrip("\\").replace("/", "."))
        if match and match.group(1) in found:
            found[match.group(1)].append(int(match.group(2)))
    if registers == 0:
        print("FAIL %s: no register found" % path)
        sys.exit(1)

    failed = False
    for word in words:
        bits = found[word]
        missing = sorted(set(range(width)) - set(bits))
        outside = sorted(set(bit for bit in bits if bit >= width))
        repeated = sorted(set(bit for bit in bits if bits.count(bit) > 1))
        if not (missing or outside or repeated):
            print("PASS %s: %d of %d registers" % (word, len(bits), width))
            continue
        failed = True
        findings = []
        if missing:
            findings.append("missing bits %s" % bit_list(missing))
        if outside:
            findings.append("bits beyond the word %s" % bit_list(outside))
        if repeated:
            findings.append("bits held twice %s" % bit_list(repeated))
        print("FAIL %s: %d of %d registers, %s" % (word, len(bits), width, "; ".join(findings)))

    print("%d registers read from %s" % (registers, path))
    sys.exit(1 if failed else 0)


main()
