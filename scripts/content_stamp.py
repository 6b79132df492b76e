#!/usr/bin/env python3
"""Write a stamp file that changes only when the content of its inputs changes.

A make rule that depends on the stamp is then redone when an input's content
changes, not when its date does.
"""
import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stamp", help="stamp file to write")
    parser.add_argument("inputs", nargs="*", help="files whose content counts")
    parser.add_argument("--text", action="append", default=[],
                        help="a setting or tool version that counts as well")
    args = parser.parse_args()

    digest = hashlib.sha256()
    for text in args.text:
        digest.update(b"text\0" + text.encode() + b"\0")
    for name in sorted(set(args.inputs)):
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"content_stamp: missing input {name}")
        digest.update(b"file\0" + name.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    line = digest.hexdigest() + "\n"

    stamp = pathlib.Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == line:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(line)
    print(f"content_stamp: {stamp} changed")


if __name__ == "__main__":
    main()
