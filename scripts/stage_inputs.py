#!/usr/bin/env python3
# =============================================================================
# stage_inputs.py    Content digest of a layout stage's inputs
# =============================================================================
import argparse
import hashlib
import pathlib
import subprocess
import sys

TOOLS = [["openroad", "-version"], ["yosys", "-V"]]


def files_of(path):
    if path.is_dir():
        return sorted(item for item in path.rglob("*")
                      if item.is_file() and "__pycache__" not in item.parts)
    if path.is_file():
        return [path]
    sys.exit(f"stage_inputs: FAIL no input {path}")


def digest(paths, words):
    sha = hashlib.sha256()
    for path in paths:
        for item in files_of(pathlib.Path(path)):
            sha.update(str(item).encode() + b"\0" + item.read_bytes() + b"\0")
    for command in TOOLS:
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=60)
        except (OSError, subprocess.TimeoutExpired) as error:
            sys.exit(f"stage_inputs: FAIL {command[0]}: {error}")
        if result.returncode != 0:
            sys.exit(f"stage_inputs: FAIL {' '.join(command)} exited {result.returncode}")
        sha.update(result.stdout.encode() + b"\0")
    for word in words:
        sha.update(word.encode() + b"\0")
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp", required=True, type=pathlib.Path)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--check", action="store_true", help="exit 0 if the stamp holds this digest")
    action.add_argument("--write", action="store_true", help="write this digest to the stamp")
    parser.add_argument("--word", action="append", default=[], help="a setting that counts as an input")
    parser.add_argument("paths", nargs="+")
    args = parser.parse_args()

    value = digest(args.paths, args.word)
    if args.write:
        args.stamp.parent.mkdir(parents=True, exist_ok=True)
        args.stamp.write_text(value + "\n")
        print(f"stage_inputs: {args.stamp} {value[:16]}")
        return 0
    # Results are kept by content alone, since every checkout is laid anew
    # with new dates
    if args.stamp.is_file() and args.stamp.read_text().strip() == value:
        print(f"stage_inputs: {args.stamp} unchanged ({value[:16]})")
        return 0
    print(f"stage_inputs: {args.stamp} {'differs' if args.stamp.is_file() else 'missing'}, stage runs")
    return 1


if __name__ == "__main__":
    sys.exit(main())
