#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys


def digest(inputs, settings, command):
    hash = hashlib.sha256()
    for path in inputs:
        if not os.path.isfile(path):
            sys.exit(f"missing input {path}")
        hash.update(path.encode() + b"\0")
        with open(path, "rb") as file:
            hash.update(hashlib.sha256(file.read()).digest())
    for setting in settings:
        hash.update(setting.encode() + b"\0")
    hash.update("\0".join(command).encode())
    return hash.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="runs a flow stage when the content of its inputs, its command or its settings changed")
    parser.add_argument("name")
    parser.add_argument("--build", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[])
    if "--" not in sys.argv:
        parser.error("no command after --")
    split = sys.argv.index("--")
    arguments = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    stamp = os.path.join(arguments.build, f"{arguments.name}.stamp")
    key = digest(arguments.inputs, arguments.settings, command)
    outputs = [os.path.join(arguments.build, path) for path in arguments.outputs]
    if os.path.isfile(stamp) and all(os.path.isfile(path) for path in outputs):
        with open(stamp) as file:
            if file.read().strip() == key:
                print(f"{arguments.name}: up to date")
                return 0

    # a stage that fails or stops leaves no stamp, so it runs again next time
    if os.path.isfile(stamp):
        os.remove(stamp)
    os.makedirs(os.path.join(arguments.build, "logs"), exist_ok=True)
    log = os.path.join(arguments.build, "logs", f"{arguments.name}.log")
    print(f"{arguments.name}: running, log in {log}")
    with open(log, "w", buffering=1) as file:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            file.write(line)
        process.wait()
    if process.returncode != 0:
        with open(log) as file:
            sys.stdout.write("".join(file.readlines()[-20:]))
        print(f"{arguments.name}: failed with exit code {process.returncode}")
        return process.returncode
    missing = [path for path in outputs if not os.path.isfile(path)]
    if missing:
        print(f"{arguments.name}: no {' '.join(missing)}")
        return 1
    with open(stamp, "w") as file:
        file.write(key + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
