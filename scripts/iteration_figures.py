#!/usr/bin/env python3
# ============================================================================
# iteration_figures.py : iteration and grant latency figures from RTL simulation
# ============================================================================
#
# Run as: python3 scripts/iteration_figures.py [--test workload] [--iteration-limit 4] [--latency-limit 44]
# Builds msched_tb inside tb/iteration_probe.sv with Verilator and exits
# non-zero on any miss or when nothing was measured.

import argparse
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

parser = argparse.ArgumentParser()
parser.add_argument("--test", default="workload")
parser.add_argument("--iteration-limit", type=int, default=4)
parser.add_argument("--latency-limit", type=int, default=44)
parser.add_argument("--iterations-per-match", type=int, default=4)
parser.add_argument("--build", default=str(ROOT / "build" / "figures"))
parser.add_argument("--jobs", type=int, default=2)
args = parser.parse_args()

build = Path(args.build)
build.mkdir(parents=True, exist_ok=True)


def fail(text):
    print(f"ERROR: {text}")
    print("ITERATION FIGURES FAIL")
    sys.exit(1)


# Sources
design = json.loads((ROOT / "designs" / "msched_top.json").read_text())
sources = design["files"] + design["bench"]["files"] + ["tb/iteration_probe.sv"]
include_dirs = ["rtl/common"] + design["bench"]["inc"]
headers = sorted(str(path.relative_to(ROOT)) for folder in design["bench"]["inc"] for path in (ROOT / folder).glob("*.svh"))
period_ns = design["clocks"][0]["period_ns"]
missing = [name for name in sources if not (ROOT / name).is_file()]
missing += [folder for folder in design["bench"]["inc"] if not (ROOT / folder).is_dir()]
if missing:
    fail("missing sources: " + " ".join(missing))

# Verilator build, redone when the sources change
binary = build / "obj" / "Viteration_probe"
stamp = build / "obj" / "sources.sha256"
digest = hashlib.sha256(b"".join((ROOT / name).read_bytes() for name in sources + headers)).hexdigest()
if not binary.is_file() or not stamp.is_file() or stamp.read_text() != digest:
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", str(args.jobs), "--top-module", "iteration_probe",
               "-Mdir", str(build / "obj")] + [f"-I{folder}" for folder in include_dirs] + sources
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"verilator did not run: {error}")
    (build / "verilator.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not binary.is_file():
        fail(f"verilator build failed, see {build / 'verilator.log'}")
    stamp.write_text(digest)

# Simulation
try:
    result = subprocess.run([str(binary), f"+test={args.test}", f"+period_ns={period_ns}"],
                            cwd=ROOT, capture_output=True, text=True, timeout=120)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(f"simulation did not finish: {error}")
log = build / f"iteration_{args.test}.log"
log.write_text(result.stdout + result.stderr)
print(f"simulation: Verilator, msched_tb +test={args.test}, log {log}")

bench_lines = [line for line in result.stdout.splitlines() if line.startswith("BENCH")]
if result.returncode != 0 or not bench_lines or bench_lines[-1] != "BENCH PASS" or "BENCH FAIL" in result.stdout:
    fail("bench run did not pass: " + (bench_lines[-1] if bench_lines else f"exit {result.returncode}, no BENCH line"))


def probe(kind, fields):
    found = re.search(r"^PROBE " + kind + " (-?\\d+)" + "".join(rf" {name} (-?\d+)" for name in fields),
                      result.stdout, re.M)
    if not found:
        fail(f"no PROBE {kind} line in the simulation output")
    return [int(value) for value in found.groups()]


iterations, cycles_min, cycles_max, stale_reads = probe("iterations", ["cycles_min", "cycles_max", "stale_reads"])
matches, per_match_min, per_match_max = probe("matches", ["iterations_min", "iterations_max"])
reports, latency_min, latency_max, carrying, untraced, content_errors = probe(
    "reports", ["latency_min", "latency_max", "carrying_grants", "untraced", "content_errors"])

# Figures and limits
misses = []


def check(ok, text):
    print(("pass: " if ok else "MISS: ") + text)
    if not ok:
        misses.append(text)


print(f"FIGURE iteration_cycles {cycles_max}")
print(f"FIGURE iterations_per_match {per_match_max}")
print(f"FIGURE grant_latency_cycles {latency_max}")

check(iterations > 0, f"{iterations} iterations observed in the eight tiles")
check(0 < cycles_max <= args.iteration_limit,
      f"iteration start to matched-mask update {cycles_min} to {cycles_max} cycles, limit {args.iteration_limit}")
check(stale_reads == 0, f"{stale_reads} iterations started before the previous mask update")
check(matches > 0 and per_match_min == per_match_max == args.iterations_per_match,
      f"{matches} matches of {per_match_min} to {per_match_max} iterations, expected {args.iterations_per_match}")
check(reports > 0 and carrying > 0, f"{reports} reports traced to grant word 0, {carrying} carrying port grants")
check(0 < latency_max <= args.latency_limit,
      f"last report word to grant word 0 {latency_min} to {latency_max} cycles, limit {args.latency_limit}")
check(untraced == 0, f"{untraced} last port words not found among the words 17 sampled at the pins")
check(content_errors == 0, f"{content_errors} grant bytes that disagree with the traced tile result")

print("ITERATION FIGURES " + ("FAIL" if misses else "PASS"))
sys.exit(1 if misses else 0)
