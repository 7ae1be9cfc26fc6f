import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("copy")
parser.add_argument("--bench-only", action="store_true")
parser.add_argument("--tests", nargs="*")
arguments = parser.parse_args()
design = json.load(open(arguments.design))


def moved(path):
    if path.startswith("tb/") or (path.startswith("rtl/") and not arguments.bench_only):
        return f"{arguments.copy}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
if arguments.tests:
    design["bench"]["plusargs"] = [f"+test={test}" for test in arguments.tests]
json.dump(design, sys.stdout, indent=2)
print()
