#!/usr/bin/env python3
# Layout picture source check

import argparse
import hashlib
import re
import struct
import sys


def text_chunks(path):
    # Read the tEXt chunks of a PNG file
    chunks = {}
    with open(path, "rb") as source:
        data = source.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise ValueError(f"{path} is not a PNG file")
    position = 8
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"tEXt":
            keyword, _, text = body.partition(b"\0")
            chunks[keyword.decode("latin-1")] = text.decode("latin-1")
        position += 12 + length
    return chunks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--picture", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    try:
        comment = text_chunks(args.picture).get("Comment", "")
        match = re.search(r"SHA-256 ([0-9a-f]{12})", comment)
        if not match:
            raise ValueError(f"{args.picture} names no DEF digest")
        with open(args.def_file, "rb") as source:
            actual = hashlib.sha256(source.read()).hexdigest()[:12]
    except (OSError, ValueError, struct.error) as error:
        print(f"picture: FAIL, check could not run: {error}")
        sys.exit(1)
    print(f"picture: {args.picture} drawn from DEF {match.group(1)}, {args.def_file} is {actual}")
    if match.group(1) != actual:
        print("picture: FAIL, the picture is not of this layout; run make picture and commit it")
        sys.exit(1)
    print("picture: PASS")


if __name__ == "__main__":
    main()
