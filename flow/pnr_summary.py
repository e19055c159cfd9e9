#!/usr/bin/env python3
"""Reads a nextpnr-ecp5 log and report, writes the figures and judges them."""
import argparse
import json
import os
import re
import subprocess
import sys

TARGETS = {"clk_core": 90.0, "clk_sdram": 133.333, "clk_rx": 150.0, "clk_tx": 150.0}
RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL"]
HOLD_CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "hold_check.py")


def parse(log_path, report_path):
    if not os.path.exists(log_path):
        raise SystemExit(f"pnr_summary: {log_path} missing")
    text = open(log_path).read()
    fmax = {}
    for name, mhz, verdict, target in re.findall(
            r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)", text):
        fmax[name] = (float(mhz), verdict, float(target))
    crossings = {}
    for src, dst, ns in re.findall(r"Max delay (\S+ ?\S*)\s+-> (\S+ ?\S*)\s*: ([0-9.]+) ns", text):
        crossings[(src, dst)] = float(ns)
    used = {}
    for name, count, total in re.findall(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)", text, re.M):
        used[name] = (int(count), int(total))
    finished = "Program finished normally" in text
    hold_counts = [int(n) for n in re.findall(r"(\d+) Hold/min time violations", text)]
    errors = re.findall(r"^ERROR: (.*)$", text, re.M)
    report = json.load(open(report_path)) if os.path.exists(report_path) else None
    return dict(fmax=fmax, crossings=crossings, used=used, finished=finished, errors=errors, report=report,
                hold_counts=hold_counts)


def net_key(name):
    # nextpnr names a clock after its net, which may carry a global-buffer or
    # hierarchy prefix
    name = name.replace("$glbnet$", "")
    for target in TARGETS:
        if name == target or name.endswith("." + target) or name.endswith("/" + target):
            return target
    return name


def summarize(data, seed):
    lines = [f"seed {seed}"]
    verdict = True
    for target, mhz in TARGETS.items():
        found = [(n, v) for n, v in data["fmax"].items() if net_key(n) == target]
        if not found:
            lines.append(f"  {target:10s} target {mhz:8.3f} MHz  not reported  FAIL")
            verdict = False
            continue
        name, (achieved, _, _) = found[0]
        ok = achieved >= mhz
        verdict &= ok
        lines.append(f"  {target:10s} target {mhz:8.3f} MHz  achieved {achieved:8.2f} MHz  {'PASS' if ok else 'FAIL'}")
    for name, (achieved, v, target) in sorted(data["fmax"].items()):
        if net_key(name) not in TARGETS:
            lines.append(f"  {name:10s} target {target:8.3f} MHz  achieved {achieved:8.2f} MHz  {v}")
            verdict &= v == "PASS"
    for (src, dst), ns in sorted(data["crossings"].items()):
        lines.append(f"  crossing {src} -> {dst}: {ns:.2f} ns")
    for res in RESOURCES:
        if res in data["used"]:
            count, total = data["used"][res]
            lines.append(f"  {res:12s} {count:6d} / {total:6d}")
    # nextpnr 0.11 adds the skew of a clock taken through fabric with the
    # wrong sign, so the SDF check gives the hold figures. Its own hold lines
    # still fail the run, as they fail nextpnr.
    if data["hold_counts"]:
        lines.append(f"  nextpnr reports {data['hold_counts'][-1]} hold violations  FAIL")
        verdict = False
    if not data["finished"]:
        lines.append("  nextpnr did not finish normally: " + "; ".join(data["errors"][-3:]))
        verdict = False
    return lines, verdict


def passed(summary):
    return re.search(r"^  verdict PASS$", summary, re.M) is not None


def hold(sdf, routed, out):
    result = subprocess.run([sys.executable, HOLD_CHECK, "--sdf", sdf, "--routed", routed, "--out", out],
                            capture_output=True, text=True)
    report = result.stdout.splitlines()
    table = report[1:report.index("")] if "" in report else report[1:]
    table = [line for line in table if not line.strip().startswith("verdict ")]
    verdicts = [line.split("verdict ", 1)[1] for line in report if line.strip().startswith("verdict ")]
    lines = ["  hold" + line[1:] for line in table]
    lines.append("  hold " + (verdicts[-1] if verdicts else "check crashed, see " + out))
    return lines, result.returncode == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log")
    parser.add_argument("--report")
    parser.add_argument("--seed")
    parser.add_argument("--out")
    parser.add_argument("--exit-status", type=int, default=0)
    parser.add_argument("--sdf", help="routed SDF, by default routed.sdf beside the log")
    parser.add_argument("--routed", help="routed netlist, by default routed.json beside the log")
    parser.add_argument("--collect")
    parser.add_argument("--seeds", nargs="*")
    args = parser.parse_args()

    if args.collect:
        passes = 0
        for seed in args.seeds:
            path = os.path.join(args.collect, f"seed{seed}", "summary.txt")
            if not os.path.exists(path):
                print(f"seed {seed}: no summary (run failed before the report)")
                continue
            text = open(path).read()
            print(text.rstrip())
            passes += passed(text)
        committed = os.path.join(args.collect, f"seed{args.seeds[0]}", "summary.txt")
        committed_ok = os.path.exists(committed) and passed(open(committed).read())
        print(f"pnr: {passes} of {len(args.seeds)} seeds meet every clock; committed seed {'meets' if committed_ok else 'misses'}")
        sys.exit(0 if committed_ok and passes >= 2 else 1)

    data = parse(args.log, args.report)
    if args.exit_status == 124:
        # the log of a stopped run holds only the placer's estimates
        data["fmax"] = {}
        data["crossings"] = {}
    lines, verdict = summarize(data, args.seed)
    if args.exit_status and data["finished"]:
        verdict = False
    if args.exit_status == 124:
        lines.append("  stopped at the time limit of flow/pnr.sh  FAIL")
        verdict = False
    sdf = args.sdf or os.path.join(os.path.dirname(args.log), "routed.sdf")
    routed = args.routed or os.path.join(os.path.dirname(args.log), "routed.json")
    hold_lines, hold_ok = hold(sdf, routed, os.path.join(os.path.dirname(args.out), "hold.txt"))
    lines += hold_lines
    verdict &= hold_ok
    lines.append(f"  verdict {'PASS' if verdict else 'FAIL'}")
    open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()
