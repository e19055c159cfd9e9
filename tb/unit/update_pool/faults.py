#!/usr/bin/env python3
"""Plants known faults in copies of rtl/update_pool.sv and fails unless the unit testbench catches each."""
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
RTL = "rtl/update_pool.sv"

STORED_LINE = ("        queue_stored[c] <= fetch ? queue_write_ptr[c] != read_ptr_next\n"
               "                                 : queue_write_ptr[c] != queue_read_ptr[c];\n")

# name: (what it breaks, [(text, replacement)], message the testbench must print)
FAULTS = {
    "room_margin": (
        "room threshold one entry below the depth, so four pushes in flight overflow the block RAM",
        [("used < QP'(QUEUE_DEPTH - 4)", "used < QP'(QUEUE_DEPTH - 1)")],
        r"ERROR queue \d holds \d+ entries",
    ),
    "stored_early": (
        "stored flag counts the push of the input decision, a cycle before the write lands",
        [(STORED_LINE,
          "        queue_stored[c] <= push_queue[c] || (fetch ? queue_write_ptr[c] != read_ptr_next\n"
          "                                                   : queue_write_ptr[c] != queue_read_ptr[c]);\n")],
        # The fetch then reads the block RAM in the cycle of the write, which
        # the pool's own simulation check reports before the head shows.
        r"queue \d entry read while written|ERROR head of queue \d shown \d+ cycles after the accept, early",
    ),
    "stored_late": (
        "stored flag compares a registered copy of the write pointer, a cycle late",
        [("    logic [QP-1:0] read_ptr_next;\n", "    logic [QP-1:0] read_ptr_next, write_ptr_late;\n"),
         ("        read_ptr_next      <= QP'(1);\n",
          "        read_ptr_next      <= QP'(1);\n        write_ptr_late     <= '0;\n"),
         (STORED_LINE,
          "        write_ptr_late  <= queue_write_ptr[c];\n"
          "        queue_stored[c] <= fetch ? write_ptr_late != read_ptr_next\n"
          "                                 : write_ptr_late != queue_read_ptr[c];\n")],
        r"ERROR head of queue \d not shown \d+ cycles after the accept",
    ),
    "flush_push": (
        "flush_done does not wait for the registered push",
        [(" && push_q == '0\n", "\n")],
        r"ERROR flush \d cycles after an? (marker|update): flush_done",
    ),
    "drain_fill_late": (
        "drain flag takes the fill state a cycle late, so the drain after a dropped fill is missed",
        [("  logic [3:0] drain_pop, drain_next, head_free, stage_full;\n",
          "  logic [3:0] drain_pop, drain_next, head_free, stage_full;\n"
          "  logic       filling_late;\n"
          "  always_ff @(posedge clk) filling_late <= filling;\n"),
         ("!flush_phase && !filling)) drain_next = '0;", "!flush_phase && !filling_late)) drain_next = '0;")],
        r"early drain flags of queue \d disagree with the heads",
    ),
    "drain_after_flush": (
        "drain flag set from the registered discard alone, so it still pops once the flush is withdrawn",
        [("if (!(flush && discard && !flush_phase && !filling))", "if (!(discard && !flush_phase && !filling))")],
        r"early drain flags of queue \d disagree with the heads|ERROR flush withdrawn after \d+ cycles: \d+ heads drained",
    ),
}


def plant(name, work):
    what, edits, _ = FAULTS[name]
    text = open(os.path.join(ROOT, RTL)).read()
    for old, new in edits:
        if text.count(old) != 1:
            raise RuntimeError(f"{name}: the line to change is not found once in {RTL}: {old.strip()!r}")
        text = text.replace(old, new)
    path = os.path.join(work, name, "update_pool.sv")
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as out:
        out.write(text)
    return path


def run(sim, out, replacement=None):
    env = dict(os.environ)
    if replacement:
        env["UNIT_REPLACE"] = f"{RTL}={replacement}"
    subprocess.run([os.path.join(ROOT, "tb/unit/common/run_unit.sh"), sim, "update_pool", ROOT, out],
                   env=env, check=True)
    result = open(os.path.join(out, "result")).read().strip()
    log_path = os.path.join(out, "sim.log")
    log = open(log_path).read() if os.path.exists(log_path) else ""
    return result, log


def judge(sim, work, name):
    if name is None:
        result, _ = run(sim, os.path.join(work, "clean"))
        return "clean design", result == "PASS", result
    copy = plant(name, work)
    result, log = run(sim, os.path.join(work, name), copy)
    pattern = FAULTS[name][2]
    caught = (result.startswith("FAIL") and "does not compile" not in result
              and re.search(pattern, log) is not None)
    line = next((l for l in log.splitlines() if re.search(pattern, l)), result)
    return name, caught, line


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "unit", "update_pool_faults"))
    parser.add_argument("--sim", default="verilator")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    names = [None] + list(FAULTS)
    try:
        for name in FAULTS:
            plant(name, args.work)
    except RuntimeError as error:
        print(f"FAIL {error}")
        return 1
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda name: judge(args.sim, args.work, name), names))

    failed = 0
    for name, good, line in results:
        if name == "clean design":
            verdict = "passes" if good else "FAILS"
        else:
            verdict = "caught" if good else "MISSED"
        failed += not good
        print(f"{name:17} {verdict:7} {line}")
    print(f"{len(FAULTS)} faults, {failed} problems")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
