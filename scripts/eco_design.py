#!/usr/bin/env python3
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser(description="Write a design file that names a patched copy of the sources.")
parser.add_argument("design", help="the project's design.json")
parser.add_argument("copy", help="folder that holds the patched rtl/ and tb/")
args = parser.parse_args()

design = json.load(open(args.design))
design["files"] = [os.path.join(args.copy, name) for name in design["files"]]
design["bench"]["files"] = [os.path.join(args.copy, name) for name in design["bench"]["files"]]
missing = [name for name in design["files"] + design["bench"]["files"] if not os.path.isfile(name)]
if missing:
    print(f"eco design: FAIL, missing {missing}")
    sys.exit(1)
with open(os.path.join(args.copy, "design.json"), "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco design: {args.copy}/design.json names {len(design['files'])} sources and {len(design['bench']['files'])} bench files")
