#!/usr/bin/env python3
"""Equivalence of surviving mutants: one miter of the RTL against a patched copy."""

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))
STUBS = os.path.join(HERE, "stubs.v")
PREFIX = "mutant_"


def run(command, cwd, log, timeout=None):
    """Run a command in a process group of its own, so that a time-out ends its solvers too."""
    with open(log, "w") as out:
        process = subprocess.Popen(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=10)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            return None


def mutant_copies(proof, work):
    """Apply the proof's patch to a copy of the RTL and rename every module of the copy."""
    tree = os.path.join(work, "mutant_tree")
    shutil.rmtree(tree, ignore_errors=True)
    for path in proof["files"]:
        os.makedirs(os.path.join(tree, os.path.dirname(path)), exist_ok=True)
        shutil.copy(os.path.join(ROOT, path), os.path.join(tree, path))
    patch = os.path.join(HERE, proof["patch"])
    status = run(["patch", "-p1", "--no-backup-if-mismatch", "-i", patch], tree,
                 os.path.join(work, "patch.log"))
    if status != 0:
        sys.exit(f"{proof['name']}: {proof['patch']} does not apply, see {work}/patch.log")
    # modules of the shared files stay as they are in both copies
    texts = {path: open(os.path.join(tree, path)).read() for path in proof["files"]}
    defined = set()
    for text in texts.values():
        defined.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    rename = re.compile(r"\b(" + "|".join(sorted(defined)) + r")\b")
    changed = 0
    names = []
    for path, text in texts.items():
        changed += text != open(os.path.join(ROOT, path)).read()
        name = PREFIX + os.path.basename(path)
        open(os.path.join(work, "src", name), "w").write(rename.sub(PREFIX + r"\1", text))
        names.append(name)
    if changed != 1:
        sys.exit(f"{proof['name']}: the patch changes {changed} files, expected one")
    return names


def scope_ports(proof, work, sources):
    script = (f"read_verilog -sv -lib stubs.v; read_verilog -sv {' '.join(sources)}; "
              f"hierarchy -top {proof['scope']}; proc; write_json ports.json")
    if run(["yosys", "-q", "-p", script], os.path.join(work, "src"), os.path.join(work, "ports.log")) != 0:
        sys.exit(f"{proof['name']}: the scope does not elaborate, see {work}/ports.log")
    module = json.load(open(os.path.join(work, "src", "ports.json")))["modules"][proof["scope"]]
    return [(name, port["direction"], len(port["bits"])) for name, port in module["ports"].items()]


def harness(proof, ports):
    reset = proof["reset"]
    active = "1'b1" if reset["active"] == "high" else "1'b0"
    ties = proof.get("tie", {})
    lines = ["module harness ("]
    inputs = ["  input wire clk"]
    for name, direction, width in ports:
        if direction != "input" or name == "clk" or name in ties:
            continue
        port = "reset_free" if name == reset["port"] else name
        inputs.append(f"  input wire [{width - 1}:0] {port}")
    lines.append(",\n".join(inputs))
    lines.append(");")
    lines.append("")
    lines.append("  reg [3:0] cycle = 4'd0;")
    lines.append("  always @(posedge clk)")
    lines.append("    if (cycle != 4'd15)")
    lines.append("      cycle <= cycle + 4'd1;")
    lines.append("")
    lines.append(f"  wire {reset['port']} = (cycle < 4'd{reset['cycles']}) ? {active} : reset_free;")
    for name, value in ties.items():
        lines.append(f"  wire {name} = {value};")
    lines.append("")
    for name, direction, width in ports:
        if direction == "output":
            lines.append(f"  wire [{width - 1}:0] gold_{name};")
            if "patch" in proof:
                lines.append(f"  wire [{width - 1}:0] gate_{name};")
    copies = [("gold", proof["scope"])]
    if "patch" in proof:
        copies.append(("gate", PREFIX + proof["scope"]))
    for instance, module in copies:
        connections = []
        for name, direction, width in ports:
            net = f"{instance}_{name}" if direction == "output" else name
            connections.append(f"    .{name}({net})")
        lines.append("")
        lines.append(f"  {module} {instance} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
    lines.append("")
    compare = proof.get("compare", {})
    for name, direction, width in ports:
        if "patch" not in proof:
            continue
        if direction == "output" and name in compare:
            lines.append(f"  always @* if ({compare[name]}) assert (gold_{name} == gate_{name});")
        elif direction == "output":
            lines.append(f"  always @* assert (gold_{name} == gate_{name});")
    checks = proof.get("checks")
    if checks:
        lines.append("")
        lines.append(open(os.path.join(HERE, checks)).read().rstrip())
    extra = proof.get("relations")
    if extra:
        lines.append("")
        proof["relations_line"] = len("\n".join(lines).split("\n")) + 1
        lines.append(open(os.path.join(HERE, extra)).read().rstrip())
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def sby_file(proof, work, sources, mutants, mode, depth, twins):
    exempt = " ".join(f"--exempt '{pattern}'" for pattern in proof.get("exempt", []))
    twin_option = "--merge" if twins else "--no-twins"
    if not twins and proof.get("relations_line"):
        twin_option += f" --outputs-only {proof['relations_line']}"
    if proof.get("loose_memories"):
        twin_option += f" --loose-memories '{proof['loose_memories']}'"
    files = " ".join(["stubs.v"] + sources + mutants + ["harness.sv"])
    engine = "abc bmc3" if mode == "bmc" else proof.get("engine", "smtbmc yices")
    return f"""[options]
mode {mode}
depth {depth}

[engines]
{engine}

[script]
read_slang --top harness --ignore-timing {files}
chformal -lower
proc
flatten
memory -nomap
memory_map
opt_clean
dffunmap
opt_clean
write_json flat.json
! python3 prepare.py flat.json prepared.json {exempt} {twin_option}
design -reset
read_json prepared.json
techmap t:$shiftx
opt_clean
setundef -zero -init
hierarchy -top harness

[files]
""" + "".join(os.path.join(work, "src", name) + "\n" for name in ["prepare.py", "stubs.v", "harness.sv"] + sources + mutants)


def failed_property(work, task):
    """The failed assertions of a task, each as its line in the harness or its own name."""
    log = os.path.join(work, task, "logfile.txt")
    if not os.path.exists(log):
        return ""
    harness = open(os.path.join(work, "src", "harness.sv")).read().split("\n")
    found = set()
    for name, place in re.findall(r"failed assertion (\S+)(?: at (\S+))?", open(log).read()):
        line = re.match(r"harness\.sv:(\d+)", place or "")
        if line:
            found.add(harness[int(line.group(1)) - 1].strip())
        else:
            found.add(name.replace("harness._witness_.assert_", ""))
    return "; ".join(sorted(found))


def sby(work, task, timeout):
    start = time.time()
    status = run(["sby", "-f", f"{task}.sby"], work, os.path.join(work, f"{task}.log"), timeout)
    elapsed = time.time() - start
    log = open(os.path.join(work, f"{task}.log")).read()
    if status is None:
        return "TIMEOUT", elapsed
    verdict = re.search(r"DONE \((\w+), rc=\d+\)", log)
    return (verdict.group(1) if verdict else "ERROR"), elapsed


def prove(proof, build):
    work = os.path.join(build, proof["name"])
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "src"))
    for path in [STUBS, os.path.join(HERE, "prepare.py")]:
        shutil.copy(path, os.path.join(work, "src"))
    sources = []
    for path in proof.get("shared", []) + proof["files"]:
        shutil.copy(os.path.join(ROOT, path), os.path.join(work, "src"))
        sources.append(os.path.basename(path))
    mutants = mutant_copies(proof, work) if "patch" in proof else []
    ports = scope_ports(proof, work, sources)
    open(os.path.join(work, "src", "harness.sv"), "w").write(harness(proof, ports))

    timeout = proof.get("timeout", 300)
    bmc_depth = proof.get("bmc_depth", 40)
    open(os.path.join(work, "bmc.sby"), "w").write(sby_file(proof, work, sources, mutants, "bmc", bmc_depth, False))
    open(os.path.join(work, "prove.sby"), "w").write(
        sby_file(proof, work, sources, mutants, "prove", proof.get("depth", 2), True))

    induction, induction_time = sby(work, "prove", timeout)
    result = {"name": proof["name"], "prove": induction, "prove_seconds": round(induction_time, 1)}
    if induction == "PASS":
        result["verdict"] = "equivalent" if "patch" in proof else "holds"
    else:
        result["property"] = failed_property(work, "prove")
        bmc, bmc_time = sby(work, "bmc", timeout)
        result["bmc"] = bmc
        result["bmc_seconds"] = round(bmc_time, 1)
        failed = failed_property(work, "bmc")
        if bmc == "FAIL" and "formal_" in failed:
            # an SRAM pair's pins part, so the model of its read data no longer holds
            result["verdict"] = "undecided"
            result["property"] = failed
        elif bmc == "FAIL":
            result["verdict"] = "counterexample" if "patch" in proof else "fails"
            result["property"] = failed
            result["trace"] = os.path.join(work, "bmc", "engine_0", "trace.vcd")
        else:
            result["verdict"] = "undecided"
    json.dump(result, open(os.path.join(work, "result.json"), "w"), indent=1)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default=os.path.join(HERE, "proofs.toml"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "formal"))
    parser.add_argument("--set", default="survivors", help="survivors or selftest")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    table = tomllib.load(open(args.table, "rb"))
    proofs = [p for p in table["proof"] if p.get("set", "survivors") == args.set]
    if args.names:
        proofs = [p for p in proofs if p["name"] in args.names]
    if not proofs:
        sys.exit("no proof selected")
    os.makedirs(args.build, exist_ok=True)

    failures = 0
    for proof in proofs:
        result = prove(proof, args.build)
        expected = proof.get("expect", "equivalent" if "patch" in proof else "holds")
        seconds = result["prove_seconds"] + result.get("bmc_seconds", 0)
        line = f"{proof['name']:<12} {result['verdict']:<15} {seconds:7.1f} s"
        if result.get("property"):
            line += f"  {result['property']}"
        print(line, flush=True)
        failures += result["verdict"] != expected
    print(f"{len(proofs) - failures} of {len(proofs)} as expected")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
