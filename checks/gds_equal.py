#!/usr/bin/env python3
"""Two GDS files are equal when every record is, the dates of the library and its
structures left aside, because each stream-out writes the time it ran."""
import argparse
import struct
import sys

DATED = {0x01, 0x05}  # BGNLIB, BGNSTR
NAMES = {0x00: 'HEADER', 0x01: 'BGNLIB', 0x05: 'BGNSTR', 0x06: 'STRNAME', 0x08: 'BOUNDARY',
         0x09: 'PATH', 0x0A: 'SREF', 0x0B: 'AREF', 0x0C: 'TEXT', 0x0D: 'LAYER', 0x0E: 'DATATYPE', 0x10: 'XY', 0x11: 'ENDEL'}


def records(path):
    with open(path, 'rb') as channel:
        data = channel.read()
    found = []
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: a record header is cut off at byte {offset}")
        length, kind = struct.unpack('>HH', data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {offset}")
        body = data[offset + 4:offset + length]
        found.append((offset, kind, b'' if kind >> 8 in DATED else body))
        offset += length
        if kind >> 8 == 0x04:  # ENDLIB
            break
    if not found or found[-1][1] >> 8 != 0x04:
        raise ValueError(f"{path}: no end of library")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('first')
    parser.add_argument('second')
    arguments = parser.parse_args()
    try:
        first = records(arguments.first)
        second = records(arguments.second)
    except (OSError, ValueError) as error:
        print(f"GDS compare FAIL: {error}")
        return 1
    for index, (one, other) in enumerate(zip(first, second)):
        if one[1:] != other[1:]:
            name = NAMES.get(one[1] >> 8, f"0x{one[1] >> 8:02X}")
            print(f"GDS compare FAIL: record {index} ({name}) differs, at byte {one[0]} of {arguments.first}"
                  f" and {other[0]} of {arguments.second}")
            return 1
    if len(first) != len(second):
        print(f"GDS compare FAIL: {len(first)} records against {len(second)}")
        return 1
    print(f"GDS equal: {len(first)} records, dates aside")
    return 0


if __name__ == '__main__':
    sys.exit(main())
