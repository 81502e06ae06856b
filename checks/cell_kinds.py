import re
import sys

# kinds by instance name, then by master; the first match wins
NAME_KINDS = [
    ("port buffers", r"(input|output)[0-9]+|ref_clk_port_buffer"),
    ("hold buffers", r"(slice_)?hold[0-9]+"),
    ("clock tree", r"clkbuf_.*|clock_.*"),
    ("repeaters", r"(rebuffer|load_slew|slew_repeater|wire|split|max_length|max_cap)[0-9]+"),
    ("logic, restructured by repair", r"remap[0-9]+"),
]
MASTER_KINDS = [
    ("physical", r"(TAPCELL|FILLER|DECAP).*"),
    ("ties", r"TIE(HI|LO).*"),
]
ORDER = ["logic", "logic, restructured by repair", "clock tree", "repeaters", "hold buffers", "port buffers", "ties"]


def kind_of(name, master, blocks):
    if master in blocks:
        return "block"
    for kind, pattern in MASTER_KINDS:
        if re.fullmatch(pattern, master):
            return kind
    base = name.split("/")[-1]
    for kind, pattern in NAME_KINDS:
        if re.fullmatch(pattern, base):
            return kind
    return "logic"


def count(path, blocks):
    counts = {}
    declared = None
    seen = 0
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                fields = line.split()
                kind = kind_of(fields[1], fields[2], blocks)
                counts[kind] = counts.get(kind, 0) + 1
                seen += 1
    if declared is None or seen != declared:
        sys.exit(f"{path}: {seen} components read, {declared} declared")
    return counts


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: cell_kinds.py PLACED_DEF ROUTED_DEF [BLOCK_MASTER ...]")
    blocks = set(sys.argv[3:]) or {"wae_slice", "wae_pll"}
    stages = [("placed", count(sys.argv[1], blocks)), ("routed", count(sys.argv[2], blocks))]
    print(f"{'kind':32s} {'placed':>9s} {'routed':>9s}")
    for kind in ORDER:
        print(f"{kind:32s} {stages[0][1].get(kind, 0):9d} {stages[1][1].get(kind, 0):9d}")
    totals = [sum(counts.get(kind, 0) for kind in ORDER) for _, counts in stages]
    print(f"{'total, own cells':32s} {totals[0]:9d} {totals[1]:9d}")
    for kind in ("physical", "block"):
        print(f"{kind + ', not counted':32s} {stages[0][1].get(kind, 0):9d} {stages[1][1].get(kind, 0):9d}")


main()
