#!/usr/bin/env python3
import hashlib
import pathlib
import sys


def main(argv):
    if len(argv) < 3:
        sys.exit("usage: stamp.py STAMP FILE... [-- WORD...]")
    stamp = pathlib.Path(argv[1])
    rest = argv[2:]
    words = []
    if "--" in rest:
        cut = rest.index("--")
        rest, words = rest[:cut], rest[cut + 1:]
    digest = hashlib.sha256()
    lines = []
    for name in sorted(set(rest)):
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        file_digest = hashlib.sha256(path.read_bytes()).hexdigest()
        lines.append(f"{file_digest}  {name}")
    for word in words:
        lines.append(f"word  {word}")
    text = "\n".join(lines) + "\n"
    digest.update(text.encode())
    text = f"{digest.hexdigest()}\n{text}"
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main(sys.argv)
