#!/usr/bin/env python3
"""sha256 of a GDS file as written, and of its content with the dates of the
library and structure headers (BGNLIB, BGNSTR) set to zero, which the GDS
writer takes from the clock, so that two builds of one layout compare equal."""
import hashlib
import struct
import sys

DATED = {0x0102, 0x0502}


def main():
    if len(sys.argv) < 2:
        print("usage: gds_checksum.py GDS...")
        return 2
    status = 0
    for path in sys.argv[1:]:
        try:
            with open(path, "rb") as file:
                data = bytearray(file.read())
        except OSError as error:
            print(f"gds checksum: {error}")
            status = 2
            continue
        raw = hashlib.sha256(data).hexdigest()
        position = 0
        records = 0
        while position < len(data):
            if position + 4 > len(data):
                print(f"gds checksum: {path}: record header cut off at byte {position}")
                return 2
            length, kind = struct.unpack(">HH", data[position:position + 4])
            if length < 4 or position + length > len(data):
                if length == 0 and not any(data[position:]):
                    break
                print(f"gds checksum: {path}: bad record of {length} bytes at byte {position}")
                return 2
            if kind in DATED:
                data[position + 4:position + length] = bytes(length - 4)
            records += 1
            position += length
            if kind == 0x0400:
                break
        print(f"{raw}  {path}")
        print(f"{hashlib.sha256(data).hexdigest()}  {path} without header dates ({records} records)")
    return status


if __name__ == "__main__":
    sys.exit(main())
