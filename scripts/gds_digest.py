#!/usr/bin/env python3
# GDS digest without dates

# The stream writer stamps every library and structure with the time of the
# run, so two builds of the same layout differ there alone. The digest is a
# SHA-256 of the stream with those dates set to zero.
import hashlib
import struct
import sys

DATED_RECORDS = {0x0102, 0x0502}


def digest(path):
    with open(path, "rb") as stream:
        data = stream.read()
    hasher = hashlib.sha256()
    offset = 0
    records = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        hasher.update(record)
        records += 1
        offset += length
        if kind == 0x0400:
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return hasher.hexdigest(), records


def main():
    if len(sys.argv) != 2:
        print("usage: gds_digest.py FILE.gds", file=sys.stderr)
        return 2
    try:
        value, records = digest(sys.argv[1])
    except (OSError, ValueError) as error:
        print(f"gds_digest: FAIL {error}", file=sys.stderr)
        return 1
    print(f"{value}  {sys.argv[1]}")
    print(f"gds_digest: {records} records read, dates zeroed", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
