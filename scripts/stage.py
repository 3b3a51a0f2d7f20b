#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs, settings or command changed."""
import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(args):
    sha = hashlib.sha256()
    sha.update(" ".join(args.command).encode())
    for name in sorted(args.env):
        sha.update(f"\0{name}={os.environ.get(name, '')}".encode())
    for path in args.inputs:
        if not os.path.isfile(path):
            sys.exit(f"{args.name}: missing input {path}")
        sha.update(f"\0{path}\0".encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--env", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    if args.command[:1] == ["--"]:
        args.command = args.command[1:]
    if not args.command:
        sys.exit(f"{args.name}: no command")

    os.makedirs(args.dir, exist_ok=True)
    stamp = os.path.join(args.dir, f"{args.name}.sha256")
    log = os.path.join(args.dir, f"{args.name}.log")
    wanted = digest(args)
    outputs_there = all(os.path.isfile(path) for path in args.outputs)
    if outputs_there and os.path.isfile(stamp) and open(stamp).read().strip() == wanted:
        print(f"{args.name}: up to date")
        return
    if os.path.isfile(stamp):
        os.remove(stamp)

    print(f"{args.name}: running, log in {log}", flush=True)
    start = time.monotonic()
    with open(log, "w") as handle:
        result = subprocess.run(args.command, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    missing = [path for path in args.outputs if not os.path.isfile(path)]
    if result.returncode != 0 or missing:
        reason = f"exit {result.returncode}" if result.returncode else f"no {' '.join(missing)}"
        sys.exit(f"{args.name}: failed ({reason}) after {seconds:.0f} s, see {log}")
    with open(stamp, "w") as handle:
        handle.write(wanted + "\n")
    with open(os.path.join(args.dir, f"{args.name}.seconds"), "w") as handle:
        handle.write(f"{seconds:.1f}\n")
    print(f"{args.name}: done in {seconds:.0f} s")


if __name__ == "__main__":
    main()
