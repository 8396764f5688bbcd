#!/usr/bin/env python3
# GDS view of the block against its netlist and abstract

import collections
import re
import runpy
import sys

import klayout.db as db

SRAM_MASTERS = ("fakeram7_64x256", "fakeram_256x64", "fakeregfile_64x64")
NOT_INSTANCES = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def netlist_masters(path, top):
    masters = collections.Counter()
    inside = False
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                inside = words[1].split("(")[0] == top
                continue
            if not inside or words[0] in NOT_INSTANCES or len(words) < 3 or not words[2].startswith("("):
                continue
            masters[words[0]] += 1
    return masters


def abstract_size(path, top):
    with open(path) as lef:
        text = lef.read()
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;" % re.escape(top), text, re.S)
    if not match:
        return None
    return float(match.group(1)), float(match.group(2))


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def main():
    gds_path, netlist_path, lef_path, top_name, report_path = sys.argv[1:6]
    edit = sys.argv[6] if len(sys.argv) > 6 else None
    failures = []

    print(f"gds check: reading {netlist_path}")
    masters = netlist_masters(netlist_path, top_name)
    if not masters:
        print(f"gds check: FAIL no instances of module {top_name} in {netlist_path}")
        return 1
    print(f"gds check: {sum(masters.values())} instances of {len(masters)} masters in the netlist")

    size = abstract_size(lef_path, top_name)
    if size is None:
        print(f"gds check: FAIL no SIZE of {top_name} in {lef_path}")
        return 1
    print(f"gds check: die {size[0]:.3f} x {size[1]:.3f} um from {lef_path}")

    print(f"gds check: reading {gds_path}")
    layout = db.Layout()
    layout.read(gds_path)

    # Apply a broken layout where a test case asks for one
    if edit:
        print(f"gds check: applying {edit}")
        runpy.run_path(edit, init_globals={"layout": layout})

    # Top cell and outline
    tops = [cell.name for cell in layout.top_cells()]
    print(f"gds check: top cells {' '.join(tops)}")
    if tops != [top_name]:
        failures.append(f"top cells are {tops}, not {top_name} alone")
    top = layout.cell(top_name)
    if top is None:
        print(f"gds check: FAIL no cell {top_name}")
        return 1
    box = top.dbbox()
    print(f"gds check: bounding box ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
    tolerance = layout.dbu
    if (abs(box.left) > tolerance or abs(box.bottom) > tolerance
            or abs(box.right - size[0]) > tolerance or abs(box.top - size[1]) > tolerance):
        failures.append(f"bounding box {box} differs from the die (0, 0) to ({size[0]}, {size[1]})")

    # Placements of each child cell in the top cell
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[layout.cell(instance.cell_index).name] += instance.size()

    # Every netlist master as a cell, with shapes unless it is an SRAM
    rows = []
    kinds = collections.Counter()
    for master, count in sorted(masters.items()):
        cell = layout.cell(master)
        if cell is None:
            failures.append(f"no cell {master}")
            rows.append((master, "missing", count, 0, 0))
            continue
        shapes = shape_count(layout, cell)
        if master in SRAM_MASTERS:
            kind = "SRAM"
            print(f"gds check: SRAM {master}: {placed[master]} placed, {shapes} shapes")
            if shapes or not cell.is_leaf():
                failures.append(f"SRAM {master} has {shapes} shapes, where the platform has no layout")
        else:
            kind = "standard" if shapes else "empty"
            if shapes == 0:
                failures.append(f"standard cell {master} has no shapes")
        kinds[kind] += 1
        rows.append((master, kind, count, placed[master], shapes))
        if placed[master] != count:
            failures.append(f"{master} is placed {placed[master]} times for {count} instances")
    missing_srams = [master for master in SRAM_MASTERS if master not in masters]
    if missing_srams:
        failures.append(f"SRAM masters {missing_srams} are not in the netlist")

    # Cells that the netlist does not name, such as the vias of the routing
    others = sorted(name for name in placed if name not in masters)
    for name in others:
        rows.append((name, "other", 0, placed[name], shape_count(layout, layout.cell(name))))
    print(f"gds check: {kinds['standard']} standard-cell masters with shapes, {kinds['empty']} without, "
          f"{kinds['SRAM']} SRAM masters")
    print(f"gds check: {len(others)} other child cells ({sum(placed[name] for name in others)} placements), "
          f"such as {' '.join(others[:3])}")

    with open(report_path, "w") as report:
        report.write(f"{'cell':32} {'kind':9} {'netlist':>8} {'placed':>8} {'shapes':>8}\n")
        for row in rows:
            report.write(f"{row[0]:32} {row[1]:9} {row[2]:8} {row[3]:8} {row[4]:8}\n")
    print(f"gds check: wrote {report_path}")

    for failure in failures[:20]:
        print(f"gds check: FAIL {failure}")
    if failures:
        print(f"gds check: {len(failures)} failures in {gds_path}")
        return 1
    print(f"gds check: PASS {gds_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
