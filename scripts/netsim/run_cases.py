#!/usr/bin/env python3
"""Runs each netlist simulation on its inputs under tests/cases/netsim, which must fail on the item named."""
import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(os.path.dirname(os.path.dirname(HERE)), "tests", "cases", "netsim")
CHECKS = {"scan_": "scan_shift.py", "reset_x_": "reset_x.py", "divider_": "divider_phase.py"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default="build/netsim/cases", help="folder for each case's run")
    args = parser.parse_args()
    misses = 0
    cases = sorted(name for name in os.listdir(CASES) if name.endswith(".v"))
    if not cases:
        print(f"no cases in {CASES}")
        return 1
    for name in cases:
        path = os.path.join(CASES, name)
        with open(path) as handle:
            expect = re.match(r"// expect: (.+)", handle.readline())
        check = next((script for prefix, script in CHECKS.items() if name.startswith(prefix)), None)
        if expect is None or check is None:
            print(f"MISS {name}: no expect line or no check for its name")
            misses += 1
            continue
        expect = expect.group(1).strip()
        work = os.path.join(args.work, name[:-2])
        result = subprocess.run([sys.executable, os.path.join(HERE, check), path, "--work", work],
                                capture_output=True, text=True)
        lines = result.stdout.splitlines()
        if expect == "pass":
            ok = result.returncode == 0 and lines and " PASS: " in lines[-1]
            seen = lines[-1] if lines else "no output"
        else:
            failed = [line for line in lines if line.startswith(f"FAIL {expect}:")]
            ok = result.returncode == 1 and bool(failed)
            seen = failed[0] if failed else (lines[-1] if lines else "no output")
        print(f"{'OK' if ok else 'MISS'} {name}, expected {expect}: {seen}", flush=True)
        misses += not ok
    verdict = "PASS" if not misses else "FAIL"
    print(f"NETSIM CASES {verdict}: {len(cases) - misses} of {len(cases)} as expected")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
