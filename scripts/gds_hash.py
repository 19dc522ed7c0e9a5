#!/usr/bin/env python3
"""Content hash of a GDS file with its modification and access dates zeroed."""

import hashlib
import struct
import sys

# Record types that carry twelve 2-byte date fields
DATED_RECORDS = {0x0102, 0x0502}


def content_hash(path):
    digest = hashlib.sha256()
    records = 0
    dates = 0
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]

        # Zero the dates, keep everything else
        if kind in DATED_RECORDS:
            if length != 28:
                raise ValueError(f"{path}: dated record of {length} bytes at byte {offset}")
            record = record[:4] + bytes(24)
            dates += 1
        digest.update(record)
        records += 1
        offset += length

        # Stop at ENDLIB; what follows is padding
        if kind == 0x0400:
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest(), records, dates


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: gds_hash.py FILE.gds ...")
    failed = False
    for path in sys.argv[1:]:
        try:
            value, records, dates = content_hash(path)
        except (OSError, ValueError) as error:
            print(f"gds hash: FAIL {error}")
            failed = True
            continue
        print(f"{value}  {path}  ({records} records, {dates} dates zeroed)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
