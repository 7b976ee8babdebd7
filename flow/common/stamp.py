#!/usr/bin/env python3
# ============================================================================
# stamp.py : rewrite a stage stamp when its inputs change
# ============================================================================
"""Usage: stamp.py STAMP [--value TEXT] [--settings FILE:SECTION] FILE ...

The stamp holds one SHA-256 over the named files, the given values and a
settings file up to the end of the named section, so that a stage does
not rerun for settings of later stages. It is rewritten only when that
hash differs.
"""

import hashlib
import pathlib
import re
import sys

RULE = re.compile(r"^# -{20,}$")


def settings_upto(path, section):
    """Lines of a settings file from its start to the end of one section."""
    lines = path.read_text().splitlines(keepends=True)
    titles = [index + 1 for index in range(len(lines) - 2)
              if RULE.match(lines[index]) and RULE.match(lines[index + 2])]
    names = [lines[index][2:].strip() for index in titles]
    if section not in names:
        sys.exit(f"stamp.py: no section {section} in {path}")
    position = names.index(section)
    end = titles[position + 1] - 1 if position + 1 < len(titles) else len(lines)
    # Blank lines at the end don't count, so adding a later section leaves
    # the stamps of earlier ones as they were.
    return "".join(lines[:end]).rstrip("\n") + "\n"


def main(argv):
    if len(argv) < 2:
        sys.exit(__doc__)
    stamp = pathlib.Path(argv[1])
    digest = hashlib.sha256()
    arguments = iter(argv[2:])
    for argument in arguments:
        if argument == "--value":
            value = next(arguments, "")
            digest.update(b"value\0" + value.encode() + b"\0")
            continue
        if argument == "--settings":
            name, _, section = next(arguments, "").partition(":")
            text = settings_upto(pathlib.Path(name), section)
            digest.update(b"settings\0" + text.encode() + b"\0")
            continue
        path = pathlib.Path(argument)
        if not path.is_file():
            sys.exit(f"stamp.py: input {path} does not exist")
        digest.update(b"file\0" + str(path).encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())

    text = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp.py: {stamp} changed")


if __name__ == "__main__":
    main(sys.argv)
