#!/usr/bin/env python3
# =============================================================================
# ldpc_col_pairs.py    Register equality checks for the column register miter
# =============================================================================

import argparse
import json
import re
import sys

FROZEN = "u_frozen."
MUTANT = "u_mutant."


def public_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if name.startswith("$") or net.get("hide_name", 0):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, index))
    return names


def skipped(name, skips):
    return any(name == skip or name.startswith(skip + "[") for skip in skips)


def bit_ref(name, index):
    return f"\\{name} [{index}]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True)
    parser.add_argument("--rtlil", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--skip", nargs="*", default=[])
    parser.add_argument("--own", nargs="*", default=[], help="registers of the checker itself")
    parser.add_argument("--busy", nargs="*", default=[],
                        help="units whose registers are compared only while checking_busy is high")
    args = parser.parse_args()

    with open(args.json) as handle:
        module = json.load(handle)["modules"][args.top]
    names = public_names(module)

    # Bits that some cell reads
    read_bits = set()
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) != "output":
                read_bits.update(b for b in bits if isinstance(b, int))

    # Register bits of each copy
    groups = {}
    busy_names = set()
    starts = {}
    mutant_bits = set()
    for cell_name, cell in module["cells"].items():
        if "dff" not in cell["type"] and cell["type"] != "$ff":
            continue
        for bit in cell["connections"]["Q"]:
            if not isinstance(bit, int):
                continue
            frozen = sorted(n for n in names.get(bit, []) if n[0].startswith(FROZEN))
            mutant = sorted(n for n in names.get(bit, []) if n[0].startswith(MUTANT))
            if mutant and not frozen:
                mutant_bits.add(bit)
                continue
            if not frozen:
                # A register that nothing reads is left out of the pairs
                own = ["first"] + args.own
                if bit not in read_bits or any(n[0] in own for n in names.get(bit, [])):
                    continue
                sys.exit(f"ldpc_col_pairs: register bit {bit} of {cell_name} has no name in either copy")
            local = [(n[len(FROZEN):], i) for n, i in frozen]
            # Variables of unnamed blocks are written before they are read
            if bit not in read_bits and all(".$" in n for n, _ in local):
                continue
            name, index = local[0]
            if any(skipped(n, args.skip) for n, _ in local):
                starts.setdefault(name, set()).add(index)
                continue
            groups.setdefault(name, set()).add(index)
            # The unit is the one whose process holds the register
            owner = cell_name.split(FROZEN, 1)[-1]
            if any(owner.startswith(unit + ".") for unit in args.busy):
                busy_names.add(name)

    if set(groups) & set(starts):
        sys.exit("ldpc_col_pairs: a register is both paired and left to the checker")

    # Mutant bits must all be paired or skipped
    paired = set()
    for name, indices in list(groups.items()) + list(starts.items()):
        partner = module["netnames"].get(MUTANT + name)
        if partner is None:
            sys.exit(f"ldpc_col_pairs: {MUTANT + name} is missing")
        for index in indices:
            paired.add(partner["bits"][index])
    for bit in mutant_bits - paired:
        local = [(n[len(MUTANT):], i) for n, i in names.get(bit, []) if n.startswith(MUTANT)]
        if bit not in read_bits and all(".$" in n for n, _ in local):
            continue
        if not any(skipped(n, args.skip) for n, _ in local):
            sys.exit(f"ldpc_col_pairs: mutant register bit {local[0]} has no partner")

    # Equality cells, assumed in the first cycle and asserted after it. The
    # registers left to the checker are only assumed equal at the start.
    lines = []
    everything = dict(groups)
    everything.update(starts)
    for number, name in enumerate(sorted(everything)):
        indices = sorted(everything[name], reverse=True)
        width = len(indices)
        frozen = " ".join(bit_ref(FROZEN + name, i) for i in indices)
        mutant = " ".join(bit_ref(MUTANT + name, i) for i in indices)
        label = re.sub(r"[^A-Za-z0-9_]", "_", name)
        lines += [
            f"  wire $pair_equal_{number}",
            f"  cell $eq $pair_compare_{number}",
            "    parameter \\A_SIGNED 0",
            "    parameter \\B_SIGNED 0",
            f"    parameter \\A_WIDTH {width}",
            f"    parameter \\B_WIDTH {width}",
            "    parameter \\Y_WIDTH 1",
            f"    connect \\A {{ {frozen} }}",
            f"    connect \\B {{ {mutant} }}",
            f"    connect \\Y $pair_equal_{number}",
            "  end",
        ]
        if name in groups:
            enable = "\\checking_busy" if name in busy_names else "\\checking"
            lines += [
                f"  attribute \\src \"register {name}\"",
                f"  cell $assert \\pair_{label}",
                f"    connect \\A $pair_equal_{number}",
                f"    connect \\EN {enable}",
                "  end",
            ]
        lines += [
            f"  cell $assume \\pair_{label}_start",
            f"    connect \\A $pair_equal_{number}",
            "    connect \\EN \\first",
            "  end",
        ]

    with open(args.rtlil) as handle:
        text = handle.read()
    start = text.index(f"module \\{args.top}\n")
    end = text.index("\nend\n", start)
    text = text[:end] + "\n" + "\n".join(lines) + text[end:]
    with open(args.out, "w") as handle:
        handle.write(text)

    print(f"ldpc_col_pairs: {len(groups)} registers paired, {len(starts)} left to the checker: "
          + " ".join(sorted(starts)))


if __name__ == "__main__":
    main()
