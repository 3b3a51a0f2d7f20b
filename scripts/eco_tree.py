#!/usr/bin/env python3
"""Copy the released design and bench to a work tree, apply the ECO's patches, and point design.json at the copy."""
import argparse
import json
import os
import shutil
import subprocess
import sys

SOURCES = ["design.json", "rtl", "tb", "model"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tree", required=True, help="work tree, emptied first")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    shutil.rmtree(args.tree, ignore_errors=True)
    os.makedirs(args.tree)
    for source in SOURCES:
        if os.path.isdir(source):
            shutil.copytree(source, os.path.join(args.tree, source))
        else:
            shutil.copy(source, args.tree)

    for patch in args.patches:
        with open(patch) as handle:
            result = subprocess.run(["patch", "-p1", "--quiet", "--no-backup-if-mismatch", "-d", args.tree],
                                    stdin=handle, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"eco_tree: {patch} does not apply:\n{result.stdout}{result.stderr}")
        print(f"eco_tree: applied {patch}")

    # paths in design.json count from the project's root
    path = os.path.join(args.tree, "design.json")
    with open(path) as handle:
        design = json.load(handle)

    def moved(name):
        return os.path.join(args.tree, name) if name.split("/")[0] in SOURCES else name

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
