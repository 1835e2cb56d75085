#!/usr/bin/env python3
# ============================================================================
# run_case.py : the model check on a small block, good and bad views
# ============================================================================
# Writes the views of small_block (write_views.tcl) at SS, TT and FF, runs
# scripts/model_check.py on them, which must pass, and then on two bad
# inputs, on each of which it must fail:
#   - the fast view with the cell_rise table of q1's clock-to-output arc
#     scaled by 1.10 (an early arc later than the netlist's: optimistic);
#   - the typical view missing.
# Usage: run_case.py --work DIR

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
PROJECT = HERE.parent.parent.parent


def run(command, log, env=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env).returncode


def model_check(views, work, log):
    code = run([sys.executable, str(PROJECT / "scripts/model_check.py"), str(views), "--work", str(work),
                "--levels", "case", "--design", "small_block"], log)
    text = Path(log).read_text()
    verdict = "PASS" if "MODEL_CHECK PASS" in text else "FAIL" if "MODEL_CHECK FAIL" in text else "none"
    return code, verdict, text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()
    work = args.work.resolve()
    shutil.rmtree(work, ignore_errors=True)
    views = work / "good" / "small_block"
    views.mkdir(parents=True)
    env = dict(os.environ)
    env.setdefault("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    env["COMMON_DIR"] = str(PROJECT / "flow/common")
    env["VIEWS_DIR"] = str(views)
    for corner in ("slow", "typical", "fast"):
        env["VIEW_CORNER"] = corner
        code = run(["openroad", "-no_init", "-exit", "-threads", "1", str(HERE / "write_views.tcl")],
                   work / f"views_{corner}.log", env)
        if code != 0 or not (views / f"small_block_{corner}.lib").exists():
            print(f"FAIL views of small_block at {corner} not written, see {work / f'views_{corner}.log'}")
            return 1
        shutil.copy(HERE / "small_block.spef", views / f"small_block_{corner}.spef")
    shutil.copy(HERE / "small_block.v", views)
    shutil.copy(HERE / "small_block.lef", views)

    status = 0
    code, verdict, text = model_check(work / "good", work / "check_good", work / "check_good.log")
    print(f"good views: exit {code}, {verdict}")
    print("".join(f"  {line}\n" for line in text.splitlines() if " out_" in line or "MODEL_CHECK" in line))
    if code != 0 or verdict != "PASS":
        status = 1

    # Bad input 1: one arc scaled
    scaled = work / "scaled"
    shutil.copytree(work / "good", scaled)
    lib = scaled / "small_block" / "small_block_fast.lib"
    lines = lib.read_text().split("\n")
    in_q1 = in_clk = False
    done = False
    for index, line in enumerate(lines):
        if 'pin("q1")' in line:
            in_q1 = True
        elif in_q1 and 'related_pin : "clk"' in line:
            in_clk = True
        elif in_q1 and in_clk and "cell_rise" in line:
            for follow in range(index + 1, index + 4):
                match = re.match(r'(\s*)values\("([^"]*)"\);', lines[follow])
                if match:
                    values = [float(value) * 1.10 for value in match.group(2).split(",")]
                    lines[follow] = f'{match.group(1)}values("{",".join(f"{v:.5f}" for v in values)}");'
                    done = True
                    break
            break
    if not done:
        print("FAIL the bad input could not be made: no cell_rise of q1 from clk")
        return 1
    lib.write_text("\n".join(lines))
    code, verdict, text = model_check(scaled, work / "check_scaled", work / "check_scaled.log")
    found = [line for line in text.splitlines() if line.startswith("FAIL") and "q1 from clk (rise)" in line]
    print(f"q1's fast clock-to-output scaled by 1.10: exit {code}, {verdict}")
    for line in found:
        print(f"  {line}")
    if code == 0 or verdict != "FAIL" or not found:
        print("FAIL the scaled arc was not caught")
        status = 1

    # Bad input 2: a view missing
    missing = work / "missing"
    shutil.copytree(work / "good", missing)
    (missing / "small_block" / "small_block_typical.lib").unlink()
    code, verdict, text = model_check(missing, work / "check_missing", work / "check_missing.log")
    found = [line for line in text.splitlines() if line.startswith("FAIL") and "missing view" in line]
    print(f"typical view missing: exit {code}, {verdict}")
    for line in found:
        print(f"  {line}")
    if code == 0 or verdict != "FAIL" or not found:
        print("FAIL the missing view was not caught")
        status = 1

    print("MODEL_CASE PASS" if status == 0 else "MODEL_CASE FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
