import json
import sys

# The design description of the patched copy, with every path under the copy
source, root, output = sys.argv[1:4]
design = json.load(open(source))


def moved(paths):
    return [f"{root}/{path}" for path in paths]


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
design["bench"]["files"] = moved(design["bench"]["files"])
design["bench"]["inc"] = moved(design["bench"]["inc"])
design["bench"]["data"] = moved(design["bench"]["data"])
design["model"] = f"{root}/{design['model']}"
json.dump(design, open(output, "w"), indent=2)
