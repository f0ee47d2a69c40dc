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


def connections(statement, leave_out=()):
    """Return the pins of a net statement, without its wiring and without pins of the cells left out."""
    head = re.split(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)", statement)[0]
    return sorted(pin for pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if pin[0] not in leave_out)


def components(text):
    """Return the span of the COMPONENTS section and its statements by name."""
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS\n", text, re.S | re.M)
    if not match:
        raise SpliceError("no COMPONENTS section")
    found = {}
    for statement in re.findall(r"^\s*- .*?;\s*$", match.group(2), re.S | re.M):
        found[statement.split()[1]] = statement
    return match, found


FILL = re.compile(r"^sg13g2_(fill|decap)_(\d+)$")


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
        # Take the router's antenna diodes, and the fillers that it moved to make room for them, as fill cells
        base_match, base_cells = components(base)
        _, routed_cells = components(routed)
        removed = [name for name in base_cells if name not in routed_cells]
        added = [name for name in routed_cells if name not in base_cells]
        for name in removed:
            if not FILL.match(base_cells[name].split()[2]):
                raise SpliceError(f"cell {name} of {args.base} is missing from {args.routed}")
        diodes = set()
        for name in added:
            master = routed_cells[name].split()[2]
            fill = FILL.match(master)
            if fill:
                routed_cells[name] = routed_cells[name].replace(master, f"sg13g2_fill_{fill.group(2)}", 1)
            elif master == "sg13g2_antennanp":
                diodes.add(name)
            else:
                raise SpliceError(f"cell {name} ({master}) of {args.routed} is not in {args.base}")
        kept = [base_cells[name] for name in base_cells if name in routed_cells] + [routed_cells[name] for name in added]
        section = f"COMPONENTS {len(kept)} ;\n" + "".join(statement + "\n" for statement in kept) + "END COMPONENTS\n"
        base = base[:base_match.start()] + section + base[base_match.end():]

        head, count, base_nets, tail = sections(base)
        _, _, routed_nets, _ = sections(routed)

        # Take each listed net's statement, on the same pins
        for name in names:
            if name not in base_nets or name not in routed_nets:
                raise SpliceError(f"net {name} is missing from {args.base if name not in base_nets else args.routed}")
            if connections(base_nets[name]) != connections(routed_nets[name], diodes):
                raise SpliceError(f"net {name} has other pins in {args.routed}")
            # A net left with one pin, such as a tie that the change no longer reads, needs no wiring
            if "+ ROUTED" not in routed_nets[name] and len(connections(routed_nets[name], diodes)) > 1:
                raise SpliceError(f"net {name} has no wiring in {args.routed}")
            base_nets[name] = routed_nets[name]

        # Add the vias that the new wiring brought
        base_vias, base_match = vias(base)
        routed_vias, _ = vias(routed)
        used = set()
        for name in names:
            used.update(re.findall(r"\)\s+(\S+)", routed_nets[name]))
        vias_added = [via for via in sorted(used & set(routed_vias)) if via not in base_vias]
        for via in vias_added:
            if base_match is None:
                raise SpliceError(f"{args.base} has no VIAS section for {via}")
        if vias_added:
            start, end = base_match.span()
            body = base_match.group(2) + "".join(routed_vias[via] + "\n" for via in vias_added)
            section = f"VIAS {len(base_vias) + len(vias_added)} ;\n{body}END VIAS\n"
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
    print(f"splice: {len(names)} nets taken from {args.routed}, {len(diodes)} antenna diodes, "
          f"{len(removed)} fillers removed and {len(added) - len(diodes)} put back, {len(vias_added)} vias added, "
          f"{args.out} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
