#!/usr/bin/env python3
# Design description for a patched copy

# Prints the design description of a copy of the sources, with every file
# path moved under the copy's folder, so that sign-off, which reads paths
# from the project's root, finds the patched files.
import json
import os
import sys

copy_root = "."


def moved(path, prefix):
    # Files that the copy holds move under it, the rest stay in the project.
    if path and not path.startswith("/") and os.path.exists(os.path.join(copy_root, path)):
        return f"{prefix}/{path}"
    return path


def main():
    if len(sys.argv) != 3:
        print("usage: relocate_design.py COPY/design.json PREFIX", file=sys.stderr)
        return 2
    global copy_root
    source, prefix = sys.argv[1], sys.argv[2].rstrip("/")
    copy_root = os.path.dirname(os.path.abspath(source))
    with open(source) as stream:
        design = json.load(stream)
    design["files"] = [moved(path, prefix) for path in design["files"]]
    design["inc"] = [moved(path, prefix) for path in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [moved(path, prefix) for path in bench["files"]]
    bench["inc"] = [moved(path, prefix) for path in bench.get("inc", [])]
    bench["data"] = [moved(path, prefix) for path in bench.get("data", [])]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = moved(design[key], prefix)
    json.dump(design, sys.stdout, indent=2)
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
