#!/usr/bin/env python3
import argparse
import hashlib
import sys

# record types whose data are dates: BGNLIB and BGNSTR
DATED = {0x01, 0x05}
ENDLIB = 0x04


class GdsError(Exception):
    pass


def digest(path):
    """SHA-256 of the file's records with the dates of BGNLIB and BGNSTR set to zero."""
    sha = hashlib.sha256()
    records = 0
    with open(path, "rb") as file:
        data = file.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise GdsError(f"{path}: record header cut off at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        kind = data[position + 2]
        if length < 4 or position + length > len(data):
            raise GdsError(f"{path}: bad record length {length} at byte {position}")
        record = data[position:position + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
        sha.update(record)
        records += 1
        position += length
        if kind == ENDLIB:
            break
    else:
        raise GdsError(f"{path}: no ENDLIB record")
    if data[position:].strip(b"\0"):
        raise GdsError(f"{path}: data after ENDLIB")
    return sha.hexdigest(), records


def main():
    parser = argparse.ArgumentParser(description="Compares GDS files but for their dates")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()
    try:
        results = [(path, *digest(path)) for path in arguments.files]
    except (GdsError, OSError) as error:
        print(f"gds compare: FAIL, {error}")
        return 2
    for path, value, records in results:
        print(f"{value}  {records} records  {path}")
    same = len({value for _, value, _ in results}) == 1
    print(f"gds compare: {'same' if same else 'DIFFERENT'}, {len(results)} files, dates left out")
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
