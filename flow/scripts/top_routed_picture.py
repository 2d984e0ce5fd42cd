import re
import sys

import numpy

from top_picture_png import write_png

# layer colours, lower layers darker
COLOURS = {
    "M1": (70, 70, 110),
    "M2": (40, 110, 170),
    "M3": (40, 160, 120),
    "M4": (150, 150, 50),
    "M5": (200, 110, 40),
    "M6": (200, 60, 90),
    "M7": (170, 80, 200),
}
DIE = (30, 30, 30)
ENGINE = (70, 90, 110)
CLOCK = (255, 255, 255)


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
    engines = []
    for name, x, y in re.findall(r"- (\S+) xhd_engine .*?\( (-?\d+) (-?\d+) \)", components):
        engines.append((float(x) / units, float(y) / units))
    nets = re.search(r"\nNETS \d+ ;(.*?)END NETS", text, re.S).group(1)
    segments = []
    for net in re.split(r"\n\s*- ", nets)[1:]:
        clock = "+ USE CLOCK" in net
        for route in re.findall(r"(?:ROUTED|NEW) (M\d)((?:\s+\(\s*[-\d*]+\s+[-\d*]+(?:\s+\d+)?\s*\)|\s+(?!NEW\b)[A-Za-z_]\w*)*)", net):
            layer, body = route
            # a via between Mn and Mm moves the route to its other layer
            x = y = None
            for token in re.findall(r"\(\s*[-\d*]+\s+[-\d*]+(?:\s+\d+)?\s*\)|[A-Za-z_]\w*", body):
                if token.startswith("("):
                    px, py = re.findall(r"[-\d*]+", token)[:2]
                    point = (x if px == "*" else float(px) / units, y if py == "*" else float(py) / units)
                    if x is not None and point != (x, y):
                        segments.append((layer, clock, (x, y), point))
                    x, y = point
                else:
                    cut = re.match(r"VIA(\d)(\d)", token, re.I)
                    if cut:
                        lower, upper = "M" + cut.group(1), "M" + cut.group(2)
                        layer = upper if layer == lower else lower
    return die, engines, segments


def main():
    def_path, lef_path, png, scale = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    engine_size = float(re.search(r"SIZE ([\d.]+) BY", open(lef_path).read()).group(1))
    die, engines, segments = read_def(def_path)
    points = list(zip(die[0::2], die[1::2]))
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    width = int(max(x for x, _ in points) * scale) + 1
    height = int(max(y for _, y in points) * scale) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:] = (255, 255, 255)

    # die polygon, filled row by row
    for row in range(height):
        centre = (row + 0.5) / scale
        crossings = []
        for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
            if (y1 > centre) != (y2 > centre):
                crossings.append(x1 + (centre - y1) * (x2 - x1) / (y2 - y1))
        crossings.sort()
        for left, right in zip(crossings[0::2], crossings[1::2]):
            image[height - 1 - row, int(left * scale):int(right * scale)] = DIE

    for x, y in engines:
        image[height - int((y + engine_size) * scale):height - int(y * scale), int(x * scale):int((x + engine_size) * scale)] = ENGINE

    # signal wires by layer, the clock last
    for wanted in sorted(COLOURS) + ["clock"]:
        for layer, clock, (x0, y0), (x1, y1) in segments:
            if (wanted == "clock") != clock or (not clock and layer != wanted):
                continue
            colour = CLOCK if clock else COLOURS[layer]
            left, right = sorted((int(x0 * scale), int(x1 * scale)))
            bottom, top = sorted((int(y0 * scale), int(y1 * scale)))
            image[height - 1 - top:height - bottom, left:right + 1] = colour
    write_png(png, image)


main()
