#!/usr/bin/env python3
# ============================================================================
# stamp.py
# Content-hash stamps that decide whether a stage reruns
# ============================================================================

import argparse
import hashlib
import subprocess
import sys
import time
from pathlib import Path


def digest(inputs, values):
    total = hashlib.sha256()
    for value in values:
        total.update(b"value\0" + value.encode() + b"\0")
    for name in inputs:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input missing: {name}")
        total.update(b"file\0" + name.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
        total.update(b"\0")
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp", required=True, help="stamp file of the stage")
    parser.add_argument("--input", nargs="*", default=[], help="files whose content the stage reads")
    parser.add_argument("--value", nargs="*", default=[], help="settings the stage reads")
    parser.add_argument("--output", nargs="*", default=[], help="files the stage must leave")
    parser.add_argument("--log", help="copy of the command's output")
    parser.add_argument("--force", action="store_true")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("stamp: no command")
    stamp = Path(args.stamp)
    inputs = sorted(set(args.input))
    current = digest(inputs, args.value)

    # Up to date
    outputs_present = all(Path(name).is_file() for name in args.output)
    if not args.force and outputs_present and stamp.is_file() and stamp.read_text().split()[0] == current:
        print(f"stamp: {stamp.stem} is up to date")
        return 0

    # Rerun
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.unlink(missing_ok=True)
    start = time.monotonic()
    if args.log:
        Path(args.log).parent.mkdir(parents=True, exist_ok=True)
        with open(args.log, "w") as log:
            process = subprocess.Popen(command, shell=len(command) == 1, stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                sys.stdout.write(line)
                log.write(line)
            result = subprocess.CompletedProcess(command, process.wait())
    else:
        result = subprocess.run(command, shell=len(command) == 1)
    elapsed = time.monotonic() - start
    if result.returncode != 0:
        print(f"stamp: {stamp.stem} failed after {elapsed:.0f} s", file=sys.stderr)
        return result.returncode
    missing = [name for name in args.output if not Path(name).is_file()]
    if missing:
        print(f"stamp: {stamp.stem} left no {' '.join(missing)}", file=sys.stderr)
        return 1
    stamp.write_text(f"{current}\n")
    with open(stamp.with_suffix(".time"), "w") as handle:
        handle.write(f"{elapsed:.1f}\n")
    print(f"stamp: {stamp.stem} done in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
