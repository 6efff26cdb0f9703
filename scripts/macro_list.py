#!/usr/bin/env python3
import argparse
import pathlib
import sys


def write_if_changed(path, text):
    # Dependent stages follow the file's date, so leave it alone when the content is the same.
    if path.exists() and path.read_text() == text:
        return
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Write the block's macro list from the SRAM macros that the kit ships.")
    parser.add_argument("--platform", required=True, type=pathlib.Path, help="the kit's platform folder")
    parser.add_argument("--withdrawn", nargs="*", default=[], help="macros that must not be used")
    parser.add_argument("--use", nargs="+", required=True, help="macros that the design instantiates")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="folder for the lists")
    args = parser.parse_args()

    lef_dir = args.platform / "lef"
    lib_dir = args.platform / "lib" / "NLDM"
    kit = sorted(path.stem for path in lef_dir.glob("fakeram*.lef"))
    if not kit:
        sys.exit(f"error: no fakeram LEF in {lef_dir}")

    available = [name for name in kit if name not in args.withdrawn]
    errors = []
    rows = []
    for name in args.use:
        if name in args.withdrawn:
            errors.append(f"{name} is withdrawn")
            continue
        if name not in available:
            errors.append(f"{name} is not in the kit ({lef_dir})")
            continue
        lef = lef_dir / f"{name}.lef"
        lib = lib_dir / f"{name}.lib"
        if not lib.is_file():
            errors.append(f"{name} has no Liberty view ({lib})")
            continue
        rows.append((name, lef, lib))
    if errors:
        for error in errors:
            print(f"error: {error}", file=sys.stderr)
        sys.exit(1)

    args.out.mkdir(parents=True, exist_ok=True)
    kit_lines = ["# name\tstatus"]
    for name in kit:
        kit_lines.append(f"{name}\t{'withdrawn' if name in args.withdrawn else 'available'}")
    write_if_changed(args.out / "kit_macros.tsv", "\n".join(kit_lines) + "\n")

    table = ["# name\tlef\tliberty"] + [f"{name}\t{lef}\t{lib}" for name, lef, lib in rows]
    write_if_changed(args.out / "macros.tsv", "\n".join(table) + "\n")

    include = [
        f"MACRO_NAMES := {' '.join(name for name, _, _ in rows)}",
        f"MACRO_LEFS := {' '.join(str(lef) for _, lef, _ in rows)}",
        f"MACRO_LIBS := {' '.join(str(lib) for _, _, lib in rows)}",
    ]
    write_if_changed(args.out / "macros.mk", "\n".join(include) + "\n")


if __name__ == "__main__":
    main()
