#!/usr/bin/env python3
"""Runs a flow stage only when the content of its inputs or its command changed.

usage: stage.py NAME --inputs FILE... [--outputs FILE...] -- COMMAND...
The stamp build/stamps/NAME holds a SHA-256 over the command line and every
input file's content; file dates are never looked at.
"""
import hashlib
import os
import subprocess
import sys


def main():
    argv = sys.argv[1:]
    if "--" not in argv or not argv or argv[0].startswith("-"):
        sys.exit(__doc__)
    split = argv.index("--")
    name, options, command = argv[0], argv[1:split], argv[split + 1:]
    inputs, outputs, target = [], [], None
    for item in options:
        if item in ("--inputs", "--outputs"):
            target = inputs if item == "--inputs" else outputs
        elif target is None:
            sys.exit(f"stage: unexpected argument {item}")
        else:
            target.append(item)

    digest = hashlib.sha256()
    digest.update("\0".join(command).encode())
    for path in sorted(set(inputs)):
        if not os.path.isfile(path):
            sys.exit(f"stage {name}: input {path} is missing")
        digest.update(path.encode() + b"\0")
        digest.update(open(path, "rb").read())
    stamp_dir = os.path.join(os.environ.get("BUILD", "build"), "stamps")
    stamp = os.path.join(stamp_dir, name)
    wanted = digest.hexdigest()

    if os.path.exists(stamp) and open(stamp).read().strip() == wanted and all(map(os.path.exists, outputs)):
        print(f"stage {name}: up to date")
        return
    if os.path.exists(stamp):
        os.remove(stamp)
    print(f"stage {name}: running {' '.join(command)}", flush=True)
    result = subprocess.run(command)
    if result.returncode != 0:
        sys.exit(f"stage {name}: failed with exit code {result.returncode}")
    missing = [o for o in outputs if not os.path.exists(o)]
    if missing:
        sys.exit(f"stage {name}: outputs not written: {' '.join(missing)}")
    os.makedirs(stamp_dir, exist_ok=True)
    open(stamp, "w").write(wanted + "\n")


if __name__ == "__main__":
    main()
