"""Hold buffers of a routed netlist, and how many stand on input-port paths.

Counts the cells that hold repair inserted (instance names hold*), and of
those the ones in a chain of buffers and delay cells that starts at an input
port, so that each figure in the documents comes from this count.

    python3 scripts/hold_cells.py build/lsu/6_final.v
"""
import re
import sys
from collections import Counter, defaultdict

if len(sys.argv) != 2:
    sys.exit("usage: hold_cells.py NETLIST")
text = open(sys.argv[1]).read()

# Read input ports and instances
inputs = set()
for match in re.finditer(r"^\s*input\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
    width = match.group(1)
    for name in match.group(2).split(","):
        name = name.strip()
        if width:
            high, low = map(int, re.findall(r"\d+", width))
            for bit in range(min(high, low), max(high, low) + 1):
                inputs.add(f"{name}[{bit}]")
        else:
            inputs.add(name)

cells = {}
for match in re.finditer(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
    master, name, body = match.groups()
    if master in ("module", "input", "output", "wire", "inout", "assign"):
        continue
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
    cells[name] = (master, {pin: net.strip() for pin, net in pins.items()})
if not cells:
    sys.exit(f"{sys.argv[1]}: no cell instances read")

# Follow buffer chains from each input port
loads = defaultdict(list)
for name, (master, pins) in cells.items():
    if "A" in pins and "Y" in pins and re.match(r"(BUF|HB)", master):
        loads[pins["A"]].append(name)
hold = {name for name in cells if re.fullmatch(r"hold\d+", name)}
on_ports = set()
frontier = list(inputs) + [f"\\{net}" for net in inputs]
seen = set()
while frontier:
    net = frontier.pop()
    if net in seen:
        continue
    seen.add(net)
    for name in loads.get(net, []):
        if name in hold:
            on_ports.add(name)
        frontier.append(cells[name][1]["Y"])

masters = Counter(cells[name][0] for name in hold)
print(f"hold_cells: {len(cells)} netlist instances with fill and taps, {len(hold)} hold buffers, "
      f"{len(on_ports)} of them on input-port paths, {len(inputs)} input bits")
for master, count in masters.most_common():
    print(f"hold_cells:   {master} {count}")
if not hold:
    sys.exit("hold_cells: no hold buffers found, so the names are not understood")
