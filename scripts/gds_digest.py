#!/usr/bin/env python3
"""SHA-256 of a GDSII stream with the library and structure time stamps zeroed."""
import hashlib
import struct
import sys

# BGNLIB and BGNSTR carry two dates of six 16-bit fields each
DATED_RECORDS = {0x0102, 0x0502}


def digest(path):
    sha = hashlib.sha256()
    records = 0
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        sha.update(record)
        records += 1
        offset += length
        if kind == 0x0400:
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return sha.hexdigest(), records


if __name__ == "__main__":
    status = 0
    for path in sys.argv[1:]:
        try:
            value, records = digest(path)
            print(f"{value}  {path}  ({records} records, time stamps zeroed)")
        except (OSError, ValueError) as error:
            print(f"FAIL gds digest: {error}")
            status = 1
    sys.exit(status if len(sys.argv) > 1 else 1)
