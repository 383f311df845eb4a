import json
import sys

source = sys.argv[1]
design = json.load(open(f"{source}/design.json"))

design["files"] = [f"{source}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{source}/{name}" for name in design["bench"]["files"]]
design["bench"]["data"] = [f"{source}/{name}" for name in design["bench"]["data"]]
design["model"] = f"{source}/{design['model']}"

json.dump(design, sys.stdout, indent=2)
print()
