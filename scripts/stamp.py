#!/usr/bin/env python3
"""Rewrite a stage's stamp only when the content of its inputs or settings changed."""
import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 2 or "--" not in sys.argv:
        sys.exit("usage: stamp.py STAMP FILE... -- SETTING...")
    split = sys.argv.index("--")
    stamp = Path(sys.argv[1])
    files = sys.argv[2:split]
    settings = sys.argv[split + 1:]

    digest = hashlib.sha256()
    for name in files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: missing input {name}")
        digest.update(name.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    for setting in settings:
        digest.update(b"setting\0" + setting.encode() + b"\0")
    text = digest.hexdigest() + "\n"

    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main()
