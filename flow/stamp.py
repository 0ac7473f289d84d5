#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import sys


# make compares dates, so a checkout or a copy would rerun every stage. The stamp holds a hash
# of the inputs' content and settings and keeps its date while they are unchanged. A missing
# output also renews it, so that a deleted result is rebuilt.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    args = parser.parse_args()

    digest = hashlib.sha256()
    for name in sorted(set(args.inputs)):
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: missing input {name}")
        digest.update(name.encode() + b"\0" + path.read_bytes() + b"\0")
    for setting in args.settings:
        digest.update(setting.encode() + b"\0")
    text = digest.hexdigest() + "\n"

    stamp = pathlib.Path(args.stamp)
    missing = [name for name in args.outputs if not pathlib.Path(name).exists()]
    if stamp.is_file() and stamp.read_text() == text and not missing:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main()
