#!/usr/bin/env python3
import argparse
import json
import pathlib


def main():
    parser = argparse.ArgumentParser(description="Write the design file of a patched copy of the sources.")
    parser.add_argument("design", type=pathlib.Path, help="the frozen design's design.json")
    parser.add_argument("--copy", required=True, type=pathlib.Path, help="the patched copy, from the project's root")
    parser.add_argument("-o", "--output", required=True, type=pathlib.Path)
    args = parser.parse_args()

    design = json.loads(args.design.read_text())

    # Every source that the copy holds is taken from there, and a source it lacks is an error.
    def moved(path):
        copied = args.copy / path
        if not copied.is_file():
            raise SystemExit(f"error: {path} is not in {args.copy}")
        return str(copied)

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    args.output.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
