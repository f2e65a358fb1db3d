"""Writes B1's design description: design.json with its RTL, bench and model
taken from the patched copies under the given folder."""
import json
import sys

source, folder = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))


def patched(path):
    if path.startswith(("rtl/", "tb/")):
        return f"{folder}/{path}"
    return path


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["model"] = patched(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
