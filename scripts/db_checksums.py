#!/usr/bin/env python3
"""SHA-256 of final databases; a GDS is hashed with its date records zeroed."""
import hashlib
import struct
import sys

# GDSII BGNLIB and BGNSTR carry the modification and access dates.
DATED_RECORDS = {0x01, 0x05}


def gds_digest(path):
    digest = hashlib.sha256()
    dated = 0
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {position}")
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        chunk = data[position:position + length]
        if record in DATED_RECORDS:
            chunk = chunk[:4] + bytes(length - 4)
            dated += 1
        digest.update(chunk)
        position += length
        if record == 0x04:  # ENDLIB
            break
    if not dated:
        raise ValueError(f"{path}: no date record found, not a GDS library")
    return digest.hexdigest(), dated


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main(paths):
    if not paths:
        print("usage: db_checksums.py FILE...", file=sys.stderr)
        return 2
    status = 0
    for path in paths:
        try:
            if path.endswith(".gds"):
                value, dated = gds_digest(path)
                print(f"{value}  {path} ({dated} date records zeroed)")
            else:
                print(f"{file_digest(path)}  {path}")
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
