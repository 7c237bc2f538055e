#!/usr/bin/env python3
"""Plants a deliberate test bug, given as a unified diff of one file, by text replacement.

The patch tool does not follow a build folder that is a link, so the hunks are applied here."""

import re
import sys


def main():
    text = open(sys.argv[1]).read()
    target = re.search(r"^\+\+\+ b/(\S+)", text, re.M).group(1)
    source = open(target).read()
    for hunk in re.split(r"^@@[^\n]*\n", text, flags=re.M)[1:]:
        old = []
        new = []
        for line in hunk.splitlines():
            if line.startswith("-"):
                old.append(line[1:])
            elif line.startswith("+"):
                new.append(line[1:])
            elif line.startswith(" "):
                old.append(line[1:])
                new.append(line[1:])
        before = "\n".join(old) + "\n"
        if source.count(before) != 1:
            raise SystemExit(f"plant: the hunk does not match {target} exactly once")
        source = source.replace(before, "\n".join(new) + "\n")
    open(target, "w").write(source)
    print(f"plant: {sys.argv[1]} in {target}")


if __name__ == "__main__":
    main()
