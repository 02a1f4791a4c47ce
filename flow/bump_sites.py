# ----------------------------------------------------------------------------
# bump_sites.py  Supply bump sites over the die, from the settings of pdn.tcl
# ----------------------------------------------------------------------------

import math
import re
from pathlib import Path

SETTINGS = Path(__file__).parent / "pdn.tcl"

# How the two rails share the sites, in words for generated files
RULE = "VDD takes even sites in both axes, VSS odd ones."


def settings():
    """The bump pitch and pad size that flow/pdn.tcl lays its top straps for."""
    text = SETTINGS.read_text()
    values = []
    for name in ("bump_pitch", "bump_pad"):
        match = re.search(rf"^set {name}\s+([0-9.]+)", text, re.M)
        if not match:
            raise SystemExit(f"bump_sites: no '{name}' setting in {SETTINGS}")
        values.append(float(match.group(1)))
    return tuple(values)


def centres(length, pitch, pad):
    """Site centres along a die edge of this length: as many as hold a whole pad, centred."""
    count = math.floor((length - pad) / pitch) + 1
    first = (length - pitch * (count - 1)) / 2
    return [first + pitch * index for index in range(count)]


def sites(width, height):
    """Each bump as (rail, x, y) in um. Each rail's bumps sit on a grid of twice
    the pitch, VSS offset by one pitch in x and y from VDD."""
    pitch, pad = settings()
    result = []
    for column, x in enumerate(centres(width, pitch, pad)):
        for row, y in enumerate(centres(height, pitch, pad)):
            if column % 2 == 0 and row % 2 == 0:
                result.append(("VDD", x, y))
            elif column % 2 == 1 and row % 2 == 1:
                result.append(("VSS", x, y))
    return result
