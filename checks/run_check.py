#!/usr/bin/env python3
import subprocess
import sys
import time
from pathlib import Path

USAGE = "usage: run_check.py NAME SECONDS LOG [PREFIX] -- COMMAND..."


# A run passes only when the command ends with 0 and prints result lines, none of which fails.
# Scripts print lines that start with "ok" or "FAIL". Benches print lines that start with PREFIX,
# and must print "PREFIX PASS".
def main():
    if "--" not in sys.argv or sys.argv.index("--") not in (4, 5):
        print(f"FAIL run_check: {USAGE}")
        return 2
    split = sys.argv.index("--")
    name, seconds, log = sys.argv[1], float(sys.argv[2]), Path(sys.argv[3])
    prefix = sys.argv[4] if split == 5 else None
    command = sys.argv[split + 1:]
    log.parent.mkdir(parents=True, exist_ok=True)

    start = time.monotonic()
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=seconds).returncode
    except subprocess.TimeoutExpired:
        print(f"FAIL {name}: no result within {seconds:.0f} s, see {log}")
        return 1
    except OSError as error:
        print(f"FAIL {name}: {error}")
        return 1
    elapsed = time.monotonic() - start

    text = log.read_text(errors="replace").splitlines()
    if prefix:
        lines = [line.rstrip() for line in text if line.startswith(prefix + " ")]
        failed = not any(line.startswith(f"{prefix} PASS") for line in lines)
        failed = failed or any(line.startswith(f"{prefix} FAIL") for line in lines)
    else:
        lines = [line.rstrip() for line in text if line.startswith(("ok ", "FAIL "))]
        failed = any(line.startswith("FAIL") for line in lines)
    for line in lines:
        print(line)
    if not lines:
        print(f"FAIL {name}: no result (exit {status}), see {log}")
        return 1
    if status != 0 or failed:
        if not any("FAIL" in line.split()[:2] for line in lines):
            print(f"FAIL {name}: exit {status}, see {log}")
        return 1
    print(f"     {name}: {elapsed:.0f} s, log {log}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
