import json
import sys

# the patched copy's design description names the copy's sources and model
path, folder = sys.argv[1], sys.argv[2]
design = json.load(open(path))
design["files"] = [f"{folder}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{folder}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{folder}/{design['model']}"
json.dump(design, open(path, "w"), indent=2)
open(path, "a").write("\n")
