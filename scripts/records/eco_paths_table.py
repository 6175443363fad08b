# Writes the table of every patch path for the release 1.2 record from the logs of make eco-paths
# (build/eco_paths/REV_MODE_CORNER.log): per endpoint, the least setup slack at the slow corner and
# the least hold slack at the fast corner over both modes, for revisions A and B.
# Usage: python3 scripts/records/eco_paths_table.py build/eco_paths > table.rst
import re
import sys

folder = sys.argv[1]
slack = {}
for rev in "ab":
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            lines = open(f"{folder}/{rev}_{mode}_{corner}.log").read().split("\n")
            found = [re.match(r"path (\S+)\s+setup\s+(-?[\d.]+) hold\s+(-?[\d.]+)", line) for line in lines]
            found = [f for f in found if f]
            if len(found) != 56:
                sys.exit(f"{rev}_{mode}_{corner}.log: {len(found)} paths, 56 expected")
            for f in found:
                key = (f.group(1), rev)
                entry = slack.setdefault(key, {"setup": None, "hold": None})
                if corner == "slow":
                    value = float(f.group(2))
                    entry["setup"] = value if entry["setup"] is None else min(entry["setup"], value)
                else:
                    value = float(f.group(3))
                    entry["hold"] = value if entry["hold"] is None else min(entry["hold"], value)
names = sorted({name for name, _ in slack})
rows = [(name.replace("\\", ""), *(f"{slack[(name, rev)][kind]:+.4f}" for rev in "ab" for kind in ("setup", "hold")))
        for name in names]
widths = [max(len(r[i]) for r in rows + [("Endpoint (patch gate output or register D)", "A setup", "A hold", "B setup", "B hold")])
          for i in range(5)]
rule = " ".join("=" * w for w in widths)
print(rule)
print(" ".join(h.ljust(w) for h, w in zip(("Endpoint (patch gate output or register D)", "A setup", "A hold", "B setup", "B hold"), widths)))
print(rule)
for row in rows:
    print(" ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
print(rule)
