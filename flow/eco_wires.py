"""Compares the routing of every signal net in two DEF files of the routed
database, before and after the ECO, and counts the nets whose wires changed
apart from the nets that the ECO routed again on purpose."""
import re
import sys


def read(path):
    """{net: its routing text} from the NETS section; '' for an unrouted net."""
    nets = {}
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        raise SystemExit(f"{path}: no NETS section")
    for entry in match.group(1).split(";\n"):
        entry = entry.strip()
        if not entry:
            continue
        head = re.match(r"-\s+(\S+)", entry)
        if not head:
            raise SystemExit(f"{path}: unreadable net entry: {entry[:80]!r}")
        routed = entry.find("+ ROUTED")
        nets[head.group(1)] = " ".join(entry[routed:].split()) if routed >= 0 else ""
    if not nets:
        raise SystemExit(f"{path}: no nets")
    return nets


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: eco_wires.py BEFORE.def AFTER.def TOUCHED_NETS.txt")
    before, after = read(sys.argv[1]), read(sys.argv[2])
    with open(sys.argv[3]) as handle:
        touched = {line.strip() for line in handle if line.strip()}
    if not touched:
        raise SystemExit(f"{sys.argv[3]}: no touched nets")
    kept = [name for name in before if name in after and name not in touched]
    changed = [name for name in kept if before[name] != after[name]]
    new = [name for name in after if name not in before]
    gone = [name for name in before if name not in after]
    print(f"figure eco wires: {len(touched)} nets routed again on purpose, "
          f"{len(changed)} of {len(kept)} other nets with changed wires, "
          f"{len(new)} new nets, {len(gone)} nets removed")
    for name in changed[:10]:
        print(f"changed: {name}")


if __name__ == "__main__":
    main()
