#!/usr/bin/env python3
# =============================================================================
# gds_digest.py              GDS checksum without the record timestamps
# =============================================================================
"""Prints the SHA-256 of each GDS file with the dates of its library and
cell records set to zero, so that two streams of one layout compare equal.

    gds_digest.py GDS [GDS ...]
"""

import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def digest(path):
    data = open(path, "rb").read()
    sha = hashlib.sha256()
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > len(data):
            sys.exit(f"{path}: no GDS record of {length} bytes at byte {position}")
        if record in (BGNLIB, BGNSTR):
            sha.update(data[position:position + 4])
            sha.update(bytes(length - 4))
        else:
            sha.update(data[position:position + length])
        position += length
        if record == ENDLIB:
            return sha.hexdigest()
    sys.exit(f"{path}: no end of library")


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for path in sys.argv[1:]:
        print(digest(path), path)


if __name__ == "__main__":
    main()
