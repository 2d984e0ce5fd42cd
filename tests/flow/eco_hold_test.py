# The hold step of the top's ECO routing (flow/xhd_top/eco_hold.py) on a small block in the
# ASAP7 technology and its DEF: the good pair, and five bad DEFs, each of which must stop it.
# Run: openroad -python -exit THIS
import os
import re
import shutil
import subprocess
import sys
import tempfile

import odb

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
SCRIPT = os.path.join(ROOT, "flow", "xhd_top", "eco_hold.py")
OPENROAD = os.environ.get("OPENROAD_EXE") or "openroad"
TECH_LEF = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", "asap7_tech_1x_201209.lef")
failures = 0


def expect(label, want, got):
    global failures
    if want == got:
        print(f"pass  {label}")
    else:
        print(f"FAIL  {label}: expected {want}, got {got}")
        failures += 1


def build(folder):
    """Two routed nets on M2, the first with a router patch at its end, and an open net."""
    db = odb.dbDatabase.create()
    odb.read_lef(db, TECH_LEF)
    tech = db.getTech()
    block = odb.dbBlock.create(odb.dbChip.create(db, tech), "eco_hold_test")
    block.setDefUnits(block.getDbUnitsPerMicron())
    layer = tech.findLayer("M2")
    for name, y in (("first", 100), ("second", 300), ("open", None)):
        net = odb.dbNet.create(block, name)
        odb.dbBTerm.create(net, name + "_a")
        odb.dbBTerm.create(net, name + "_b")
        if y is None:
            continue
        wire = odb.dbWire.create(net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        encoder.newPath(layer, "ROUTED")
        encoder.addPoint(0, y)
        encoder.addPoint(2000, y)
        if name == "first":
            encoder.newPath(layer, "ROUTED")
            encoder.addPoint(2000, y)
            encoder.addRect(-30, -9, 0, 9)
        encoder.end()
    odb.write_db(db, os.path.join(folder, "5_4_eco_edit.odb"))
    odb.write_def(block, os.path.join(folder, "5_4_eco_edit.def"))
    with open(os.path.join(folder, "5_4_eco_edit.def")) as handle:
        return handle.read()


def run(folder, def_text):
    """eco_hold.py as the flow runs it, on the good database and the given DEF."""
    os.makedirs(folder)
    shutil.copy(os.path.join(work, "good", "5_4_eco_edit.odb"), folder)
    with open(os.path.join(folder, "5_4_eco_edit.def"), "w") as handle:
        handle.write(def_text)
    result = subprocess.run([OPENROAD, "-python", "-exit", SCRIPT], cwd=folder, timeout=120,
                            env=dict(os.environ, RESULTS_DIR=folder), capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


work = tempfile.mkdtemp(prefix="eco_hold_test.")
os.makedirs(os.path.join(work, "good"))
good = build(os.path.join(work, "good"))

# the good pair
status, output = run(os.path.join(work, "held"), good)
expect("good pair: held", 0, status)
expect("good pair: summary", True,
       re.search(r"eco_hold: 2 nets held with \d+ shapes and 1 of the DEF's 1 patches", output) is not None)
db = odb.dbDatabase.create()
held_db = os.path.join(work, "held", "5_4_eco_held.odb")
if os.path.exists(held_db):
    odb.read_db(db, held_db)
    block = db.getChip().getBlock()
    held = sorted(net.getName() for net in block.getNets()
                  if net.isSpecial() and odb.dbBoolProperty.find(net, "xhd_eco_held") is not None)
    expect("good pair: held nets", ["first", "second"], held)
    expect("good pair: wires detached", [None, None],
           [block.findNet(name).getWire() for name in ("first", "second")])
    boxes = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
             for swire in block.findNet("first").getSWires() for box in swire.getWires()]
    expect("good pair: patch copied", True, (1970, 91, 2000, 109) in boxes)
else:
    expect("good pair: database written", True, False)

# bad DEFs
cases = [
    ("RECT in another form", good.replace("RECT ( -30 -9 0 9 )", "RECT ( -30 -9 ) ( 0 9 )"),
     "unparsed RECT in net first"),
    ("no UNITS line", re.sub(r"UNITS DISTANCE MICRONS \d+ ;\n", "", good),
     "the DEF has no UNITS line"),
    ("other DEF units", good.replace("UNITS DISTANCE MICRONS 1000 ;", "UNITS DISTANCE MICRONS 2000 ;"),
     "DEF units 2000 against 1000"),
    ("patch on an unknown layer", re.sub(r"NEW M2 (\( [^)]*\) RECT)", r"NEW M10 \1", good),
     "no layer M10 for a patch of first"),
    ("patch on a net without wires",
     re.sub(r"(- open [^;]*?)( ;)", r"\1\n      + ROUTED M2 ( 2000 500 ) RECT ( -30 -9 0 9 )\2", good),
     "1 patches in the DEF belong to no held net"),
]
for index, (label, text, message) in enumerate(cases):
    expect(f"{label}: DEF edited", True, text != good)
    folder = os.path.join(work, f"bad{index}")
    status, output = run(folder, text)
    expect(f"{label} stops eco_hold", True, status != 0)
    expect(f"{label}: message", True, message in output)
    expect(f"{label}: no database written", False, os.path.exists(os.path.join(folder, "5_4_eco_held.odb")))

shutil.rmtree(work)
if failures:
    print(f"eco_hold_test: {failures} failures")
    sys.exit(1)
print("eco_hold_test: all passed")
