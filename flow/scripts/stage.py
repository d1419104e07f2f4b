#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs has changed.

The stage's key is a SHA-256 over the command, the settings given with --set
and the bytes of every input file. It is kept beside the output, so a fresh
checkout with new file dates reuses build/ as long as nothing really changed.
"""
import argparse
import hashlib
import os
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, action="append", help="file the stage writes")
    parser.add_argument("--in", dest="inputs", default=[], action="append", help="file the stage reads")
    parser.add_argument("--set", dest="settings", default=[], action="append", help="NAME=VALUE that the stage reads")
    parser.add_argument("--env", dest="environment", default=[], action="append",
                        help="NAME=VALUE that the stage reads but that does not change its result")
    parser.add_argument("--log", help="file for the stage's output")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    digest = hashlib.sha256()
    digest.update("\0".join(command).encode())
    for setting in sorted(args.settings):
        digest.update(b"\1" + setting.encode())
    for path in args.inputs:
        if not os.path.isfile(path):
            sys.exit(f"stage: missing input {path}")
        digest.update(b"\2" + path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    key = digest.hexdigest()

    stamp = args.out[0] + ".sha256"
    if all(os.path.isfile(path) for path in args.out) and os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == key:
                print(f"stage: {args.out[0]} is up to date")
                return
    if os.path.exists(stamp):
        os.remove(stamp)

    for path in args.out + ([args.log] if args.log else []):
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    environment = dict(os.environ)
    environment.update(setting.split("=", 1) for setting in args.settings + args.environment)
    if args.log:
        with open(args.log, "w") as log:
            process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                log.write(line)
                sys.stdout.write(line)
            status = process.wait()
    else:
        status = subprocess.call(command, env=environment)
    if status != 0:
        sys.exit(f"stage: {' '.join(command[:3])} ... failed with status {status}")
    missing = [path for path in args.out if not os.path.isfile(path)]
    if missing:
        sys.exit(f"stage: the command did not write {' '.join(missing)}")
    with open(stamp, "w") as handle:
        handle.write(key + "\n")


if __name__ == "__main__":
    main()
