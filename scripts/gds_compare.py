#!/usr/bin/env python3
# ============================================================================
# gds_compare.py : two GDS files equal apart from their dates
# ============================================================================
import hashlib
import struct
import sys

# Library and structure headers carry the write time
DATED_RECORDS = (0x0102, 0x0502)


def digest(path):
    sha = hashlib.sha1()
    records = 0
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"GDS COMPARE FAIL: {path} ends inside a record header")
        length, record_type = struct.unpack(">HH", data[offset:offset + 4])
        if length == 0 and record_type == 0:
            break
        if length < 4 or offset + length > len(data):
            sys.exit(f"GDS COMPARE FAIL: {path} has a bad record at byte {offset}")
        record = data[offset:offset + length]
        sha.update(record[:4] if record_type in DATED_RECORDS else record)
        records += 1
        offset += length
    if records == 0:
        sys.exit(f"GDS COMPARE FAIL: {path} holds no record")
    return sha.hexdigest(), records


if len(sys.argv) != 3:
    sys.exit("usage: gds_compare.py FIRST.gds SECOND.gds")
first, second = (digest(path) for path in sys.argv[1:])
print(f"{sys.argv[1]}: {first[1]} records, {first[0][:12]}")
print(f"{sys.argv[2]}: {second[1]} records, {second[0][:12]}")
if first[0] != second[0]:
    print("GDS COMPARE FAIL: the files differ beyond their dates")
    sys.exit(1)
print("GDS COMPARE PASS: equal apart from their dates")
