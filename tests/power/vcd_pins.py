# ============================================================================
# vcd_pins.py : net-level VCD to cell-pin VCD for read_vcd
# ============================================================================
#
# Usage: python3 tests/power/vcd_pins.py NETLIST NET_VCD PIN_VCD
#
# OpenSTA's read_vcd annotates ports and cell pins, never nets, and dumping
# every cell's ports from the simulator would multiply the file. The bench
# dumps the nets of the flat netlist only, and this script declares each
# net's identifier again under every cell pin that the net reaches. Port
# buses are split into bits, since cells connect to single bits.

import re
import sys

netlist_path, vcd_path, out_path = sys.argv[1:4]

# Cell pins of each net
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)")
pins = {}
text = open(netlist_path).read()
body = text[text.index(");") + 2:]
for master, name, connections in instance.findall(body):
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    name = name[1:] if name.startswith("\\") else name
    for pin, net in connection.findall(connections):
        net = net.strip()
        net = net[1:] if net.startswith("\\") else net
        pins.setdefault(net, []).append((name, pin))

# Header
source = open(vcd_path)
header = []
variables = {}
buses = {}
bus_codes = []
for line in source:
    if line.startswith("$var"):
        fields = line.split()
        width, code, name = int(fields[2]), fields[3], fields[4]
        name = name[1:] if name.startswith("\\") else name
        if width == 1:
            variables.setdefault(name, code)
        else:
            msb, lsb = map(int, re.match(r"\[(\d+):(\d+)\]", fields[5]).groups())
            bits = []
            for index in range(width):
                # Fresh codes, longer than any the simulator gives
                number = len(bus_codes)
                bit_code = "~~~~" + chr(33 + number // 94) + chr(33 + number % 94)
                bus_codes.append(bit_code)
                bit = msb - index if msb >= lsb else msb + index
                variables["%s[%d]" % (name, bit)] = bit_code
                bits.append(bit_code)
            buses[code] = bits
    elif line.startswith("$scope") or line.startswith("$upscope"):
        header.append(line)
    elif line.startswith("$enddefinitions"):
        break
    elif not line.startswith("$var"):
        header.append(line)

# Every code that a pin or port reads, under the cell scopes
scopes = {}
for net, code in variables.items():
    for name, pin in pins.get(net, ()):
        scopes.setdefault(name, []).append((pin, code))

out = open(out_path, "w")
timescale = [line for line in header if not line.startswith("$scope") and not line.startswith("$upscope")]
out.writelines(timescale)
top = [line for line in header if line.startswith("$scope")]
for line in top:
    out.write(line)
for net, code in variables.items():
    out.write("$var wire 1 %s %s $end\n" % (code, net))
for name, entries in scopes.items():
    out.write("$scope module %s $end\n" % name)
    for pin, code in entries:
        out.write("$var wire 1 %s %s $end\n" % (code, pin))
    out.write("$upscope $end\n")
for line in top:
    out.write("$upscope $end\n")
out.write("$enddefinitions $end\n")

# Value changes, with buses split into bits that change
previous = {}
for line in source:
    if line.startswith("b") or line.startswith("B"):
        value, code = line[1:].split()
        bits = buses.get(code)
        if bits is None:
            continue
        pad = value[0] if value[0] in "xXzZ" else "0"
        value = value.rjust(len(bits), pad)
        for bit_code, bit_value in zip(bits, value):
            if previous.get(bit_code) != bit_value:
                previous[bit_code] = bit_value
                out.write("%s%s\n" % (bit_value, bit_code))
    else:
        out.write(line)
out.close()
print("%d nets, %d cell scopes, %d pin entries" % (
    len(variables), len(scopes), sum(len(entries) for entries in scopes.values())))
