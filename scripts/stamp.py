#!/usr/bin/env python3
"""Write a stamp file only when the hash of its inputs changes.

usage: stamp.py STAMP [--text WORDS] FILE...
"""
import hashlib
import pathlib
import sys


def main(argv):
    if len(argv) < 2:
        sys.exit(__doc__)
    stamp = pathlib.Path(argv[1])
    digest = hashlib.sha256()
    words = argv[2:]
    while words:
        word = words.pop(0)
        if word == "--text":
            digest.update(b"text\0" + words.pop(0).encode() + b"\0")
            continue
        path = pathlib.Path(word)
        digest.update(b"file\0" + word.encode() + b"\0")
        digest.update(path.read_bytes() if path.is_file() else b"missing")
    value = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == value:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)


if __name__ == "__main__":
    main(sys.argv)
