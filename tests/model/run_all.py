#!/usr/bin/env python3
"""Run every model test script and add up their results."""

import glob
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
TIMEOUT = 300


def main():
    passed = 0
    failed = 0
    environment = dict(os.environ)
    for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
        environment.setdefault(variable, "4")

    for script in sorted(glob.glob(os.path.join(HERE, "test_*.py"))):
        name = os.path.basename(script)
        start = time.perf_counter()
        try:
            result = subprocess.run([sys.executable, script], capture_output=True, text=True, timeout=TIMEOUT,
                                    env=environment, cwd=HERE)
            output = result.stdout + result.stderr
            code = result.returncode
        except subprocess.TimeoutExpired:
            output = f"timed out after {TIMEOUT} s"
            code = None
        print(output, end="" if output.endswith("\n") else "\n")

        # a script that crashed, timed out or gave no summary counts as one failure
        summary = re.findall(r"^(\d+) passed, (\d+) failed$", output, re.MULTILINE)
        if summary and code is not None:
            script_passed, script_failed = (int(value) for value in summary[-1])
            if code != 0 and script_failed == 0:
                script_failed = 1
        else:
            script_passed, script_failed = 0, 1
        passed += script_passed
        failed += script_failed
        print(f"{name}: {script_passed} passed, {script_failed} failed, {time.perf_counter() - start:.1f} s")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
