#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gds_digest.py
# Digest of a GDS without its timestamps
# ----------------------------------------------------------------------

import hashlib
import struct
import sys

# BGNLIB and BGNSTR carry the dates of the write, which differ on every
# build. They are hashed as zeros, every other record as it stands.
DATED_RECORDS = (0x0102, 0x0502)


def digest(path):
    sha = hashlib.sha256()
    records = 0
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        body = data[offset + 4:offset + length]
        if kind in DATED_RECORDS:
            body = bytes(len(body))
        sha.update(data[offset:offset + 4])
        sha.update(body)
        records += 1
        offset += length
        if kind == 0x0400:
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record after {records} records")
    return sha.hexdigest(), records


def main():
    status = 0
    for path in sys.argv[1:]:
        try:
            value, records = digest(path)
        except (OSError, ValueError) as error:
            print(f"ERROR {error}")
            status = 2
            continue
        print(f"{value}  {records} records  {path}")
    return status


if __name__ == "__main__":
    sys.exit(main())
