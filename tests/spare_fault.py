#!/usr/bin/env python3
# =============================================================================
# spare_fault.py    Faulty copy of a database with spare cells
# =============================================================================

import argparse
import os
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a database with one spare cell spoiled, "
                                                 "as a bad input for the spare checks.")
    parser.add_argument("--odb", required=True, help="database with spare cells")
    parser.add_argument("--out", required=True, help="faulty copy")
    parser.add_argument("--fault", required=True, choices=("pin", "move", "remove", "load"),
                        help="pin: a spare flop pin onto another net; move: a spare one site east; "
                             "remove: a spare deleted; load: the input of a cell outside the islands "
                             "onto the spare's first tie net")
    parser.add_argument("--instance", help="spare to spoil (default: the first spare flop)")
    parser.add_argument("--pin", default="SCE", help="flop pin for --fault pin")
    parser.add_argument("--port", default="scan_en", help="the pin joins this port's net for --fault pin")
    parser.add_argument("--load", help="cell/pin for --fault load")
    args = parser.parse_args()

    if odb is None:
        command = ["openroad", "-no_init", "-no_splash", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
        sys.exit(subprocess.run(command).returncode)

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()

    if args.instance:
        inst = block.findInst(args.instance)
    else:
        flops = sorted((i for i in block.getInsts()
                        if i.getName().startswith("spare_") and i.getMaster().findMTerm("SCD") is not None),
                       key=lambda i: i.getName())
        inst = flops[0] if flops else None
    if inst is None:
        sys.exit(f"spare_fault: no spare {args.instance or 'flop'} in {args.odb}")
    name = inst.getName()
    inst.setDoNotTouch(False)

    if args.fault == "pin":
        iterm = inst.findITerm(args.pin)
        bterm = block.findBTerm(args.port)
        if iterm is None or bterm is None or bterm.getNet() is None:
            sys.exit(f"spare_fault: no pin {name}/{args.pin} or no net on port {args.port}")
        old = iterm.getNet()
        iterm.disconnect()
        iterm.connect(bterm.getNet())
        print(f"spare_fault: {name}/{args.pin} moved from {old.getName() if old else 'no net'} "
              f"to {bterm.getNet().getName()}")
    elif args.fault == "move":
        x, y = inst.getLocation()
        site = block.getRows()[0].getSite().getWidth()
        inst.setLocation(x + site, y)
        print(f"spare_fault: {name} moved from ({x}, {y}) to ({x + site}, {y}) in database units")
    elif args.fault == "remove":
        odb.dbInst_destroy(inst)
        print(f"spare_fault: {name} removed")
    else:
        ties = [iterm.getNet() for iterm in inst.getITerms()
                if iterm.isInputSignal() and iterm.getNet() is not None]
        cell, _, pin = (args.load or "").rpartition("/")
        load = block.findInst(cell)
        iterm = load.findITerm(pin) if load is not None else None
        if not ties or iterm is None:
            sys.exit(f"spare_fault: no tie net on {name} or no pin {args.load}")
        old = iterm.getNet()
        iterm.disconnect()
        iterm.connect(ties[0])
        print(f"spare_fault: {args.load} moved from {old.getName() if old else 'no net'} to {ties[0].getName()}")

    odb.write_db(database, args.out)


if __name__ == "__main__":
    main()
