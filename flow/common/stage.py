#!/usr/bin/env python3
"""Run one flow stage only when the content of its inputs has changed."""

import argparse
import fcntl
import hashlib
import os
import subprocess
import sys
import time

LOCK_WAIT = float(os.environ.get("STAGE_LOCK_WAIT", "120"))


def add_path(digest, path):
    if os.path.isdir(path):
        for folder, subfolders, files in os.walk(path):
            subfolders.sort()
            for name in sorted(files):
                add_path(digest, os.path.join(folder, name))
        return
    if not os.path.isfile(path):
        sys.exit(f"stage: input {path} does not exist")
    digest.update(path.encode() + b"\0")
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--values", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="+", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("command", help="shell command, after --")
    args = parser.parse_args()

    # The digest covers each input file, every file under an input folder, and the
    # given values (tool versions, settings passed on the command line).
    digest = hashlib.sha256()
    for path in args.inputs:
        add_path(digest, path)
    for value in args.values:
        digest.update(b"value\0" + value.encode() + b"\0")
    stamp = args.outputs[0] + ".sha256"

    # Two makes on one build folder (a sequence's background job and a target that
    # depends on the same stage) must never run a stage at once, so the second one
    # stops here. Another make that only reads the digest holds the lock for
    # seconds, so we wait a little before giving up. The lock goes with the process.
    os.makedirs(os.path.dirname(os.path.abspath(args.outputs[0])), exist_ok=True)
    lock = open(args.outputs[0] + ".lock", "w")
    deadline = time.time() + LOCK_WAIT
    while True:
        try:
            fcntl.flock(lock, fcntl.LOCK_EX | fcntl.LOCK_NB)
            break
        except BlockingIOError:
            if time.time() > deadline:
                sys.exit(f"{args.name}: another process is running this stage ({args.outputs[0]}.lock)")
            time.sleep(0.5)

    if all(os.path.exists(path) for path in args.outputs) and os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == digest.hexdigest():
                print(f"{args.name}: inputs unchanged, kept {args.outputs[0]}")
                return

    # A failed or interrupted run must never look complete.
    if os.path.exists(stamp):
        os.remove(stamp)
    os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)
    print(f"{args.name}: running, log in {args.log}", flush=True)
    start = time.time()
    with open(args.log, "w") as log:
        status = subprocess.call(["bash", "-o", "pipefail", "-c", args.command],
                                 stdout=log, stderr=subprocess.STDOUT)
    if status != 0:
        with open(args.log, errors="replace") as log:
            sys.stdout.write("".join(log.readlines()[-40:]))
        sys.exit(f"{args.name}: failed with status {status}, see {args.log}")
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"{args.name}: did not write {' '.join(missing)}")
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest() + "\n")
    print(f"{args.name}: done in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
