#!/usr/bin/env python3
"""Design description of a patched copy, for its sign-off configuration.

usage: eco_design.py COPY IN.json OUT.json

Every source, bench file and model that the copy holds is named by its path
in the copy, so that sign-off reads the patched files.
"""

import json
import os
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    copy, in_path, out_path = sys.argv[1:]
    with open(in_path) as handle:
        design = json.load(handle)

    def moved(path):
        return os.path.join(copy, path) if os.path.exists(os.path.join(copy, path)) else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    if design.get("model"):
        design["model"] = moved(design["model"])
    os.makedirs(os.path.dirname(out_path), exist_ok=True)
    with open(out_path, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")


if __name__ == "__main__":
    main()
