#!/usr/bin/env python3
import argparse
import concurrent.futures
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PROOFS = ROOT / "tests" / "proofs"
EXPECTED = {"survivor": "PASS", "control": "FAIL"}


def make_mutant(proof, task, folder):
    changes = proof[task] if isinstance(proof[task], list) else [proof[task]]
    folder.mkdir(parents=True, exist_ok=True)
    strays = [change["file"] for change in changes if change["file"] not in proof["files"]]
    if strays:
        raise RuntimeError("changes to files outside the proof: " + " ".join(strays))
    modules = []
    for name in proof["files"]:
        modules += re.findall(r"^\s*module\s+(\w+)", (ROOT / "rtl" / name).read_text(), re.M)

    for name in proof["files"]:
        lines = (ROOT / "rtl" / name).read_text().splitlines(keepends=True)
        for change in [change for change in changes if change["file"] == name]:
            line = lines[change["line"] - 1]
            if line.count(change["before"]) != 1:
                raise RuntimeError("{}:{} does not hold '{}' exactly once".format(name, change["line"], change["before"]))
            lines[change["line"] - 1] = line.replace(change["before"], change["after"])
        text = "".join(lines)

        # the mutant's modules get their own names, so both copies can stand in one miter
        for module in modules:
            text = re.sub(r"\b{}\b".format(module), module + "_mutant", text)
        (folder / name).write_text(text)


def time_limit(name):
    found = re.search(r"^timeout\s+(\d+)", (PROOFS / (name + ".sby")).read_text(), re.M)
    if not found:
        raise RuntimeError(name + ".sby sets no timeout")
    return int(found.group(1))


def run(name, proof, task, build):
    start = time.monotonic()
    work = build / name / task
    try:
        limit = time_limit(name)
        make_mutant(proof, task, build / name / "mutant" / task)
    except (OSError, RuntimeError) as error:
        return name, task, "ERROR", time.monotonic() - start, str(error)

    command = ["sby", "-f", "-d", str(work), str(PROOFS / (name + ".sby")), task]
    log = build / name / (task + ".log")
    try:
        with open(log, "w") as output:
            subprocess.run(command, cwd=PROOFS, stdout=output, stderr=subprocess.STDOUT,
                           timeout=limit + 60, check=False)
    except subprocess.TimeoutExpired:
        return name, task, "TIMEOUT", time.monotonic() - start, "killed after {} s".format(limit + 60)

    status_file = work / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    detail = ""
    if status == "FAIL":
        traces = sorted(work.glob("engine_*/trace*.vcd"))
        failed = sorted(set(re.findall(r"failed assertion \S+ at (.+)", log.read_text())))
        detail = "{} ({})".format(traces[0].relative_to(ROOT) if traces else "no trace", "; ".join(failed))
    elif status != "PASS":
        detail = str(log.relative_to(ROOT))
    return name, task, status, time.monotonic() - start, detail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    parser.add_argument("--controls", action="store_true", help="run the control mutants, which must fail")
    arguments = parser.parse_args()

    table = tomllib.loads((PROOFS / "mutants.toml").read_text())
    names = arguments.names or list(table)
    unknown = [name for name in names if name not in table]
    if unknown:
        sys.exit("unknown proofs: " + " ".join(unknown))
    tasks = ["control"] if arguments.controls else ["survivor"]

    # the .sby files name the mutants' copies under build/proofs, so the folder is fixed
    build = ROOT / "build" / "proofs"
    if shutil.which("sby") is None:
        sys.exit("sby not found")

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        jobs = [pool.submit(run, name, table[name], task, build)
                for name in names for task in tasks]
        for job in concurrent.futures.as_completed(jobs):
            name, task, status, seconds, detail = job.result()
            good = status == EXPECTED[task]
            verdict = {"PASS": "proved", "FAIL": "counterexample"}.get(status, status.lower())
            print("{} {:<22} {:<8} {:<14} {:6.1f} s  {}".format(
                "ok  " if good else "MISS", name, task, verdict, seconds, detail), flush=True)
            results.append(good)

    passed = sum(results)
    print("proofs: {} passed, {} failed".format(passed, len(results) - passed))
    sys.exit(0 if passed == len(results) else 1)


if __name__ == "__main__":
    main()
