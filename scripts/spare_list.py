# =============================================================================
# spare_list.py    Spare list reader for the layout checks
# =============================================================================

import os
import re

NAME = re.compile(r"^spare_(i\d+)_([a-z0-9]+)_(\d+)$")
REGIONS = ("registers", "scheduler", "other")

# Tie level of each input of a spare flop
FLOP_TIES = {"CLK": "low", "D": "low", "SCD": "low", "SCE": "low", "RESET_B": "high"}
TIE_CELLS = {"sg13g2_tielo": ("L_LO", "low"), "sg13g2_tiehi": ("L_HI", "high")}


class SpareError(Exception):
    pass


def read(path):
    entries = {}
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        where = f"{path}:{number}"
        if len(fields) != 6:
            raise SpareError(f"{where}: {len(fields)} columns, wants instance master island region x_um y_um")
        name, master, island, region, x, y = fields
        match = NAME.match(name)
        if match is None or match.group(1) != island:
            raise SpareError(f"{where}: {name} is not named spare_{island}_<kind>_<k>")
        if region not in REGIONS:
            raise SpareError(f"{where}: region {region} is none of {', '.join(REGIONS)}")
        try:
            place = (float(x), float(y))
        except ValueError:
            raise SpareError(f"{where}: place ({x}, {y}) is not a number")
        if name in entries:
            raise SpareError(f"{where}: {name} is listed twice")
        entries[name] = {"master": master, "island": island, "kind": match.group(2), "region": region,
                         "place": place}
    return entries


# A database without spares needs no list, and one with spares must have it
def load(path, instance_names):
    if path and os.path.isfile(path):
        return read(path)
    named = sorted(name for name in instance_names if name.startswith("spare_"))
    if named:
        raise SpareError(f"{len(named)} cells are named spare_* (e.g. {named[0]}), but there is no spare list "
                         f"{path or '(none given)'}")
    return {}
