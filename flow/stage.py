#!/usr/bin/env python3
import hashlib
import os
import subprocess
import sys

USAGE = "usage: stage.py STAMP --inputs FILE... [--outputs FILE...] -- COMMAND..."


def digest(command, inputs):
    hasher = hashlib.sha256()
    hasher.update("\0".join(command).encode())
    for path in sorted(set(inputs)):
        hasher.update(b"\0" + path.encode() + b"\0")
        with open(path, "rb") as handle:
            hasher.update(hashlib.sha256(handle.read()).digest())
    return hasher.hexdigest()


def main(argv):
    if "--" not in argv or len(argv) < 4 or argv[1] != "--inputs":
        print(USAGE, file=sys.stderr)
        return 2
    stamp = argv[0]
    split = argv.index("--")
    options, command = argv[1:split], argv[split + 1:]
    inputs, outputs, target = [], [], None
    for item in options:
        if item in ("--inputs", "--outputs"):
            target = inputs if item == "--inputs" else outputs
        else:
            target.append(item)
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        print(f"stage {stamp}: missing inputs: {' '.join(missing)}", file=sys.stderr)
        return 1

    wanted = digest(command, inputs)
    if os.path.exists(stamp) and all(os.path.exists(path) for path in outputs):
        with open(stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"stage {os.path.dirname(stamp) or stamp}: up to date")
                return 0

    if os.path.exists(stamp):
        os.remove(stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    missing = [path for path in outputs if not os.path.exists(path)]
    if missing:
        print(f"stage {stamp}: command did not write {' '.join(missing)}", file=sys.stderr)
        return 1
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
