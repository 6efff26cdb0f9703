#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Rewrite a stamp file only when the content of a stage's inputs changes.")
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("--text", action="append", default=[], help="a setting that counts as input")
    parser.add_argument("files", nargs="*", type=pathlib.Path)
    args = parser.parse_args()

    lines = [f"text {hashlib.sha256(text.encode()).hexdigest()} {text}" for text in args.text]
    for path in args.files:
        if not path.is_file():
            sys.exit(f"error: stage input {path} is missing")
        lines.append(f"file {hashlib.sha256(path.read_bytes()).hexdigest()} {path}")
    content = "\n".join(lines) + "\n"

    # Make compares dates, so the stamp keeps its date while the inputs hash the same.
    if args.stamp.exists() and args.stamp.read_text() == content:
        return
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(content)


if __name__ == "__main__":
    main()
