import re
import sys

# Damaged copies of a functional-mode hand-off SDC, one fault each, for the views check:
# a crossing endpoint renamed to a pin that does not exist, the arrival of vin0_valid removed (a
# functional input that no set_max_delay bounds), and the video period cut to 4 ns.
source_file, target_folder, damage = sys.argv[1:4]
with open(source_file) as file:
    text = file.read()

if damage == "unmatched":
    damaged, count = re.subn(r"(\[get_pins \{[^}]*)(/D\}\])", r"\1_renamed\2", text, count=1)
elif damage == "unconstrained":
    damaged, count = re.subn(r"^set_input_delay [^\n]*\[get_ports \{vin0_valid\}\]\n", "", text, flags=re.M)
elif damage == "violation":
    damaged, count = re.subn(r"^(create_clock -name clk_video -period )6\.7340", r"\g<1>4.0000", text, flags=re.M)
else:
    sys.exit(f"unknown damage {damage}")

if not count:
    sys.exit(f"bad_view_sdc: nothing to damage for {damage} in {source_file}")
with open(f"{target_folder}/margam_aemb_func.sdc", "w") as file:
    file.write(damaged)
print(f"{damage}: {count} statements changed")
