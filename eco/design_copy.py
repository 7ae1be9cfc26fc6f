import json
import sys

design = json.load(open(sys.argv[1]))
copy = sys.argv[2]


def moved(path):
    if path.startswith("rtl/") or path.startswith("tb/"):
        return f"{copy}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
json.dump(design, sys.stdout, indent=2)
print()
