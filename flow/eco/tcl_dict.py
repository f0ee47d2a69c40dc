#!/usr/bin/env python3
# JSON as a Tcl dict

import json
import re
import sys


def word(text):
    """Quote one string as a Tcl word."""
    if text and not re.search(r'[{}\\\s]', text):
        return "{" + text + "}" if re.search(r'[\[\]$";]', text) else text
    return "".join("\\" + char if char in '{}[]$"\\; ' else char for char in text) or "{}"


def tcl(value):
    """Write a JSON value as a Tcl dict, list or word."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{word(str(key))} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    if isinstance(value, bool):
        return "1" if value else "0"
    if value is None:
        return "{}"
    return word(str(value))


def main():
    if len(sys.argv) != 3:
        print("usage: tcl_dict.py IN.json OUT.tcl", file=sys.stderr)
        return 2
    with open(sys.argv[1]) as source:
        data = json.load(source)
    if not isinstance(data, dict):
        print(f"tcl_dict: {sys.argv[1]} holds no object", file=sys.stderr)
        return 1
    with open(sys.argv[2], "w") as out:
        out.write(tcl(data)[1:-1] + "\n")
    print(f"tcl_dict: {sys.argv[2]} written, {len(data)} keys")
    return 0


if __name__ == "__main__":
    sys.exit(main())
