#!/usr/bin/env python3
"""design.json for the patched copy, whose rtl/, tb/ and model/ files lie in
its own folder."""

import json
import sys

PATCHED = ("rtl/", "tb/", "model/")


def moved(path, folder):
    return f"{folder}/{path}" if path.startswith(PATCHED) else path


def main():
    source, folder = sys.argv[1], sys.argv[2]
    design = json.load(open(source))
    design["files"] = [moved(path, folder) for path in design["files"]]
    design["bench"]["files"] = [moved(path, folder) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], folder)
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
