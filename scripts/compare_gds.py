#!/usr/bin/env python3
import argparse
import struct
import sys
from pathlib import Path

# BGNLIB and BGNSTR hold the modification and access times of the library
# and of each cell, which every stream run writes anew.
DATED_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def records(path):
    data = path.read_bytes()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of {length} bytes at byte {offset}")
        yield offset, kind, data[offset + 4:offset + length]
        offset += length
        if kind == 0x0400:
            return
    raise ValueError(f"{path}: no ENDLIB record")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", type=Path)
    parser.add_argument("second", type=Path)
    arguments = parser.parse_args()
    first = list(records(arguments.first))
    second = list(records(arguments.second))
    dated = 0
    for (offset, kind, payload), (_, other_kind, other_payload) in zip(first, second):
        if kind != other_kind or (payload != other_payload and kind not in DATED_RECORDS):
            print(f"FAIL gds: record at byte {offset} differs ({kind:#06x} against {other_kind:#06x})")
            return 1
        if payload != other_payload:
            dated += 1
    if len(first) != len(second):
        print(f"FAIL gds: {len(first)} records against {len(second)}")
        return 1
    print(f"PASS gds: {len(first)} records equal, {dated} of them apart from their dates "
          f"({', '.join(DATED_RECORDS.values())})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
