#!/usr/bin/env python3
import argparse
import json
import os


# Every string of the copy's design description that names a file or folder of the copy
# is given the copy's path, so that the description reads from the project root.
def rebase(value, source):
    if isinstance(value, dict):
        return {key: rebase(item, source) for key, item in value.items()}
    if isinstance(value, list):
        return [rebase(item, source) for item in value]
    if isinstance(value, str) and value and os.path.exists(os.path.join(source, value)):
        return os.path.join(source, value)
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="root of the patched copy")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(os.path.join(arguments.source, "design.json")) as design:
        description = json.load(design)
    description = rebase(description, arguments.source)

    with open(arguments.output, "w") as output:
        json.dump(description, output, indent=2)
        output.write("\n")


if __name__ == "__main__":
    main()
