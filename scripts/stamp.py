#!/usr/bin/env python3
"""Write a content hash of the given files and words, touching the file only when the hash changes."""
import hashlib
import sys
from pathlib import Path


def main():
    stamp, *items = sys.argv[1:]
    digest = hashlib.sha256()
    for item in items:
        path = Path(item)
        digest.update(item.encode() + b"\0")
        if path.is_file():
            digest.update(path.read_bytes())
        elif not item.startswith("="):
            sys.exit(f"stamp: {item} is missing")
    text = digest.hexdigest() + "\n"
    target = Path(stamp)
    if not target.is_file() or target.read_text() != text:
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)


main()
