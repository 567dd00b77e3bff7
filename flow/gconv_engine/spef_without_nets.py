"""Copy of a SPEF without some nets: spef_without_nets.py SPEF NAMES OUT.

NAMES lists one net name a line, as the database gives them. Names are
compared without backslashes, since the SPEF escapes characters that the
database may not. A listed net that the SPEF lacks, such as one that a
repair made after the extraction, is counted and left as it is.
"""
import sys


def plain(name):
    return name.replace("\\", "")


def main(spef_path, names_path, out_path):
    with open(names_path) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    name_map = {}
    found = set()
    skipping = False
    section = None
    with open(spef_path) as spef, open(out_path, "w") as out:
        for line in spef:
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                section = None
            elif section == "map" and line.startswith("*"):
                fields = line.split(None, 1)
                if len(fields) == 2:
                    name_map[fields[0]] = plain(fields[1].strip())
            if line.startswith("*D_NET"):
                reference = line.split()[1]
                name = name_map.get(reference, plain(reference))
                if name in wanted:
                    found.add(name)
                    skipping = True
                    continue
            out.write(line)
    print(f"spef_without_nets: {len(found)} of {len(wanted)} nets left out of {out_path}, "
          f"{len(wanted) - len(found)} not in {spef_path}")
    if not name_map:
        print(f"spef_without_nets: no name map in {spef_path}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
