#!/usr/bin/env python3
"""Plants each fault of faults.tsv in a copy of the mean divider and fails unless the unit testbench catches it."""
import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
RUNNER = os.path.join(ROOT, "tb", "unit", "common", "run_unit.sh")
TABLE = os.path.join(HERE, "faults.tsv")
FIELDS = ["name", "file", "pattern", "replacement", "check"]
UNIT = "mean_divider"


def read_table(path):
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(FIELDS):
                raise SystemExit(f"{path}:{number}: expected {len(FIELDS)} fields, found {len(fields)}")
            rows.append(dict(zip(FIELDS, fields)))
    return rows


def plant(row, work):
    """Copy of the row's file with its pattern replaced, which must match exactly once."""
    text = open(os.path.join(ROOT, row["file"])).read()
    planted, count = re.subn(row["pattern"], row["replacement"], text, flags=re.MULTILINE)
    if count != 1:
        raise RuntimeError(f"{row['name']}: the pattern matches {count} times in {row['file']}, not once")
    path = os.path.join(work, row["name"], os.path.basename(row["file"]))
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as out:
        out.write(planted)
    return path


def run_unit(out, replace=None):
    env = dict(os.environ)
    env.pop("UNIT_REPLACE", None)
    if replace:
        env["UNIT_REPLACE"] = replace
    started = time.monotonic()
    subprocess.run([RUNNER, "verilator", UNIT, ROOT, out], env=env, check=True)
    result = open(os.path.join(out, "result")).read().strip()
    log_path = os.path.join(out, "sim.log")
    log = open(log_path).read() if os.path.exists(log_path) else ""
    return result, log, time.monotonic() - started


def judge(row, work):
    if row is None:
        result, _, seconds = run_unit(os.path.join(work, "clean"))
        return "clean", result == "PASS", result, seconds
    copy = os.path.join(work, row["name"], os.path.basename(row["file"]))
    result, log, seconds = run_unit(os.path.join(work, row["name"], "run"), f"{row['file']}={copy}")
    matched = next((line.strip() for line in log.splitlines() if re.search(row["check"], line)), None)
    # A plant caught only by a build or run failure shows nothing about the checks.
    caught = result.startswith("FAIL") and "mismatches" in result and matched is not None
    return row["name"], caught, result, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "unit", "mean_divider_faults"))
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    rows = read_table(TABLE)
    try:
        for row in rows:
            plant(row, args.work)
    except (RuntimeError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    started = time.monotonic()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda row: judge(row, args.work), [None] + rows))

    problems = 0
    for name, good, detail, seconds in results:
        verdict = ("passes" if good else "FAILS") if name == "clean" else ("caught" if good else "MISSED")
        problems += not good
        print(f"{name:16} {verdict:7} {seconds:4.0f} s  {detail}")
    print(f"{len(rows)} plants, {problems} problems, {time.monotonic() - started:.0f} s")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
