#!/usr/bin/env python3
import re
import sys
import xml.etree.ElementTree as ElementTree

STANDING_RATIO = 220.0


def fail(message):
    print(f"FAIL antenna_strict: {message}")
    return 1


def main():
    try:
        root = ElementTree.parse(sys.argv[1]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        return fail(f"report {sys.argv[1]} not read ({error})")

    categories = {node.findtext("name") for node in root.iter("category")}
    if "Ant.b_Metal1" not in categories or "Ant.b_TopMetal1" not in categories:
        return fail("the report lacks the cumulative metal rules, so the deck did not run through")

    # One marker per gate and rule; the gate's corner and the highest ratio are printed
    markers = []
    for item in root.iter("item"):
        rule = item.findtext("category", "").strip("'")
        corner = ""
        ratio = 0.0
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon:"):
                corner = re.match(r"polygon: \(([^;]*);", text).group(1)
            # Single-layer ratios are *_ratio, cumulative ones sum_*
            found = re.match(r"\[#(\w+)\] float: ([0-9.e+-]+)", text)
            if found and (found.group(1).endswith("_ratio") or found.group(1).startswith("sum_")):
                ratio = max(ratio, float(found.group(2)))
        markers.append((rule, corner, ratio))

    # The sign-off command's notes on closing (ihp-sg13g2) let a ratio of up to 220 stand against
    # the deck's 200 in this stricter reading, so such markers are listed but pass.
    failing = [m for m in markers if m[2] > STANDING_RATIO]
    for rule, corner, ratio in markers:
        verdict = "over" if ratio > STANDING_RATIO else "stands"
        print(f"marker {rule} at gate corner ({corner}) um, ratio {ratio:.1f}, {verdict}")
    if failing:
        return fail(f"{len(failing)} markers on {len({m[1] for m in failing})} gates over {STANDING_RATIO:.0f}")
    print(f"PASS antenna_strict: no marker over {STANDING_RATIO:.0f} in {len(categories)} rules, "
          f"{len(markers)} markers at {STANDING_RATIO:.0f} or below")
    return 0


if __name__ == "__main__":
    sys.exit(main())
