#!/usr/bin/env python3
# ============================================================================
# gds_dates.py : zero the modification and access dates of a GDS
# ============================================================================
#
# def2stream.py writes the time of the run into the library's and every
# structure's BGNLIB and BGNSTR record, so two runs of the flow from the same
# committed files gave GDS files that differed in those bytes alone (R4
# against trial T3: 588 bytes, 49 records of 12 bytes). The dates are set to
# zero, as KLayout's own writer does with gds2_write_timestamps off, so that
# a rebuild gives the released GDS byte for byte.
#
# Usage: gds_dates.py FILE   (rewritten in place)

import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATE_BYTES = 24


def zero_dates(data):
    """Return the stream with every BGNLIB and BGNSTR date zeroed, and the
    number of records changed. Any malformed record stops the script."""
    out = bytearray(data)
    offset = 0
    changed = 0
    ended = False
    while offset < len(out):
        if len(out) - offset < 4:
            raise ValueError(f"record header cut short at byte {offset}")
        length, record, _ = struct.unpack(">HBB", out[offset:offset + 4])
        if ended:
            # A stream may be padded after ENDLIB with zero bytes only
            if any(out[offset:]):
                raise ValueError(f"data after ENDLIB at byte {offset}")
            break
        if length < 4 or length % 2 or offset + length > len(out):
            raise ValueError(f"record of length {length} at byte {offset}")
        if record in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BYTES:
                raise ValueError(f"date record of length {length} at byte {offset}")
            out[offset + 4:offset + 4 + DATE_BYTES] = bytes(DATE_BYTES)
            changed += 1
        elif record == ENDLIB:
            ended = True
        offset += length
    if not ended:
        raise ValueError("no ENDLIB record")
    return bytes(out), changed


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gds_dates.py FILE")
    path = sys.argv[1]
    with open(path, "rb") as handle:
        data = handle.read()
    try:
        out, changed = zero_dates(data)
    except ValueError as error:
        sys.exit(f"gds_dates: {path}: {error}")
    if changed < 2:
        sys.exit(f"gds_dates: {path}: {changed} date records, a library and its structures expected")
    with open(path, "wb") as handle:
        handle.write(out)
    print(f"gds_dates: {path}: {changed} date records set to zero")


if __name__ == "__main__":
    main()
