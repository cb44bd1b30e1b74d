#!/usr/bin/env python3
"""Copy a source tree with every module and package it declares renamed by a prefix."""

import argparse
import pathlib
import re
import sys

DECLARATION = re.compile(r"^\s*(?:module|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("files", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    sources = {path: path.read_text() for path in args.files}
    names = sorted({name for text in sources.values() for name in DECLARATION.findall(text)})
    if not names:
        sys.exit("rename: no module or package declared in the given files")

    # Whole words only, so a name inside a longer one (sampler_pkg in sampler_pkg_x) is kept
    word = re.compile(r"\b(" + "|".join(map(re.escape, names)) + r")\b")

    args.out.mkdir(parents=True, exist_ok=True)
    for path, text in sources.items():
        target = args.out / path.name
        if target.resolve() == path.resolve():
            sys.exit(f"rename: {path} would be written over")
        target.write_text(word.sub(lambda match: args.prefix + match.group(1), text))

    print(f"rename: {len(names)} names given the prefix {args.prefix} in {len(sources)} files under {args.out}")


if __name__ == "__main__":
    main()
