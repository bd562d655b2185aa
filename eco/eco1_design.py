# ---------------------------------------------------------------------------
# eco1_design.py  Design description of the patched sources
# ---------------------------------------------------------------------------
# python3 eco/eco1_design.py DESIGN_JSON SOURCE_DIR OUT_JSON

import json
import os
import sys


RELEASE_DIR = "release/1.0/"


def moved(path, source_dir):
    if path.startswith(RELEASE_DIR):
        path = path[len(RELEASE_DIR):]
    if path.startswith(("rtl/", "tb/")):
        return os.path.join(source_dir, path)
    return path


def main(arguments):
    if len(arguments) != 3:
        print("usage: eco1_design.py DESIGN_JSON SOURCE_DIR OUT_JSON")
        return 2
    design_path, source_dir, out_path = arguments
    with open(design_path) as handle:
        design = json.load(handle)

    design["files"] = [moved(path, source_dir) for path in design["files"]]
    design["inc"] = [moved(path, source_dir) for path in design.get("inc") or []]
    bench = design["bench"]
    bench["files"] = [moved(path, source_dir) for path in bench["files"]]
    bench["inc"] = [moved(path, source_dir) for path in bench.get("inc") or []]

    missing = [path for path in design["files"] + bench["files"] if not os.path.exists(path)]
    if missing:
        print(f"eco1_design: FAIL, {len(missing)} sources missing, such as {missing[0]}")
        return 1
    with open(out_path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco1_design: {out_path}, {len(design['files'])} RTL and {len(bench['files'])} bench files in {source_dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
