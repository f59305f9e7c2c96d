"""Write the [frozen] exceptions of the repair's sign-off configuration from its change report.

Usage: python3 eco/repair/frozen.py CHANGES.txt CONFIG.toml

The report is the one that make repair-changes writes. Every removed cell, every start cell that
changed its master and moved, and every added flop is listed, each kind under a comment of its own,
in place of the lines between the configuration's "except = [" and its closing bracket.
"""
import re
import sys


def read_changes(path):
    changes = {"added": [], "removed": [], "resized": [], "moved": []}
    with open(path) as f:
        for line in f:
            kind, *fields = line.split()
            if kind in changes:
                changes[kind].append(fields)
            elif kind != "rerouted":
                raise SystemExit(f"frozen.py: unknown line in {path}: {line.strip()}")
    return changes


def plain(name):
    """A cell name as sign-off prints it: without the database's escapes, which a TOML string can't hold."""
    return re.sub(r"\\(.)", r"\1", name)


def quoted(names):
    lines = []
    for start in range(0, len(names), 8):
        lines.append("  " + " ".join(f'"{name}",' for name in names[start:start + 8]))
    return lines


def main(report, config):
    changes = read_changes(report)
    removed = sorted(plain(fields[0]) for fields in changes["removed"])
    resized = {plain(fields[0]) for fields in changes["resized"]}
    moved = sorted(plain(fields[0]) for fields in changes["moved"])
    if set(moved) - resized:
        raise SystemExit(f"frozen.py: start cells moved without a new master: {sorted(set(moved) - resized)}")
    flops = sorted(plain(fields[0]) for fields in changes["added"] if fields[1].startswith("SDF"))

    lines = ["except = ["]
    lines.append(f"  # Removed: {len(removed)} cells of the cones that the repairs rebuilt (written by eco/repair/frozen.py)")
    lines += quoted(removed)
    if moved:
        lines.append(f"  # Given another master under the same name by the netlist step, and legalized again")
        lines += quoted(moved)
    if flops:
        lines.append("  # Added flops")
        lines += quoted(flops)
    lines.append("]")

    with open(config) as f:
        text = f.read()
    pattern = re.compile(r"^except = \[\n.*?^\]$", re.MULTILINE | re.DOTALL)
    if len(pattern.findall(text)) != 1:
        raise SystemExit(f"frozen.py: {config} has no single except list")
    text = pattern.sub(lambda match: "\n".join(lines), text)
    with open(config, "w") as f:
        f.write(text)
    print(f"frozen.py: {len(removed)} removed, {len(moved)} moved with a new master, {len(flops)} added flops written to {config}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    main(*sys.argv[1:])
