#!/usr/bin/env python3
"""Gives each exception of an SDC written by OpenSTA its reason, and the file a heading.
An exception that no rule below explains stops the script."""
import re
import sys
import textwrap

CROSSING = ("Clock crossing: every endpoint is a synchronizer first stage, a Gray pointer stage or a "
            "register loaded from data held by a synchronized toggle. Bounded by the video period, "
            "since a Gray pointer can step on every video cycle; no hold check between asynchronous "
            "clocks.")
REASONS = {
    "func": [
        (r"-from \[get_clocks", CROSSING),
        (r"^set_\w+ .*-from .*(rst_|scan_in)",
         "Asynchronous reset pins, released through a synchronizer in each domain, and scan inputs, "
         "which carry nothing in functional mode: bounded by one video period, no hold check."),
        (r"^set_\w+ .*-to .*scan_out",
         "Scan outputs carry nothing in functional mode: bounded by one video period, no hold check."),
    ],
    "shift": [
        (r"-from \[get_clocks", CROSSING),
        (r"^set_\w+ .*-from .*get_ports",
         "Functional inputs carry nothing while the chains shift: bounded by one video period, no "
         "hold check."),
        (r"^set_\w+ .*-to .*get_ports",
         "Functional outputs carry nothing while the chains shift: bounded by one video period, no "
         "hold check."),
    ],
}
HEADINGS = {
    "func": "Functional mode",
    "shift": "Scan shift mode (both clocks at 50 MHz)",
}


def statements(lines):
    current = []
    for line in lines:
        current.append(line)
        if not line.rstrip().endswith("\\"):
            yield current
            current = []
    if current:
        yield current


def main():
    mode, source, target, revision = sys.argv[1:5]
    with open(source) as file:
        lines = file.read().splitlines()
    out = [
        f"# {HEADINGS[mode]} of margam_aemb, revision {revision.upper()}, for the hand-off netlist and",
        "# parasitics. Written by scripts/views/sdc.tcl and scripts/views/annotate.py from",
        f"# flow/constraints/margam_{mode}.sdc. Port budgets count from the clock at the register",
        "# named by -reference_pin, the one nearest the mean clock arrival at every corner.",
    ]
    unexplained = 0
    for statement in statements(lines):
        text = " ".join(part.rstrip("\\").strip() for part in statement)
        if text.startswith("#") and ("Created by write_sdc" in text or set(text) == {"#"}):
            continue
        if text.startswith(("set_max_delay", "set_false_path", "set_multicycle_path",
                            "set_case_analysis", "set_disable_timing")):
            reason = None
            if text.startswith("set_case_analysis") and "rst_" in text:
                reason = "Shift mode: the tester holds both resets inactive while the chains shift."
            elif text.startswith("set_case_analysis"):
                reason = ("Mode: scan_mode and scan_enable hold the design in "
                          f"{'functional' if mode == 'func' else 'shift'} mode.")
            else:
                for pattern, text_reason in REASONS[mode]:
                    if re.search(pattern, text):
                        reason = text_reason
                        break
            if reason is None:
                unexplained += 1
                print(f"no reason for: {text[:160]}", file=sys.stderr)
                continue
            out.extend(textwrap.wrap(reason, 96, initial_indent="# ", subsequent_indent="# "))
        out.extend(statement)
    if unexplained:
        sys.exit(f"FAIL annotate: {unexplained} exceptions without a reason")
    with open(target, "w") as file:
        file.write("\n".join(out) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
