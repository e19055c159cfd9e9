#!/usr/bin/env python3
"""Planted-fault check: every fault in the table must be caught by its check.

  mutate.py draw --table T --count N --seed S [--files F ...]   add rows
  mutate.py run  --table T --work DIR                           plant and check

A row names a file, the text of the line it changes, the operator and the
check that must fail on the faulty copy. The line is found again by its text,
or by the closest line when it has been edited, so the fault follows it.
"""
import argparse
import difflib
import os
import random
import re
import shutil
import subprocess
import sys

FIELDS = ["id", "file", "line", "operator", "check", "status"]

# operator: (pattern that must match, replacement function)
OPERATORS = {
    "negate-condition": (re.compile(r"\bif \((.+)\)"), lambda m: f"if (!({m.group(1)}))"),
    "swap-equality": (re.compile(r"(==|!=)"), lambda m: "!=" if m.group(1) == "==" else "=="),
    "swap-logic": (re.compile(r" (&&|\|\|) "), lambda m: " || " if m.group(1) == "&&" else " && "),
    "increment-constant": (re.compile(r"(?<![\w'.])(\d+)(?![\w'.])"), lambda m: str(int(m.group(1)) + 1)),
    "swap-arithmetic": (re.compile(r" ([+-]) (?=\S)"), lambda m: " - " if m.group(1) == "+" else " + "),
    "move-site": (re.compile(r'SITE "([A-Z]+)(\d+)"'), lambda m: f'SITE "{m.group(1)}{int(m.group(2)) + 1}"'),
    "change-iotype": (re.compile(r"IO_TYPE=(LVDS|LVCMOS33)\b"),
                      lambda m: "IO_TYPE=LVCMOS25" if m.group(1) == "LVDS" else "IO_TYPE=LVCMOS18"),
    "change-frequency": (re.compile(r"(\d+(?:\.\d+)?) MHz"), lambda m: f"{float(m.group(1)) / 2:g} MHz"),
    "decrement-last-sized": (re.compile(r"(\d+)'d([1-9]\d*)(?!.*\d'd\d)"),
                             lambda m: f"{m.group(1)}'d{int(m.group(2)) - 1}"),
}
# decrement-last-sized is kept out of the draw, for faults that are found
# outside it and added as rows of their own
RTL_OPERATORS = ["negate-condition", "swap-equality", "swap-logic", "increment-constant", "swap-arithmetic"]
LPF_OPERATORS = ["move-site", "change-iotype", "change-frequency"]

CHECKS = {
    "sim": ["python3", "tb/run_cases.py", "--sim", "verilator", "--jobs", "3", "smoke", "zipf_dup4", "same_bag_1_2"],
    "pins": ["python3", "flow/check_pins.py", "--lpf", "constraints/fulton_emb.lpf"],
}

# unit testbench that covers each RTL file, where one does
UNIT_OF = {
    "dedup_bank": "dedup_bank", "batch_segmenter": "batch_segmenter", "ref_store": "ref_store",
    "scatter": "scatter", "reduce_engine": "reduce_array", "reduce_array": "reduce_array",
    "out_round": "out_unit", "out_core": "out_unit", "out_framer": "out_unit", "out_unit": "out_unit",
    "out_mean_divider": "out_unit",
    "reg_file": "reg_file", "reg_qspi": "reg_file", "reg_errlog": "reg_file",
    "sdram_channel": "sdram_channel", "sdram_scheduler": "sdram_channel", "update_pool": "update_pool",
    "cdc_async_fifo": "cdc", "cdc_pulse": "cdc", "cdc_handshake": "cdc",
}


def check_command(check, work):
    if check.startswith("unit:"):
        return ["make", "-C", "tb/unit", check.split(":", 1)[1], "BUILD=" + os.path.join(work, "build")]
    return CHECKS[check]


def check_verdict(check, work, result):
    """'caught', 'survived', or why the check gave no verdict."""
    if check.startswith("unit:"):
        unit = check.split(":", 1)[1]
        verdict = os.path.join(work, "build", "unit", unit, "result")
        if not os.path.exists(verdict):
            return f"no verdict in {verdict}"
        return "survived" if open(verdict).read().strip() == "PASS" else "caught"
    return "caught" if result.returncode != 0 else "survived"


def read_table(path):
    rows = []
    if not os.path.exists(path):
        return rows
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        values = line.rstrip("\n").split("\t")
        if len(values) != len(FIELDS):
            sys.exit(f"mutate: bad row in {path}: {line!r}")
        rows.append(dict(zip(FIELDS, values)))
    return rows


def write_table(path, rows):
    with open(path, "w") as out:
        out.write("# Planted faults, drawn by flow/mutate.py draw or added by hand; rows are only ever added.\n")
        out.write("#" + "\t".join(FIELDS) + "\n")
        for row in rows:
            out.write("\t".join(row[f] for f in FIELDS) + "\n")


def eligible(text, operator):
    stripped = text.strip()
    if not stripped or stripped.startswith(("//", "#", "`", "import", "module", "localparam", "parameter")):
        return False
    if operator == "negate-condition" and "else if" in stripped:
        return False
    return OPERATORS[operator][0].search(stripped) is not None


def draw(args):
    rows = read_table(args.table)
    rng = random.Random(args.seed)
    next_id = 1 + max([int(r["id"]) for r in rows] or [0])
    files = args.files
    for _ in range(args.count):
        for _attempt in range(1000):
            path = rng.choice(files)
            operators = LPF_OPERATORS if path.endswith(".lpf") else RTL_OPERATORS
            operator = rng.choice(operators)
            lines = open(path).read().splitlines()
            candidates = [l.strip() for l in lines if eligible(l, operator)]
            if candidates:
                break
        else:
            sys.exit("mutate: no eligible line found")
        line = rng.choice(candidates)
        stem = os.path.splitext(os.path.basename(path))[0]
        check = "pins" if path.endswith(".lpf") else ("unit:" + UNIT_OF[stem] if stem in UNIT_OF else "sim")
        rows.append(dict(id=str(next_id), file=path, line=line, operator=operator, check=check, status="active"))
        print(f"mutate: drew {next_id}: {operator} in {path}: {line}")
        next_id += 1
    write_table(args.table, rows)


def locate(lines, anchor):
    stripped = [l.strip() for l in lines]
    if anchor in stripped:
        return stripped.index(anchor)
    best, score = None, 0.0
    for index, text in enumerate(stripped):
        ratio = difflib.SequenceMatcher(None, anchor, text).ratio()
        if ratio > score:
            best, score = index, ratio
    return best if score >= 0.75 else None


def plant(work, row):
    path = os.path.join(work, row["file"])
    lines = open(path).read().split("\n")
    index = locate(lines, row["line"])
    if index is None:
        return f"line not found in {row['file']}"
    pattern, replace = OPERATORS[row["operator"]]
    new, count = pattern.subn(replace, lines[index], count=1)
    if count == 0 or new == lines[index]:
        return f"operator {row['operator']} does not apply to line {index + 1}"
    lines[index] = new
    open(path, "w").write("\n".join(lines))
    return None


def run(args):
    rows = [r for r in read_table(args.table) if r["status"] == "active"]
    if len(rows) < 3:
        sys.exit(f"mutate: only {len(rows)} active planted faults, at least 3 are required")
    if not any(r["file"].endswith(".lpf") for r in rows):
        sys.exit("mutate: no planted fault in constraints or flow settings")
    root = os.getcwd()
    failures = 0
    for row in rows:
        work = os.path.abspath(os.path.join(args.work, row["id"]))
        shutil.rmtree(work, ignore_errors=True)
        shutil.copytree(root, work, ignore=shutil.ignore_patterns(".git", "build"))
        os.makedirs(os.path.join(work, "build"), exist_ok=True)
        problem = plant(work, row)
        if problem:
            print(f"mutate {row['id']}: FAIL cannot plant: {problem}")
            failures += 1
            continue
        command = check_command(row["check"], work)
        # A BUILD given to the calling make travels in MAKEFLAGS and would
        # send the check's results to the caller's folder.
        env = {k: v for k, v in os.environ.items() if k not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
        env["BUILD"] = os.path.join(work, "build", "tb") if row["check"] == "sim" else os.path.join(work, "build")
        result = subprocess.run(command, cwd=work, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=args.timeout)
        log = os.path.join(work, "check.log")
        open(log, "w").write(result.stdout)
        verdict = check_verdict(row["check"], work, result)
        if verdict == "survived":
            print(f"mutate {row['id']}: FAIL fault survived ({row['operator']} in {row['file']}: {row['line']})")
            failures += 1
        elif verdict != "caught":
            print(f"mutate {row['id']}: FAIL check gave no verdict: {verdict}")
            failures += 1
        else:
            print(f"mutate {row['id']}: caught by {row['check']} ({row['operator']} in {row['file']})")
    print(f"mutate: {len(rows) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    d = sub.add_parser("draw")
    d.add_argument("--table", required=True)
    d.add_argument("--count", type=int, default=1)
    d.add_argument("--seed", type=int, required=True)
    d.add_argument("--files", nargs="+", required=True)
    r = sub.add_parser("run")
    r.add_argument("--table", required=True)
    r.add_argument("--work", required=True)
    r.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    main()
