import os
import re
import struct
import sys

# A damaged copy of a views folder for the base comparison: the GDS with one placement of a
# logic cell in the top structure moved east by one site (0.48 um), edited in the stream itself
# so that nothing else changes. The other views are linked unchanged.
views_dir, damaged_dir = sys.argv[1:3]
TOP = b"margam_aemb"
SITE_METERS = 0.48e-6
UNITS, BGNSTR, STRNAME, ENDSTR, SREF, XY, SNAME = 0x03, 0x05, 0x06, 0x07, 0x0A, 0x10, 0x12


def gds_real(raw):
    sign = -1.0 if raw[0] & 0x80 else 1.0
    exponent = (raw[0] & 0x7F) - 64
    mantissa = int.from_bytes(raw[1:8], "big") / float(1 << 56)
    return sign * mantissa * 16.0 ** exponent


with open(os.path.join(views_dir, "margam_aemb.gds"), "rb") as file:
    data = bytearray(file.read())

position = 0
site = None
structure = None
in_sref = False
cell = None
moved = None
while position < len(data) and moved is None:
    length = (data[position] << 8) | data[position + 1]
    kind = data[position + 2]
    body = data[position + 4:position + length]
    if length < 4:
        sys.exit(f"record of length {length} at byte {position}")
    if kind == UNITS:
        site = round(SITE_METERS / gds_real(body[8:16]))
    elif kind == STRNAME:
        structure = bytes(body).rstrip(b"\0")
    elif kind == ENDSTR:
        structure = None
    elif kind == SREF:
        in_sref = True
        cell = None
    elif kind == SNAME and in_sref:
        cell = bytes(body).rstrip(b"\0").decode()
    elif kind == XY and in_sref:
        if structure == TOP and cell and re.match(r"sg13g2_(?!fill|decap|antenna)", cell):
            x, y = struct.unpack(">ii", body[:8])
            struct.pack_into(">i", data, position + 4, x + site)
            moved = (cell, x, y)
        in_sref = False
    position += length

if moved is None or site is None:
    sys.exit("no logic cell placement found in the top structure")
os.makedirs(damaged_dir, exist_ok=True)
for name in os.listdir(views_dir):
    target = os.path.join(damaged_dir, name)
    if os.path.lexists(target):
        os.remove(target)
    if name.startswith("margam_aemb") and name != "margam_aemb.gds":
        os.symlink(os.path.abspath(os.path.join(views_dir, name)), target)
with open(os.path.join(damaged_dir, "margam_aemb.gds"), "wb") as file:
    file.write(data)
cell, x, y = moved
print(f"{cell} at ({x}, {y}) moved east by one site ({site} database units)")
