#!/usr/bin/env python3
import json
import sys

# design.json of a copy of the sources at another staging depth. The sign-off command reads every
# path from the project root, so the copied sources are named under the copy's folder.
COPIED = ("rtl/", "tb/", "model/", "tests/cases")


def moved(path, copy):
    return f"{copy}/{path}" if path.startswith(COPIED) else path


def main():
    copy = sys.argv[1].rstrip("/")
    with open("design.json") as source:
        design = json.load(source)

    design["files"] = [moved(path, copy) for path in design["files"]]
    design["model"] = moved(design["model"], copy)

    bench = design["bench"]
    bench["files"] = [moved(path, copy) for path in bench["files"]]
    bench["data"] = [moved(path, copy) for path in bench["data"]]
    cases = moved("tests/cases", copy)
    bench["plusargs"] = [f"{run} +cases={cases}" for run in bench["plusargs"]]

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
