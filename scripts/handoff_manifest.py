#!/usr/bin/env python3
"""Write the manifest of a hand-off folder.

usage: handoff_manifest.py MANIFEST --title TEXT [--note TEXT]... NAME=SOURCE...

Each NAME is a file beside MANIFEST, and SOURCE says what it was made from.
"""
import argparse
import hashlib
import pathlib
import sys
import textwrap


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("manifest", type=pathlib.Path)
    parser.add_argument("--title", required=True)
    parser.add_argument("--note", action="append", default=[])
    parser.add_argument("entries", nargs="+", metavar="NAME=SOURCE")
    options = parser.parse_args()

    folder = options.manifest.parent
    rows = []
    for entry in options.entries:
        name, _, source = entry.partition("=")
        path = folder / name
        if not path.is_file():
            sys.exit(f"handoff_manifest.py: {path} is missing")
        rows.append((name, str(path.stat().st_size), sha256(path), source))

    name_width = max(len(row[0]) for row in rows + [("File",)])
    size_width = max(len(row[1]) for row in rows + [("", "Bytes")])
    lines = [options.title, ""]
    lines.append(f"{'File':<{name_width}}  {'Bytes':>{size_width}}  {'SHA-256':<64}  Made from")
    for name, size, digest, source in rows:
        lines.append(f"{name:<{name_width}}  {size:>{size_width}}  {digest}  {source}")
    for note in options.note:
        lines += [""] + textwrap.wrap(note, 78)
    part = options.manifest.with_name(options.manifest.name + ".part")
    part.write_text("\n".join(lines) + "\n")
    part.replace(options.manifest)


if __name__ == "__main__":
    main()
