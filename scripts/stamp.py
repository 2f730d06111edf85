#!/usr/bin/env python3
import hashlib
import os
import subprocess
import sys

USAGE = "usage: stamp.py [--log FILE] TARGET [INPUT ...] -- COMMAND [ARG ...]"


def digest(inputs, command):
    total = hashlib.sha256()
    total.update("\0".join(command).encode())
    for name in sorted(set(inputs)):
        if os.path.isdir(name):
            raise SystemExit(f"stamp: {name} is a folder; list its files")
        total.update(b"\0" + name.encode() + b"\0")
        with open(name, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def run(command, log):
    if log is None:
        return subprocess.call(command)

    # The log is written aside and named only at the end, so a failed run never leaves a
    # fresh file that make would take for a finished target.
    part, failed = log + ".part", log + ".failed"
    with open(part, "w") as record:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            sys.stdout.write(line)
            record.write(line)
        status = process.wait()
    for old in (log, failed):
        if os.path.exists(old):
            os.remove(old)
    os.replace(part, log if status == 0 else failed)
    if status != 0:
        print(f"stamp: exit {status}, log in {failed}", file=sys.stderr)
    return status


def main(argv):
    log = None
    if argv[:1] == ["--log"]:
        if len(argv) < 2:
            raise SystemExit(USAGE)
        log, argv = argv[1], argv[2:]
    if "--" not in argv or argv.index("--") < 1 or argv.index("--") == len(argv) - 1:
        raise SystemExit(USAGE)
    split = argv.index("--")
    target, inputs, command = argv[0], argv[1:split], argv[split + 1:]
    stamp = target + ".stamp"

    # Dates only tell make to ask; the digest of content and command decides.
    wanted = digest(inputs, command)
    try:
        with open(stamp) as handle:
            kept = handle.read().strip()
    except FileNotFoundError:
        kept = ""
    if kept == wanted and os.path.exists(target):
        os.utime(target)
        print(f"stamp: {target} is up to date by content")
        return 0

    if os.path.exists(stamp):
        os.remove(stamp)
    print(f"stamp: making {target}", flush=True)
    status = run(command, log)
    if status != 0:
        return status
    if not os.path.exists(target):
        print(f"stamp: the command did not write {target}", file=sys.stderr)
        return 1
    with open(stamp, "w") as handle:
        handle.write(wanted + "\n")
    os.utime(target)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
