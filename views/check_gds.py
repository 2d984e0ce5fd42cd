import os
import re
import sys

import pya

arguments = {key: globals().get(key, "") for key in ("check", "level", "gds", "lef", "engine_gds")}
faults = []


def fail(reason):
    print(f"{arguments['check']} FAIL {reason}")
    sys.exit(1)


def fault(text):
    faults.append(text)
    print(f"FAULT {text}")


def read(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"{path} cannot be read: {error}")
    return layout


def only_top(layout, path, name):
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != name:
        fail(f"{path} has the top cells {', '.join(cell.name for cell in tops)}, not {name} alone")
    return tops[0]


def instances(cell):
    counts = {}
    for instance in cell.each_inst():
        name = instance.cell.name
        counts[name] = counts.get(name, 0) + instance.size()
    return counts


def shapes(layout, cell):
    return {str(layout.get_info(index)): cell.shapes(index).size()
            for index in layout.layer_indexes() if cell.shapes(index).size()}


# one block's layout: 16 window banks and 3 small SRAMs, standard cells
def check_engine(layout, cell):
    counts = instances(cell)
    for memory, number in (("fakeram_256x128", 16), ("fakeram7_256x32", 3)):
        if counts.get(memory, 0) != number:
            fault(f"{cell.name} holds {counts.get(memory, 0)} {memory}, not {number}")
    cells = sum(number for name, number in counts.items() if name.endswith("_ASAP7_75t_R")
                or name.endswith("_ASAP7_75t_L") or name.endswith("_ASAP7_75t_SL"))
    if cells == 0:
        fault(f"{cell.name} holds no standard cell")
    return cells


level = arguments["level"]
layout = read(arguments["gds"])
top = only_top(layout, arguments["gds"], level)

# outline of the abstract
text = open(arguments["lef"]).read() if os.path.isfile(arguments["lef"]) else ""
size = re.search(r"MACRO\s+%s\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)" % re.escape(level), text, re.S)
if not size:
    fail(f"{arguments['lef']} gives no size of {level}")
width, height = float(size.group(1)), float(size.group(2))
# The top's rows start on the die's edge, so their rails reach half a rail width past it.
box = top.dbbox()
if box.left < -0.05 or box.bottom < -0.05 or box.right > width + 0.05 or box.top > height + 0.05:
    fault(f"{level} reaches {box} outside its {width} by {height} um outline")
if box.width() < 0.95 * width or box.height() < 0.95 * height:
    fault(f"{level} covers only {box.width():.2f} by {box.height():.2f} um of {width} by {height}")

# The kit's SRAMs have no layout, so their cells stay empty, as the flow's merge allows.
# Any other empty cell is a cell whose layout was not merged.
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram")]
if empty:
    fault(f"{len(empty)} cells without layout, first {empty[0]}")

if level == "xhd_engine":
    cells = check_engine(layout, top)
    summary = f"{cells} standard cells and 19 SRAMs"
else:
    engines = instances(top).get("xhd_engine", 0)
    if engines != 6:
        fault(f"{level} places {engines} xhd_engine, not 6")
    engine = layout.cell("xhd_engine")
    if engine is None:
        fail(f"{arguments['gds']} has no xhd_engine cell")
    cells = check_engine(layout, engine)

    # the engine's own layout, merged whole
    own = read(arguments["engine_gds"])
    own_top = only_top(own, arguments["engine_gds"], "xhd_engine")
    if instances(own_top) != instances(engine):
        fault("the merged xhd_engine places other cells than the engine's own GDS")
    if shapes(own, own_top) != shapes(layout, engine):
        fault("the merged xhd_engine has other shapes than the engine's own GDS")
    if own_top.dbbox() != engine.dbbox():
        fault(f"the merged xhd_engine spans {engine.dbbox()}, the engine's own GDS {own_top.dbbox()}")
    summary = f"six xhd_engine with {cells} standard cells each, as the engine's own GDS"

if faults:
    fail(f"{len(faults)} faults, first: {faults[0]}")
print(f"{arguments['check']} PASS {level} {box.width():.2f} by {box.height():.2f} um, {summary}")
