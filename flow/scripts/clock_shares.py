# Clock spread of one level against its share of the skew budget. The engine's input is
# the latency script's range file (one line a corner, in ns), the top's the tree stage's
# clock report; a missing corner or an unread line fails the check.

import re
import sys

ENGINE_SPREAD = 40.0
ENGINE_PORT_TO_SINK = 300.0
TOP_PIN_SPREAD = 15.0
TOP_TRUNK = 280.0


def fail(message):
    print(f"clock shares FAIL {message}")
    sys.exit(1)


def engine(path):
    corners = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            match = re.fullmatch(
                r"(slow|typical|fast) ([0-9.]+) flops ([0-9.]+) ([0-9.]+) srams ([0-9.]+) ([0-9.]+)",
                line.strip())
            if not match:
                fail(f"cannot read '{line.strip()}' in {path}")
            corner = match.group(1)
            low = min(float(match.group(3)), float(match.group(5))) * 1000
            high = max(float(match.group(4)), float(match.group(6))) * 1000
            corners[corner] = (low, high)
    misses = 0
    for corner in ("slow", "fast"):
        if corner not in corners:
            fail(f"no {corner} line in {path}")
        low, high = corners[corner]
        spread = high - low
        verdict = "PASS" if spread <= ENGINE_SPREAD else "MISS"
        misses += verdict == "MISS"
        print(f"{verdict}  engine {corner}: flops and SRAMs {low:.1f} to {high:.1f} ps, "
              f"spread {spread:.1f} ps (at most {ENGINE_SPREAD:.0f})")
    low, high = corners["slow"]
    verdict = "PASS" if high <= ENGINE_PORT_TO_SINK else "MISS"
    misses += verdict == "MISS"
    print(f"{verdict}  engine slow: port to latest sink {high:.1f} ps (at most {ENGINE_PORT_TO_SINK:.0f})")
    return misses


def top(path):
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    pins = {"slow": [], "fast": []}
    engines = 0
    in_engines = False
    for line in lines:
        if line.startswith("engine ") and "slow_pin" in line:
            in_engines = True
            continue
        if in_engines:
            match = re.fullmatch(r"(u_engine\d)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)", line.strip())
            if not match:
                break
            pins["slow"].append(float(match.group(2)))
            pins["fast"].append(float(match.group(4)))
            engines += 1
    if engines != 6:
        fail(f"{engines} engine pin lines in {path}, expected 6")
    misses = 0
    for corner in ("slow", "fast"):
        spread = max(pins[corner]) - min(pins[corner])
        verdict = "PASS" if spread <= TOP_PIN_SPREAD else "MISS"
        misses += verdict == "MISS"
        print(f"{verdict}  top {corner}: engine pins {min(pins[corner]):.1f} to {max(pins[corner]):.1f} ps, "
              f"spread {spread:.1f} ps (at most {TOP_PIN_SPREAD:.0f})")
    latest = max(pins["slow"])
    verdict = "PASS" if latest <= TOP_TRUNK else "MISS"
    misses += verdict == "MISS"
    print(f"{verdict}  top slow: latest engine pin {latest:.1f} ps (trunk at most {TOP_TRUNK:.0f})")
    return misses


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("engine", "top"):
        fail("usage: clock_shares.py engine|top FILE")
    try:
        misses = engine(sys.argv[2]) if sys.argv[1] == "engine" else top(sys.argv[2])
    except OSError as error:
        fail(str(error))
    if misses:
        fail(f"{misses} over their share")
    print("clock shares PASS")


if __name__ == "__main__":
    main()
