#!/usr/bin/env python3
"""Run every short case of tests/cases/index.txt on the top-level testbench."""
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

TB = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(TB)


def read_index(path, tag):
    cases = []
    with open(path) as index:
        for number, line in enumerate(index, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 2 or fields[1] not in ("short", "full"):
                raise SystemExit(f"{path}:{number}: cannot parse '{line.strip()}'")
            if fields[1] == tag:
                cases.append(fields[0])
    return cases


def run_case(case, args, build):
    log = os.path.join(build, "logs", f"{case}.{args.sim}.log")
    plusargs = list(args.plusarg)
    if args.coverage:
        # A stale file from an earlier run must never stand in for this one.
        data = coverage_file(build, case)
        if os.path.exists(data):
            os.remove(data)
        plusargs.append(f"+verilator+coverage+file+{data}")
    command = [os.path.join(TB, "run_one.sh"), args.sim, case, args.cases_dir,
               str(args.timeout_us), log] + plusargs
    try:
        result = subprocess.run(command, capture_output=True, text=True,
                                timeout=args.wall_timeout, env=dict(os.environ, BUILD=build))
        lines = result.stdout.strip().splitlines()
        verdict = lines[-1] if lines else f"RESULT {case} FAIL no output from run_one.sh"
        passed = result.returncode == 0 and verdict == f"RESULT {case} PASS"
        if result.returncode == 0 and not passed:
            verdict = f"RESULT {case} FAIL unexpected output: {verdict}"
    except subprocess.TimeoutExpired:
        verdict = f"RESULT {case} FAIL wall-clock time-out after {args.wall_timeout} s"
        passed = False
    if passed and args.coverage and not os.path.isfile(coverage_file(build, case)):
        verdict = f"RESULT {case} FAIL no coverage data in {coverage_file(build, case)}"
        passed = False
    if not passed and args.coverage and os.path.exists(coverage_file(build, case)):
        # only passing cases count towards coverage
        os.remove(coverage_file(build, case))
    return case, passed, verdict


# Register 0x007 (UPDATE_SEQ_EXPECTED) or 0x01A (UPDATE_FRAMES_OUT_OF_ORDER)
# in the register file shows a receiver that numbers UPDATE frames.
NUMBERING_PATTERN = re.compile(r"16'h00(07|1[aA])\b|update_seq|seq_expected|out_of_order", re.IGNORECASE)


def receiver_numbers(register_file=os.path.join(ROOT, "rtl", "reg_file.sv")):
    with open(register_file) as source:
        return bool(NUMBERING_PATTERN.search(source.read()))


# A listed miss with this reason applies only to an unnumbered run.
UNNUMBERED_MISS = "without numbering:"


def coverage_file(build, case):
    return os.path.join(build, "data", f"{case}.dat")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", default="verilator", choices=["verilator", "icarus"])
    parser.add_argument("--tag", default="short", choices=["short", "full"])
    parser.add_argument("--cases-dir", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout-us", type=int, default=3000, help="simulated time limit per case")
    parser.add_argument("--wall-timeout", type=int, default=900, help="wall-clock limit per case, seconds")
    parser.add_argument("--plusarg", action="append", default=[], help="extra simulator plusarg")
    parser.add_argument("--known", help="file of cases that are listed misses: NAME REASON per line")
    parser.add_argument("--coverage", action="store_true",
                        help="build with line coverage in BUILD/coverage, one data file per case")
    parser.add_argument("--trace", action="store_true",
                        help="build with the batch trace bound in, in BUILD/trace")
    parser.add_argument("--netlist", help="simulate this synthesized netlist in BUILD/gate instead of the RTL")
    parser.add_argument("--numbering", default="auto", choices=["auto", "on", "off"],
                        help="numbered UPDATE frames in the ASIC model, auto from the register file")
    parser.add_argument("cases", nargs="*", help="run only these cases")
    args = parser.parse_args()

    numbering = args.numbering == "on" or (args.numbering == "auto" and receiver_numbers())
    if not numbering:
        args.plusarg.append("+unnumbered_updates")
    print(f"UPDATE frames {'numbered' if numbering else 'unnumbered, no UPDATE_SEQ_EXPECTED in the register file'}",
          flush=True)

    if (args.coverage or args.netlist) and args.sim != "verilator":
        parser.error("--coverage and --netlist need --sim verilator")
    if args.coverage and args.netlist:
        parser.error("--coverage measures the RTL and cannot take --netlist")
    if args.trace and (args.coverage or args.netlist or args.sim != "verilator"):
        parser.error("--trace needs --sim verilator on the RTL, without --coverage")
    if args.netlist and not os.path.isfile(args.netlist):
        parser.error(f"no netlist at {args.netlist}")

    build = os.environ.get("BUILD", os.path.join(ROOT, "build", "tb"))
    make_options = []
    if args.trace:
        build = os.path.join(build, "trace")
        make_options.append("TRACE=1")
    if args.coverage:
        build = os.path.join(build, "coverage")
        make_options.append("COVERAGE=1")
        os.makedirs(os.path.join(build, "data"), exist_ok=True)
    if args.netlist:
        build = os.path.join(build, "gate")
        make_options.append(f"NETLIST={os.path.abspath(args.netlist)}")
    index = os.path.join(args.cases_dir, "index.txt")
    if not args.cases and not os.path.isfile(index):
        print(f"cannot open {index}")
        print("0 passed, 1 failed")
        return 1
    cases = args.cases or read_index(index, args.tag)
    if not cases:
        print(f"no {args.tag} cases in {args.cases_dir}/index.txt")
        print("0 passed, 1 failed")
        return 1

    os.makedirs(os.path.join(build, "logs"), exist_ok=True)
    # The Makefile moves a traced build into BUILD/trace by itself.
    make_build = os.path.dirname(build) if args.trace else build
    built = subprocess.run(["make", "-C", TB, "build", f"SIM={args.sim}", f"BUILD={make_build}"] + make_options,
                           capture_output=True, text=True)
    if built.returncode != 0:
        sys.stdout.write(built.stdout[-4000:] + built.stderr[-4000:])
        for case in cases:
            print(f"RESULT {case} FAIL testbench did not build")
        print(f"0 passed, {len(cases)} failed")
        return 1

    known = read_known(args.known) if args.known else {}
    if numbering:
        known = {name: reason for name, reason in known.items() if not reason.startswith(UNNUMBERED_MISS)}
    passed = failed = listed = 0
    with ThreadPoolExecutor(max_workers=min(args.jobs, 4)) as pool:
        for case, ok, verdict in pool.map(lambda case: run_case(case, args, build), cases):
            if case in known and not ok:
                # A listed miss is reported as such and does not fail the run.
                print(f"{verdict} [listed miss: {known[case]}]", flush=True)
                listed += 1
            elif case in known:
                # A listed miss that passes must leave the list.
                print(f"RESULT {case} FAIL passed but is still listed as a miss", flush=True)
                failed += 1
            else:
                print(verdict, flush=True)
                passed += ok
                failed += not ok
    if listed:
        print(f"listed misses: {listed} (see {args.known})")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def read_known(path):
    known = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            name, _, reason = text.partition(" ")
            if not reason.strip():
                raise SystemExit(f"{path}:{number}: a listed miss needs a reason")
            known[name] = reason.strip()
    return known


if __name__ == "__main__":
    sys.exit(main())
