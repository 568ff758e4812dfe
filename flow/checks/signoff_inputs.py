#!/usr/bin/env python3
"""The sign-off run whose netlist, parasitics and figures the checks take was made from the present layout."""

import argparse
import hashlib
import json
import sys
from pathlib import Path

OUTPUTS = ("layout/final.v", "parasitics/SS.spef", "parasitics/FF.spef", "report.json")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="the sign-off run's folder")
    parser.add_argument("--layout", nargs="+", required=True, help="files the run must have read as they are now")
    arguments = parser.parse_args()

    run = Path(arguments.run)
    name = run.name
    try:
        report = json.loads((run / "report.json").read_text())
    except (OSError, ValueError) as error:
        print(f"FAIL signoff inputs {name}: cannot read the run's report, {error}")
        return 1

    failures = 0
    missing = [output for output in OUTPUTS if not (run / output).is_file()]
    if missing:
        print(f"FAIL signoff inputs {name}: the run wrote no {', '.join(missing)}")
        failures += 1
    recorded = report.get("inputs", {})
    for path in arguments.layout:
        if path not in recorded:
            print(f"FAIL signoff inputs {name}: the run did not read {path}")
            failures += 1
            continue
        try:
            present = digest(path)
        except OSError as error:
            print(f"FAIL signoff inputs {name}: {error}")
            failures += 1
            continue
        if present != recorded[path]:
            print(f"FAIL signoff inputs {name}: {path} has changed since the run")
            failures += 1
    if failures:
        return 1
    print(f"PASS signoff inputs {name}: made from the present {', '.join(arguments.layout)} "
          f"(verdict {report.get('verdict')})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
