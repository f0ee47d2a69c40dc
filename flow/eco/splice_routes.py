#!/usr/bin/env python3
# Splice routed nets into a DEF

import argparse
import re
import sys


class SpliceError(Exception):
    pass


def sections(text):
    """Split a DEF into its text before NETS, the NETS statements by name, and the text after."""
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        raise SpliceError("no NETS section")
    statements = {}
    for statement in re.findall(r"^\s*- .*?;\s*$", match.group(2), re.S | re.M):
        name = statement.split()[1]
        if name in statements:
            raise SpliceError(f"net {name} is listed twice")
        statements[name] = statement
    if len(statements) != int(match.group(1)):
        raise SpliceError(f"NETS says {match.group(1)} nets, {len(statements)} read")
    return text[:match.start()], match.group(1), statements, text[match.end():]


def vias(text):
    """Return the via definitions of a DEF by name."""
    match = re.search(r"^VIAS (\d+) ;\n(.*?)^END VIAS\n", text, re.S | re.M)
    if not match:
        return {}, None
    found = {statement.split()[1]: statement for statement in re.findall(r"^\s*- .*?;\s*$", match.group(2), re.S | re.M)}
    return found, match


def connections(statement):
    """Return the pins of a net statement, without its wiring."""
    head = re.split(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)", statement)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description="Replace the wiring of some nets of a DEF by that of another DEF.")
    parser.add_argument("--base", required=True, help="DEF whose other nets keep their wiring")
    parser.add_argument("--routed", required=True, help="DEF that holds the new wiring of the nets")
    parser.add_argument("--nets", required=True, help="listing with a line 'net NAME' for each net to take")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        base = open(args.base).read()
        routed = open(args.routed).read()
        names = [line.split()[1] for line in open(args.nets) if line.startswith("net ")]
        if not names:
            raise SpliceError(f"{args.nets} lists no net")
        head, count, base_nets, tail = sections(base)
        _, _, routed_nets, _ = sections(routed)

        # Take each listed net's statement, on the same pins
        for name in names:
            if name not in base_nets or name not in routed_nets:
                raise SpliceError(f"net {name} is missing from {args.base if name not in base_nets else args.routed}")
            if connections(base_nets[name]) != connections(routed_nets[name]):
                raise SpliceError(f"net {name} has other pins in {args.routed}")
            if "+ ROUTED" not in routed_nets[name]:
                raise SpliceError(f"net {name} has no wiring in {args.routed}")
            base_nets[name] = routed_nets[name]

        # Add the vias that the new wiring brought
        base_vias, base_match = vias(base)
        routed_vias, _ = vias(routed)
        used = set()
        for name in names:
            used.update(re.findall(r"\)\s+(\S+)", routed_nets[name]))
        added = [via for via in sorted(used & set(routed_vias)) if via not in base_vias]
        for via in added:
            if base_match is None:
                raise SpliceError(f"{args.base} has no VIAS section for {via}")
        if added:
            start, end = base_match.span()
            body = base_match.group(2) + "".join(routed_vias[via] + "\n" for via in added)
            section = f"VIAS {len(base_vias) + len(added)} ;\n{body}END VIAS\n"
            if end > len(head):
                raise SpliceError("the VIAS section follows NETS")
            head = head[:start] + section + head[end:]
        text = head + f"NETS {count} ;\n" + "".join(statement + "\n" for statement in base_nets.values()) + \
            "END NETS\n" + tail
    except (OSError, SpliceError) as error:
        print(f"splice: FAIL, {error}", file=sys.stderr)
        return 1

    with open(args.out, "w") as out:
        out.write(text)
    print(f"splice: {len(names)} nets taken from {args.routed}, {len(added)} vias added, {args.out} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
