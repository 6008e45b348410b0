#!/usr/bin/env python3
"""Start manifest

Writes or checks the SHA-256 of each result that a release is made of. A
GDS file is hashed without the modification and access times of its
library and structure records, which change on every write.
"""

import argparse
import hashlib
import os
import sys

# Record types whose data is the two time stamps
GDS_DATED = {0x01, 0x05}  # BGNLIB, BGNSTR


def gds_digest(path):
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    position = 0
    end = len(data)
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {position}")
        length = (data[position] << 8) | data[position + 1]
        record = data[position + 2]
        if length < 4 or position + length > len(data):
            if length == 0 and not data[position:].strip(b"\0"):
                end = position
                break
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        if record in GDS_DATED:
            data[position + 4:position + length] = bytes(length - 4)
        position += length
        if record == 0x04:  # ENDLIB
            end = position
            break
    return hashlib.sha256(memoryview(data)[:end]).hexdigest()


def file_digest(path):
    if path.endswith(".gds"):
        return "gds:" + gds_digest(path)
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("mode", choices=["write", "check"])
    parser.add_argument("manifest")
    parser.add_argument("files", nargs="*", help="files to list (write)")
    parser.add_argument("--root", default=".", help="folder that the listed paths count from")
    arguments = parser.parse_args()

    if arguments.mode == "write":
        lines = []
        for path in arguments.files:
            digest = file_digest(os.path.join(arguments.root, path))
            lines.append(f"{digest}  {path}")
            print(f"manifest: {path} {digest}")
        with open(arguments.manifest, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return 0

    failures = 0
    entries = 0
    with open(arguments.manifest) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            parts = line.split("  ", 1)
            if len(parts) != 2:
                print(f"manifest: {arguments.manifest}:{number}: unparsed line")
                failures += 1
                continue
            expected, path = parts
            entries += 1
            full = os.path.join(arguments.root, path)
            if not os.path.isfile(full):
                print(f"manifest: FAIL {path}: missing")
                failures += 1
                continue
            actual = file_digest(full)
            if actual != expected:
                print(f"manifest: FAIL {path}: {actual} differs from {expected}")
                failures += 1
            else:
                print(f"manifest: {path} matches")
    if entries == 0:
        print(f"manifest: FAIL {arguments.manifest} lists no files")
        return 1
    if failures:
        print(f"manifest: FAIL, {failures} of {entries} files differ from {arguments.manifest}")
        return 1
    print(f"manifest: all {entries} files match {arguments.manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
