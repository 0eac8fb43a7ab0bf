#!/usr/bin/env python3
"""SHA-256 of a GDS stream with the dates of its library and structure headers set to zero, so that two streams
written from the same layout at different times give the same digest."""

import argparse
import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def digest(path):
    data = bytearray(open(path, "rb").read())
    position = 0
    dated = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut at byte {position}")
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {position}")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"{path}: date record of length {length} at byte {position}")
            data[position + 4:position + 28] = bytes(24)
            dated += 1
        position += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no end of library")
    return hashlib.sha256(bytes(data[:position])).hexdigest(), dated


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()
    status = 0
    for path in args.gds:
        try:
            value, dated = digest(path)
        except (OSError, ValueError) as error:
            print(f"gds digest: {error}")
            status = 1
            continue
        print(f"{value}  {path}  ({dated} dates cleared)")
    return status


if __name__ == "__main__":
    sys.exit(main())
