import argparse
import hashlib
import os
import sys


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--entry", nargs=2, action="append", required=True, metavar=("FILE", "TARGET"))
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    expected = {name: target for name, target in arguments.entry}
    problems = []
    for name in expected:
        path = os.path.join(arguments.folder, name)
        if not os.path.isfile(path):
            problems.append(f"{name} is missing")
        elif os.path.getsize(path) == 0:
            problems.append(f"{name} is empty")

    # Anything else in the folder is a leftover that no rule accounts for.
    manifest = os.path.relpath(arguments.output, arguments.folder)
    for root, _, files in os.walk(arguments.folder):
        for file in files:
            name = os.path.relpath(os.path.join(root, file), arguments.folder)
            if name not in expected and name != manifest:
                problems.append(f"{name} is not an expected view")

    if problems:
        for problem in problems:
            print(f"hand-off manifest: {problem}")
        return 1

    width = max(len(name) for name in expected)
    lines = [f"{'file'.ljust(width)}  {'bytes':>11}  {'md5':32}  target"]
    for name in sorted(expected):
        path = os.path.join(arguments.folder, name)
        lines.append(f"{name.ljust(width)}  {os.path.getsize(path):>11}  {md5(path)}  {expected[name]}")
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"hand-off manifest: {len(expected)} files in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
