#!/usr/bin/env python3
"""Content hashes of routed DEF and GDS files, and their comparison with a committed list.

A DEF is hashed as it stands. A GDS stream carries the time it was written in its library and
structure headers (BGNLIB, BGNSTR), so two merges of the same layout differ there alone; those
dates are zeroed before hashing, and every other record is hashed as written.

    layout_hash.py FILE...                  print each file's hash
    layout_hash.py --check LIST LEVEL=DIR   compare the files of each level with the list
"""
import hashlib
import struct
import sys

DATED_RECORDS = (0x0102, 0x0502)


def gds_hash(path):
    digest = hashlib.sha256()
    records = 0
    with open(path, "rb") as stream:
        while True:
            header = stream.read(4)
            if not header:
                break
            if len(header) < 4:
                raise ValueError(f"{path}: stream ends inside a record header")
            length, kind = struct.unpack(">HH", header)
            if length < 4:
                raise ValueError(f"{path}: record {records} has length {length}")
            body = stream.read(length - 4)
            if len(body) != length - 4:
                raise ValueError(f"{path}: stream ends inside record {records}")
            if kind in DATED_RECORDS:
                body = bytes(len(body))
            digest.update(header)
            digest.update(body)
            records += 1
            if kind == 0x0400:
                break
    if records == 0:
        raise ValueError(f"{path}: no GDS records")
    if kind != 0x0400:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest()


def def_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def file_hash(path):
    if path.endswith(".gds"):
        return gds_hash(path)
    if path.endswith(".def"):
        return def_hash(path)
    raise ValueError(f"{path}: neither .def nor .gds")


def check(list_path, levels):
    expected = {}
    with open(list_path) as listing:
        for number, line in enumerate(listing, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3:
                print(f"FAIL {list_path}:{number}: cannot read '{line.rstrip()}'")
                return 1
            digest, level, name = fields
            expected[(level, name)] = digest

    status = 0
    for level, folder in levels.items():
        names = [name for (listed, name) in expected if listed == level]
        if not names:
            print(f"FAIL {level}: no hashes listed in {list_path}")
            status = 1
        for name in sorted(names):
            path = f"{folder}/{name}"
            try:
                digest = file_hash(path)
            except (OSError, ValueError) as error:
                print(f"FAIL {level} {name}: {error}")
                status = 1
                continue
            if digest == expected[(level, name)]:
                print(f"PASS {level} {name} {digest[:16]} as released")
            else:
                print(f"FAIL {level} {name} {digest[:16]} differs from the released {expected[(level, name)][:16]}")
                status = 1
    return status


def main(arguments):
    if arguments[:1] == ["--check"] and len(arguments) >= 3:
        levels = {}
        for argument in arguments[2:]:
            level, _, folder = argument.partition("=")
            if not folder:
                print(f"FAIL argument '{argument}' is not LEVEL=DIR")
                return 1
            levels[level] = folder
        return check(arguments[1], levels)
    if not arguments or arguments[0].startswith("-"):
        print(__doc__.strip())
        return 2
    status = 0
    for path in arguments:
        try:
            print(f"{file_hash(path)}  {path}")
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
