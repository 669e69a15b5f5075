import json
import sys

# the ECO's design.json names the patched copies of the RTL and the bench
source, folder = sys.argv[1], sys.argv[2]
design = json.load(open(source))


def moved(name):
    if name.startswith(("rtl/", "tb/")):
        return f"{folder}/{name}"
    raise SystemExit(f"eco_design: {name} is neither RTL nor bench")


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
