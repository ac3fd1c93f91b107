#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

DECLARATION = re.compile(r"^\s*module\s+(?:automatic\s+|static\s+)?([A-Za-z_]\w*)", re.M)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def strip_comments(text):
    return COMMENT.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), text)


def rename(text, names, prefix):
    """Renames declarations, end labels and instantiations of the named modules."""
    count = 0
    alternatives = "|".join(sorted(map(re.escape, names), key=len, reverse=True))

    # Declarations and end labels
    declaration = re.compile(r"(^\s*module\s+(?:automatic\s+|static\s+)?)(" + alternatives + r")\b", re.M)
    end_label = re.compile(r"(\bendmodule\s*:\s*)(" + alternatives + r")\b")

    # An instantiation starts a statement: the module name, then a parameter
    # list or an instance name with its port list or array range.
    instance = re.compile(r"(^\s*)(" + alternatives + r")(?=\s*(?:#|[A-Za-z_]\w*\s*[\(\[]))", re.M)

    for pattern in (declaration, end_label, instance):
        text, found = pattern.subn(lambda match: match.group(1) + prefix + match.group(2), text)
        count += found
    return text, count


def main():
    parser = argparse.ArgumentParser(
        description="Copies SystemVerilog sources with every module they declare renamed by a prefix, "
                    "so that two versions of a design load in one simulation.")
    parser.add_argument("--prefix", default="ref_")
    parser.add_argument("--keep", action="append", default=[],
                        help="module name pattern left as it is (regular expression)")
    parser.add_argument("source", type=pathlib.Path, help="folder of .sv and .v files")
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    files = sorted(list(args.source.glob("*.sv")) + list(args.source.glob("*.v")))
    if not files:
        sys.exit(f"prefix_modules: no sources in {args.source}")
    texts = {path: path.read_text() for path in files}

    # Modules declared in the copy, without the kept ones
    declared = {}
    for path, text in texts.items():
        for name in DECLARATION.findall(strip_comments(text)):
            if name in declared:
                sys.exit(f"prefix_modules: module {name} declared in {declared[name].name} and {path.name}")
            declared[name] = path
    kept = [name for name in declared if any(re.fullmatch(pattern, name) for pattern in args.keep)]
    names = sorted(set(declared) - set(kept))
    if not names:
        sys.exit(f"prefix_modules: {args.source} declares no module to rename")

    args.output.mkdir(parents=True, exist_ok=True)
    total = 0
    for path, text in texts.items():
        renamed, count = rename(text, names, args.prefix)
        total += count

        # A module name left before an instance name or parameter list means
        # an instantiation that the patterns above missed, which would bind
        # to the other version's module of that name.
        code = strip_comments(renamed)
        for name in names:
            left = re.search(r"\b" + re.escape(name) + r"\b(?=\s*(?:#|[A-Za-z_]\w*\s*[\(\[]))", code)
            if left:
                line = code.count("\n", 0, left.start()) + 1
                sys.exit(f"prefix_modules: {path.name}:{line}: {name} left unrenamed")
        (args.output / path.name).write_text(renamed)

    print(f"{len(names)} modules renamed with prefix {args.prefix} in {len(files)} files, "
          f"{total} declarations and instances; kept {len(kept)}")


if __name__ == "__main__":
    main()
