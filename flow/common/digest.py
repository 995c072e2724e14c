#!/usr/bin/env python3
"""Write a digest of files and values, touching the output only when it changes.

Usage: digest.py OUTPUT FILE... [-- VALUE...]
"""
import hashlib
import pathlib
import sys


def main():
    output = pathlib.Path(sys.argv[1])
    words = sys.argv[2:]
    files, values = (words[:words.index("--")], words[words.index("--") + 1:]) if "--" in words else (words, [])
    digest = hashlib.sha256()
    for name in files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"digest: {name} is missing")
        digest.update(name.encode() + b"\0" + path.read_bytes() + b"\0")
    for value in values:
        digest.update(value.encode() + b"\0")
    text = digest.hexdigest() + "\n"
    if not output.exists() or output.read_text() != text:
        output.parent.mkdir(parents=True, exist_ok=True)
        output.write_text(text)


if __name__ == "__main__":
    main()
