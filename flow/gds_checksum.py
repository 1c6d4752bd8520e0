#!/usr/bin/env python3
"""SHA-256 of GDS files, whole and with the library's and structures' time stamps zeroed."""

import hashlib
import sys

# BGNLIB and BGNSTR carry two dates of six 16-bit words each
DATED = {0x0102, 0x0502}


def checksums(path):
    with open(path, "rb") as handle:
        data = handle.read()
    whole = hashlib.sha256(data).hexdigest()
    undated = hashlib.sha256()
    position = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        kind = int.from_bytes(data[position + 2:position + 4], "big")
        if length < 4 or position + length > len(data):
            raise SystemExit(f"{path}: bad record at byte {position}")
        record = data[position:position + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
        undated.update(record)
        position += length
        if kind == 0x0400:
            break
    if position != len(data) and any(data[position:]):
        raise SystemExit(f"{path}: data after ENDLIB")
    return whole, undated.hexdigest()


for path in sys.argv[1:]:
    whole, undated = checksums(path)
    print(f"{whole}  {undated}  {path}")
