#!/usr/bin/env python3
# ECO design description

import argparse
import json
import pathlib
import sys

COPIED = ("rtl/", "tb/", "model/", "tests/")


def main():
    parser = argparse.ArgumentParser(description="Write the design JSON of a patched copy")
    parser.add_argument("--base", default="design.json", help="design JSON of the base release")
    parser.add_argument("--source", required=True, help="folder of the patched copy, from the project root")
    parser.add_argument("--out", required=True, help="design JSON to write")
    args = parser.parse_args()
    source = args.source.rstrip("/")

    def moved(path):
        return f"{source}/{path}" if path.startswith(COPIED) else path

    design = json.loads(pathlib.Path(args.base).read_text())

    # Point sources, bench, cases and model at the copy
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench[key]]

    # The bench opens its cases by a path from the project root, where signoff runs it.
    bench["defines"] = {"CASE_DIRECTORY": f'"{source}/tests/cases"'}

    # Check that every named file exists
    named = design["files"] + design["inc"] + bench["files"] + bench["inc"] + bench["data"] + [design["model"]]
    missing = [path for path in named if not pathlib.Path(path).exists()]
    if missing:
        sys.exit(f"write_design: missing {', '.join(missing)}")

    pathlib.Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"write_design: {args.out}: {len(design['files'])} RTL files and the bench from {source}")


if __name__ == "__main__":
    main()
