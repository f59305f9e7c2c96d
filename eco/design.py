"""Write the design description of the patched copy.

Usage: python3 eco/design.py design.json SOURCE_DIR OUT.json

The released description is taken as it is, with every RTL and bench file
taken from SOURCE_DIR (where make puts the patched copies) and the bench's
run for the soft-bit scale added after the eleven released runs.
"""
import json
import sys

ECO_RUNS = ["+test=soft_scale"]


def main(source, folder, out):
    with open(source) as f:
        design = json.load(f)
    design["files"] = [f"{folder}/{path}" for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [f"{folder}/{path}" for path in bench["files"]]
    for run in ECO_RUNS:
        if run in bench["plusargs"]:
            raise SystemExit(f"design.py: {run} is already a released run")
        bench["plusargs"].append(run)
    if len(bench["plusargs"]) > 12:
        raise SystemExit("design.py: more than twelve bench runs")
    with open(out, "w") as f:
        json.dump(design, f, indent=2)
        f.write("\n")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    main(*sys.argv[1:])
