#!/usr/bin/env python3
"""Write a stage's input digest, touching the file only when an input changed.

The flow's make rules depend on these digest files instead of on the inputs
themselves, so a stage reruns when the content of an input changes and not
when only its date does.
"""

import argparse
import hashlib
import pathlib
import sys


def digest_file(path):
    data = pathlib.Path(path).read_bytes()
    return hashlib.sha256(data).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="digest file to write")
    parser.add_argument("files", nargs="*", help="input files")
    parser.add_argument("--var", action="append", default=[],
                        help="NAME=VALUE setting that also selects the result")
    args = parser.parse_args()

    lines = []
    for path in args.files:
        if not pathlib.Path(path).is_file():
            sys.exit(f"stamp: missing input {path}")
        lines.append(f"{digest_file(path)}  {path}")
    for setting in args.var:
        value = hashlib.sha256(setting.encode()).hexdigest()
        lines.append(f"{value}  {setting.split('=', 1)[0]}")
    text = "\n".join(lines) + "\n"

    output = pathlib.Path(args.output)
    old = output.read_text() if output.is_file() else ""
    if old == text:
        return
    changed = sorted(set(text.splitlines()) - set(old.splitlines()))
    for line in changed:
        print(f"stamp: {output.name}: changed {line.split('  ', 1)[1]}")
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)


if __name__ == "__main__":
    main()
