"""List the signal nets whose routed wires have a shape in a window of the top.

A trial, not part of the build (run top-eco-window-1, which stopped in eco_route.tcl's
release for its second pass: the routed database keeps no guides for most held nets).

The ECO stage's routing passes hold every routed net and release the held nets only near a
violation that is left, a few at a time. Where the violations crowd into one corner, the
window stage (eco_window.tcl) takes the wires of every net that passes through it instead.
This script writes their names, one a line, for that stage.

Run as: openroad -python -exit eco_window.py DATABASE "X0 Y0 X1 Y1" OUT, the window in um.
"""

import sys

import odb


def main(argv):
    if len(argv) != 3:
        raise SystemExit("usage: eco_window.py DATABASE 'X0 Y0 X1 Y1' OUT")
    path, window, out = argv
    corners = [float(v) for v in window.split()]
    if len(corners) != 4 or corners[0] >= corners[2] or corners[1] >= corners[3]:
        raise SystemExit(f"eco_window: '{window}' is no window")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    x0, y0, x1, y1 = (int(round(v * dbu)) for v in corners)

    def inside(box):
        return box.xMax() >= x0 and box.xMin() <= x1 and box.yMax() >= y0 and box.yMin() <= y1

    names = []
    routed = 0
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        routed += 1
        itr = odb.dbWirePathItr()
        itr.begin(wire)
        path_ = odb.dbWirePath()
        hit = False
        while not hit and itr.getNextPath(path_):
            shape = odb.dbWirePathShape()
            while itr.getNextShape(shape):
                if inside(shape.shape.getBox()):
                    hit = True
                    break
        if hit:
            names.append(net.getName())
    if routed == 0:
        raise SystemExit(f"eco_window: {path} has no routed net")
    with open(out, "w") as handle:
        handle.write("".join(name + "\n" for name in names))
    print(f"eco_window: {len(names)} of {routed} routed nets have a shape in {window}")


if __name__ == "__main__":
    main(sys.argv[1:])
