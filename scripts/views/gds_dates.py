import struct
import sys

BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
# Modification and access time, each as year, month, day, hour, minute, second.
FIXED = (2000, 1, 1, 0, 0, 0) * 2
ZERO = (0,) * 12


def set_dates(data, dates=FIXED):
    """Writes dates into the BGNLIB and every BGNSTR record of a GDS stream held in a bytearray,
    and returns the number of records changed."""
    stamp = struct.pack(">12h", *dates)
    position = 0
    changed = 0
    while True:
        if position + 4 > len(data):
            raise ValueError(f"stream ends at byte {position} without ENDLIB")
        length = (data[position] << 8) | data[position + 1]
        kind = data[position + 2]
        if length < 4 or length % 2:
            raise ValueError(f"record of length {length} at byte {position}")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"date record of length {length} at byte {position}")
            data[position + 4:position + 28] = stamp
            changed += 1
        elif kind == ENDLIB:
            break
        position += length
    if changed == 0:
        raise ValueError("no BGNLIB record")
    return changed


if __name__ == "__main__":
    source_file, target_file = sys.argv[1:3]
    with open(source_file, "rb") as source:
        data = bytearray(source.read())
    try:
        changed = set_dates(data)
    except ValueError as error:
        sys.exit(f"FAIL gds_dates: {source_file}: {error}")
    with open(target_file, "wb") as target:
        target.write(data)
    print(f"{target_file}: dates of {changed} records set to 2000-01-01 00:00:00")
