#!/usr/bin/env python3
"""Line coverage of the RTL, merged from the testbench's Verilator coverage files."""
import argparse
import glob
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RTL = os.path.realpath(os.path.join(ROOT, "rtl"))


def read_info(path):
    hits = {}
    current = None
    with open(path) as info:
        for text in info:
            text = text.strip()
            if text.startswith("SF:"):
                current = hits.setdefault(os.path.realpath(text[3:]), {})
            elif text.startswith("DA:") and current is not None:
                number, count = text[3:].split(",")[:2]
                current[int(number)] = current.get(int(number), 0) + int(count)
            elif text == "end_of_record":
                current = None
    return hits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="coverage folder, with one .dat per case under data/")
    parser.add_argument("--min", type=float, required=True, help="lowest total line coverage that passes, percent")
    args = parser.parse_args()

    data = sorted(glob.glob(os.path.join(args.dir, "data", "*.dat")))
    if not data:
        print(f"FAIL no coverage data under {args.dir}/data")
        return 1

    # merge
    merged = os.path.join(args.dir, "merged.dat")
    info = os.path.join(args.dir, "merged.info")
    annotated = os.path.join(args.dir, "annotated")
    for path in (merged, info):
        if os.path.exists(path):
            os.remove(path)
    merge = subprocess.run(["verilator_coverage", "--write", merged, "--write-info", info] + data,
                           capture_output=True, text=True)
    if merge.returncode != 0 or not os.path.isfile(info):
        sys.stdout.write(merge.stdout + merge.stderr)
        print("FAIL verilator_coverage could not merge the data")
        return 1
    subprocess.run(["verilator_coverage", "--annotate", annotated, "--annotate-min", "1", merged],
                   capture_output=True, text=True)

    # RTL files only
    rtl_hits = {path: lines for path, lines in read_info(info).items()
                if path.startswith(RTL + os.sep) and lines}
    if not rtl_hits:
        print(f"FAIL no RTL lines in {info}")
        return 1

    total_lines = total_hit = 0
    print(f"{'file':<28} {'hit':>6} {'lines':>6} {'cover':>7}")
    for path in sorted(rtl_hits):
        lines = rtl_hits[path]
        hit = sum(1 for count in lines.values() if count > 0)
        total_lines += len(lines)
        total_hit += hit
        print(f"{os.path.relpath(path, ROOT):<28} {hit:>6} {len(lines):>6} {100.0 * hit / len(lines):>6.1f}%")
    total = 100.0 * total_hit / total_lines
    print(f"{'total':<28} {total_hit:>6} {total_lines:>6} {total:>6.1f}%")

    # Verilator puts line points only in procedural code, so a purely
    # structural file has none. So has a module that no case elaborates,
    # which is why every such file is named rather than dropped quietly.
    missing = sorted(os.path.relpath(path, ROOT) for path in glob.glob(os.path.join(RTL, "*.sv"))
                     if os.path.realpath(path) not in rtl_hits)
    if missing:
        print("no coverage points: " + " ".join(missing))

    print(f"{len(data)} data files, uncovered lines marked in {annotated}")
    if total < args.min:
        print(f"FAIL line coverage {total:.1f}% is below {args.min:g}%")
        return 1
    print(f"PASS line coverage {total:.1f}% is at least {args.min:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
