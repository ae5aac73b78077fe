"""Summary of the stricter antenna deck's report database.

Reads the KLayout report database that scripts/strict_antenna/run.sh writes,
prints one line for each gate that the deck marked, with its cell, its place
in that cell and its worst cumulative ratio, and exits 1 when any gate is over
the limit, when a marker belongs to a rule other than Ant.b, or when a marker
cannot be read.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ET

RATIO = re.compile(r"\[#(\w+)\] float: (\S+)$")
CUMULATIVE = ("m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5",
              "sum_m1_tm1", "sum_m1_tm2")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("report")
    args = parser.parse_args()

    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"strict_antenna: FAIL: cannot read {args.report}: {error}")
        return 1

    # A marker stands in the cell that holds the gate, once for all copies
    # of that cell, in the cell's own coordinates
    if root.find("items") is None:
        print("strict_antenna: FAIL: the report has no items section")
        return 1

    gates = {}
    other = []
    for item in root.find("items"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell")
        shape = None
        ratios = {}
        for value in item.find("values"):
            text = value.text or ""
            if text.startswith(("polygon:", "box:")):
                shape = text.split(":", 1)[1].strip()
                continue
            match = RATIO.match(text)
            if match:
                ratios[match.group(1)] = float(match.group(2))
        if shape is None or not category:
            print(f"strict_antenna: FAIL: unreadable marker in {cell}: {category}")
            return 1
        if not category.startswith("Ant.b_"):
            other.append((category, cell, shape))
            continue
        if not any(name in ratios for name in CUMULATIVE):
            print(f"strict_antenna: FAIL: marker without ratios in {cell} at {shape}")
            return 1
        worst = max(ratios.get(name, 0.0) for name in CUMULATIVE)
        key = (cell, shape)
        gates[key] = max(worst, gates.get(key, 0.0))

    over = 0
    within = 0
    for (cell, shape), worst in sorted(gates.items(), key=lambda entry: -entry[1]):
        verdict = "over" if worst > args.limit else "within"
        if verdict == "over":
            over += 1
        else:
            within += 1
        print(f"strict_antenna: {verdict} {worst:.1f} in {cell} at ({shape})")
    for category, cell, shape in other:
        print(f"strict_antenna: rule {category} {cell} ({shape})")

    print(f"strict_antenna: {len(gates)} gate shapes marked, {over} over {args.limit:g}, "
          f"{within} within it, {len(other)} markers of other rules")
    if over or other:
        print("strict_antenna: FAIL")
        return 1
    print("strict_antenna: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
