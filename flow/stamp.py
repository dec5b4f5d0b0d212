#!/usr/bin/env python3
"""Write the hash of the named files and values to OUT, touching OUT only when it changes."""

import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py OUT FILE_OR_NAME=VALUE...")
    out = Path(sys.argv[1])
    lines = []
    for item in sys.argv[2:]:
        path = Path(item)
        if path.is_file():
            digest = hashlib.sha256()
            with path.open("rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
            lines.append(f"{digest.hexdigest()}  {item}")
        elif "=" in item:
            lines.append(f"value  {item}")
        else:
            sys.exit(f"stamp.py: {item} is neither a file nor NAME=VALUE")
    text = "\n".join(lines) + "\n"
    if not out.is_file() or out.read_text() != text:
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text(text)


if __name__ == "__main__":
    main()
