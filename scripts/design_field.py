#!/usr/bin/env python3
# ----------------------------------------------------------------------
# design_field.py
# One field of a design description as words
# ----------------------------------------------------------------------
"""usage: design_field.py DESCRIPTION KEY [KEY..]

Prints the field under the keys as words separated by spaces. A list
gives its items, and a table of defines gives NAME=VALUE words (NAME
alone for a value of true). A missing field prints nothing.
"""

import json
import sys


def words(value):
    if value is None:
        return []
    if isinstance(value, dict):
        return [name if setting is True else f"{name}={setting}" for name, setting in value.items()]
    if isinstance(value, list):
        return [str(item) for item in value]
    return [str(value)]


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    path, keys = sys.argv[1], sys.argv[2:]
    with open(path) as handle:
        value = json.load(handle)
    for key in keys:
        value = value.get(key) if isinstance(value, dict) else None
    print(" ".join(words(value)))


if __name__ == "__main__":
    main()
