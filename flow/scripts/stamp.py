#!/usr/bin/env python3
"""Write the hash of a stage's inputs, touching the stamp only when it changes.

Usage: stamp.py STAMP FILE[#SECTION,...]... [-- SETTING...]

A file named with sections contributes only those sections, each running
from a comment line in capitals to the next one.
"""

import hashlib
import os
import re
import sys


def sections(data, names):
    kept = []
    current = None
    for line in data.decode().splitlines(keepends=True):
        heading = re.match(r"# ([A-Z][A-Z ]+)$", line.rstrip())
        if heading:
            current = heading.group(1)
        if current in names:
            kept.append(line)
    return "".join(kept).encode()


def main():
    stamp = sys.argv[1]
    items = sys.argv[2:]
    files = items[:items.index("--")] if "--" in items else items
    settings = items[items.index("--") + 1:] if "--" in items else []
    digest = hashlib.sha256()
    for item in files:
        path, _, names = item.partition("#")
        if not os.path.isfile(path):
            sys.exit(f"stamp: input {path} is missing")
        digest.update(item.encode() + b"\0")
        with open(path, "rb") as stream:
            data = stream.read()
        digest.update(sections(data, names.split(",")) if names else data)
    for setting in settings:
        digest.update(b"setting\0" + setting.encode() + b"\0")
    text = digest.hexdigest() + "\n"
    if os.path.isfile(stamp):
        with open(stamp) as stream:
            if stream.read() == text:
                return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as stream:
        stream.write(text)
    print(f"stamp: {os.path.basename(stamp)} changed")


if __name__ == "__main__":
    main()
