# ----------------------------------------------------------------------------
# bump_sites.py  Supply bump sites over the die, from the settings of pdn.tcl
# ----------------------------------------------------------------------------

import math
import re
from pathlib import Path

SETTINGS = Path(__file__).parent / "pdn.tcl"

# How the two rails share the sites, in words for generated files
RULE = "VDD takes the sites whose column and row add up to an even number, VSS the others."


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
    """Each bump as (rail, x, y) in um. Both rails share one array of the pitch,
    alternating along its rows and columns."""
    pitch, pad = settings()
    result = []
    for column, x in enumerate(centres(width, pitch, pad)):
        for row, y in enumerate(centres(height, pitch, pad)):
            result.append(("VDD" if (column + row) % 2 == 0 else "VSS", x, y))
    return result
