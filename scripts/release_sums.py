#!/usr/bin/env python3
"""sha256 of a release's final DEF, netlist and GDS, written or checked.

The GDS writer stamps the library and every structure with the time of writing, so a GDS is hashed with the twelve
date words of each BGNLIB and BGNSTR record set to zero. Every other file is hashed as it is.
"""

import argparse
import hashlib
import struct
import sys
from pathlib import Path

DATED_RECORDS = {0x0102, 0x0502}
END_OF_LIBRARY = 0x0400


def gds_digest(path):
    digest = hashlib.sha256()
    ended = False
    with open(path, "rb") as stream:
        while True:
            head = stream.read(4)
            if not head:
                break
            if len(head) < 4:
                raise SystemExit(f"release sums: {path} ends inside a record header")
            length, kind = struct.unpack(">HH", head)
            if length < 4:
                raise SystemExit(f"release sums: {path} has a record of length {length}")
            body = stream.read(length - 4)
            if len(body) != length - 4:
                raise SystemExit(f"release sums: {path} ends inside a record")
            if kind in DATED_RECORDS:
                body = bytes(24) + body[24:]
            digest.update(head + body)
            if kind == END_OF_LIBRARY:
                ended = True
                break
    if not ended:
        raise SystemExit(f"release sums: {path} has no ENDLIB record")
    return digest.hexdigest()


def digest(path):
    if not path.is_file():
        raise SystemExit(f"release sums: {path} is missing")
    if path.suffix == ".gds":
        return gds_digest(path)
    return hashlib.sha256(path.read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="the build folder of the release's checkout")
    parser.add_argument("files", nargs="*", help="files to hash, relative to the build folder")
    parser.add_argument("--check", help="a sums file to compare with, whose paths are relative to the build folder")
    args = parser.parse_args()
    build = Path(args.build)

    if not args.check:
        if not args.files:
            raise SystemExit("release sums: no file to hash")
        for name in args.files:
            print(f"{digest(build / name)}  {name}")
        return 0

    rows = []
    for line in Path(args.check).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        value, name = line.split(None, 1)
        rows.append((value, name.strip()))
    if not rows:
        raise SystemExit(f"release sums: {args.check} lists no file")
    failed = 0
    for value, name in rows:
        if digest(build / name) == value:
            print(f"{name}: OK")
        else:
            print(f"{name}: FAILED")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
