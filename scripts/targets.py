#!/usr/bin/env python3
# ============================================================================
# targets.py : static IR drop per rail from sign-off reports
# ============================================================================

import json
import re
import sys

# An item "drop/VDD" reads like "0.61234 % (at most 1), 3.86 mV at ...".
DROP = re.compile(r"^\s*([-+0-9.eE]+)\s*%")


def drops(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        raise ValueError(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise ValueError(f"{path}: not JSON ({error})")

    if "ir" in report.get("not_run", []):
        raise ValueError(f"{path}: the sign-off run left out its ir check")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise ValueError(f"{path}: no ir check in the report")

    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        rail = name.split("/", 1)[1]
        text = item.get("text", "")
        if item.get("status") == "error":
            raise ValueError(f"{path}: {name} was not measured: {text}")
        match = DROP.match(text)
        if not match:
            raise ValueError(f"{path}: {name} has no figure in percent: {text!r}")
        found[rail] = float(match.group(1))
    if not found:
        raise ValueError(f"{path}: the ir check holds no drop/RAIL item")
    return found


def main():
    if len(sys.argv) != 3:
        print("usage: targets.py SLICE_REPORT TOP_REPORT", file=sys.stderr)
        return 2
    try:
        slice_drops = drops(sys.argv[1])
        top_drops = drops(sys.argv[2])
    except ValueError as error:
        print(error, file=sys.stderr)
        return 1

    if slice_drops.keys() != top_drops.keys():
        print(f"rails differ: slice {sorted(slice_drops)}, top {sorted(top_drops)}", file=sys.stderr)
        return 1
    for rail in sorted(slice_drops):
        print(f"{rail} {slice_drops[rail]:.4f} {top_drops[rail]:.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
