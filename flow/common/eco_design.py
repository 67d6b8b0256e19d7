#!/usr/bin/env python3
# ============================================================================
# eco_design.py
# Point a patched design description at its copy
# ============================================================================

import argparse
import json
import os
import sys


def in_copy(path, copy):
    if path.startswith(("rtl/", "tb/")):
        moved = os.path.join(copy, path)
        if not os.path.isfile(moved):
            sys.exit(f"eco_design: {moved} is missing from the copy")
        return moved
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True)
    parser.add_argument("design")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)

    design["files"] = [in_copy(path, arguments.copy) for path in design["files"]]
    design["bench"]["files"] = [in_copy(path, arguments.copy) for path in design["bench"]["files"]]

    with open(arguments.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
