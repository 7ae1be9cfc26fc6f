import argparse
import glob
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("copy")
parser.add_argument("--bench-only", action="store_true")
parser.add_argument("--tests", nargs="*")
parser.add_argument("--runs", help="the bench's plusargs entries, one per line")
arguments = parser.parse_args()
design = json.load(open(arguments.design))


def moved(path):
    if path.startswith("tb/") or (path.startswith("rtl/") and not arguments.bench_only):
        return f"{arguments.copy}/{path}"
    return path


def added(files, folder):
    # files that the patches add to a copied folder go into the list ahead of the first listed file that uses one of
    # their modules or packages, or ahead of the last (the top) where none does
    listed = set(files)
    for path in sorted(glob.glob(os.path.join(arguments.copy, folder, "*.sv"))):
        relative = os.path.relpath(path, arguments.copy)
        if relative in listed:
            continue
        names = re.findall(r"^\s*(?:module|package)\s+(\w+)", open(path).read(), flags=re.M)
        uses = re.compile(r"\b(" + "|".join(map(re.escape, names)) + r")\b") if names else None
        place = len(files) - 1
        for index, other in enumerate(files):
            if other.startswith(f"{folder}/") and uses and uses.search(open(os.path.join(arguments.copy, other)).read()):
                place = index
                break
        files.insert(place, relative)
    return files


if not arguments.bench_only:
    design["files"] = added(design["files"], "rtl")
design["bench"]["files"] = added(design["bench"]["files"], "tb")
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
if arguments.runs:
    design["bench"]["plusargs"] = [line.strip() for line in open(arguments.runs) if line.strip()]
if arguments.tests:
    design["bench"]["plusargs"] = [f"+test={test}" for test in arguments.tests]
json.dump(design, sys.stdout, indent=2)
print()
