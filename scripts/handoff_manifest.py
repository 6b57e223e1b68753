#!/usr/bin/env python3
"""Manifest of the hand-off folder: name, size and sha256 of each view."""

import argparse
import hashlib
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--files", nargs="+", required=True)
    parser.add_argument("--name", default="MANIFEST.txt")
    args = parser.parse_args()

    rows = []
    for name in args.files:
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print("handoff: %s is missing or empty" % path)
            return 1
        rows.append((name, os.path.getsize(path), sha256(path)))

    # The folder must hold exactly the listed views, so nothing stale goes out with them.
    extra = sorted(set(os.listdir(args.folder)) - set(args.files) - {args.name})
    if extra:
        print("handoff: files not in the view list: %s" % " ".join(extra))
        return 1

    width = max(len(name) for name, _, _ in rows)
    with open(os.path.join(args.folder, args.name), "w") as out:
        out.write("%-*s %12s  %s\n" % (width, "file", "bytes", "sha256"))
        for name, size, digest in rows:
            out.write("%-*s %12d  %s\n" % (width, name, size, digest))
    print("handoff: %d views in %s, listed in %s" % (len(rows), args.folder, args.name))
    return 0


if __name__ == "__main__":
    sys.exit(main())
