# ----------------------------------------------------------------------------
# flat_spef.py: a partition's SPEF for the flat sessions, coupling grounded
# ----------------------------------------------------------------------------
#   python3 scripts/flat_spef.py [--early] IN.spef OUT.spef
#
# OpenSTA grounds every coupling capacitor on the node of the net that lists
# it, at a factor of 1, when it reads a SPEF alone, which is how each level
# and sign-off time a partition. Read with -path into the flat hierarchy, it
# drops each coupling capacitor that has a partition port on one side: the
# partition's share of the wire on u_pass0/dn_blk_data[97] fell from 21.9 fF
# to 3.5 fF there. This script writes each coupling capacitor
# as the ground capacitor that the single read makes of it, so that the flat
# sessions time the partition's wires as the partition does. Every other
# line is copied unchanged.
#
# With --early each coupling capacitor is left out instead, its early bound
# for hold (a neighbour switching the same way, a factor of 0), for a flat
# session that reads the top's SPEF with -coupling_reduction_factor 0 too.
#
# A line that cannot be read, a coupling capacitor with no node or two nodes
# on the net that lists it, or a file without nets stops the script with an
# error, and no output is written.

import os
import sys


class Unreadable(Exception):
    pass


def fail(message):
    raise Unreadable(message)


def convert(source, target, early=False):
    counts = {"nets": 0, "coupling": 0, "ground": 0}
    section = None
    net = None
    members = set()
    temporary = f"{target}.{os.getpid()}.part"
    with open(source) as reader, open(temporary, "w") as writer:
        for number, line in enumerate(reader, 1):
            fields = line.split()
            if not fields:
                writer.write(line)
                continue
            keyword = fields[0]
            if keyword == "*D_NET":
                if len(fields) != 3:
                    fail(f"{source}:{number}: cannot read '{line.rstrip()}'")
                net = fields[1]
                members = set()
                section = "net"
                counts["nets"] += 1
            elif keyword == "*CONN":
                section = "conn"
            elif keyword == "*CAP":
                section = "cap"
            elif keyword in ("*RES", "*INDUC"):
                section = "res"
            elif keyword == "*END":
                section = None
                net = None
            elif section == "conn" and keyword in ("*P", "*I"):
                if len(fields) < 3:
                    fail(f"{source}:{number}: cannot read '{line.rstrip()}'")
                members.add(fields[1])
            elif section == "cap":
                if len(fields) == 3:
                    counts["ground"] += 1
                elif len(fields) == 4:
                    index, first, second, value = fields
                    own = [node for node in (first, second)
                           if node in members or node.startswith(net + ":")]
                    if len(own) != 1:
                        fail(f"{source}:{number}: coupling capacitor with "
                             f"{len(own)} nodes on net {net}: '{line.rstrip()}'")
                    line = "" if early else f"{index} {own[0]} {value}\n"
                    counts["coupling"] += 1
                else:
                    fail(f"{source}:{number}: cannot read '{line.rstrip()}'")
            writer.write(line)
    if section is not None:
        fail(f"{source}: the file ends inside net {net}")
    if counts["nets"] == 0:
        fail(f"{source} holds no nets")
    os.replace(temporary, target)
    print(f"flat_spef: {source}: {counts['nets']} nets, {counts['coupling']} "
          f"coupling capacitors {'left out' if early else 'grounded'}, "
          f"{counts['ground']} ground capacitors kept, written to {target}")


def main():
    arguments = sys.argv[1:]
    early = arguments[:1] == ["--early"]
    if early:
        arguments = arguments[1:]
    if len(arguments) != 2:
        fail("usage: flat_spef.py [--early] IN.spef OUT.spef")
    if not os.path.isfile(arguments[0]):
        fail(f"{arguments[0]} does not exist")
    try:
        convert(arguments[0], arguments[1], early)
    finally:
        temporary = f"{arguments[1]}.{os.getpid()}.part"
        if os.path.exists(temporary):
            os.remove(temporary)


if __name__ == "__main__":
    try:
        main()
    except Unreadable as error:
        sys.stderr.write(f"flat_spef: FAIL {error}\n")
        sys.exit(1)
