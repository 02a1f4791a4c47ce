# ----------------------------------------------------------------------------
# vt_pairs.py  Footprint check of the threshold flavour pairs
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("lef_dir", type=Path)
parser.add_argument("result", type=Path)
parser.add_argument("--lef", action="append", default=[], metavar="TAG=FILE",
                    help="read this file for a flavour in place of the kit's")
arguments = parser.parse_args()

# Flavours from the lowest threshold up, and the swaps allowed between them
TAGS = ("SL", "L", "R")
PAIRS = (("SL", "L"), ("SL", "R"), ("L", "R"))
IMPLANTS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R)$")

lef_files = {tag: arguments.lef_dir / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in TAGS}
for item in arguments.lef:
    tag, _, path = item.partition("=")
    if tag not in lef_files:
        sys.exit(f"vt_pairs: unknown flavour {tag} in --lef {item}")
    lef_files[tag] = Path(path)


def fail(path, number, message):
    sys.exit(f"vt_pairs: {path}:{number}: {message}")


# ----------------------------------------------------------------------------
# LEF reader
# ----------------------------------------------------------------------------

# Each macro becomes a dict of fields: SIZE, CLASS, ORIGIN, SYMMETRY, SITE,
# one entry per pin and OBS, each shape list sorted so that rect order is free.
# The implant layers of OBS are named by their flavour and kept apart, so that
# they can be matched against the flavour of their own macro.
def read_lef(path, tag):
    macros = {}
    macro = None
    section = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if macro is None:
                if keyword == "MACRO":
                    name = words[1]
                    if name in macros:
                        fail(path, number, f"macro {name} given twice")
                    macro = {"name": name, "shapes": {}, "implants": []}
                continue
            if keyword == "END" and section is None:
                if len(words) < 2 or words[1] != macro["name"]:
                    fail(path, number, f"END of {macro['name']} expected")
                if "SIZE" not in macro:
                    fail(path, number, f"{macro['name']} has no SIZE")
                for key in macro["shapes"]:
                    macro["shapes"][key].sort()
                macro["implants"].sort()
                macros[macro["name"]] = macro
                macro = None
                continue
            if section is None:
                if keyword == "SIZE":
                    if len(words) != 4 or words[2] != "BY":
                        fail(path, number, "SIZE w BY h expected")
                    macro["SIZE"] = (float(words[1]), float(words[3]))
                elif keyword in ("CLASS", "SYMMETRY", "SITE"):
                    macro[keyword] = " ".join(words[1:])
                elif keyword == "ORIGIN":
                    macro[keyword] = tuple(float(value) for value in words[1:3])
                elif keyword == "FOREIGN":
                    macro[keyword] = tuple(float(value) for value in words[2:4])
                elif keyword == "PIN":
                    section = f"pin {words[1]}"
                    macro["shapes"][section] = []
                    layer = None
                elif keyword == "OBS":
                    section = "obstruction"
                    macro["shapes"].setdefault(section, [])
                    layer = None
                else:
                    fail(path, number, f"unknown macro field {keyword} in {macro['name']}")
                continue
            if keyword == "END":
                if len(words) == 1 and section.startswith("pin"):
                    continue
                section = None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if layer is None or len(words) != 5:
                    fail(path, number, "RECT without a layer or with other than four values")
                rect = tuple(round(float(value), 4) for value in words[1:5])
                match = re.fullmatch(r"(SLVT|LVT|RVT)([NP])", layer)
                if match and section == "obstruction":
                    if match.group(1) != IMPLANTS[tag]:
                        fail(path, number, f"{macro['name']} carries the {match.group(1)} implant")
                    macro["implants"].append((match.group(2), rect))
                else:
                    macro["shapes"][section].append((layer, rect))
            elif keyword in ("DIRECTION", "USE", "SHAPE"):
                macro["shapes"][section].append((keyword, words[1]))
            elif keyword not in ("PORT", "ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                fail(path, number, f"unknown field {keyword} in {section} of {macro['name']}")
    if macro is not None:
        fail(path, "end", f"{macro['name']} is not closed")
    if not macros:
        fail(path, "end", "no macro")
    return macros


# ----------------------------------------------------------------------------
# Pairs
# ----------------------------------------------------------------------------

libraries = {}
for tag in TAGS:
    libraries[tag] = {}
    for name, macro in read_lef(lef_files[tag], tag).items():
        match = SUFFIX.match(name)
        if match is None or match.group(2) != tag:
            sys.exit(f"vt_pairs: {lef_files[tag]}: {name} is no {tag} cell")
        libraries[tag][match.group(1)] = macro


def differences(low, high):
    fields = []
    for key in ("SIZE", "CLASS", "ORIGIN", "FOREIGN", "SYMMETRY", "SITE"):
        if low.get(key) != high.get(key):
            fields.append(key.lower())
    for key in sorted(set(low["shapes"]) | set(high["shapes"])):
        if low["shapes"].get(key) != high["shapes"].get(key):
            fields.append(key.replace(" ", "_"))
    if low["implants"] != high["implants"]:
        fields.append("implant")
    return fields


lines = []
unequal = []
equal_count = 0
for low, high in PAIRS:
    for base in sorted(set(libraries[low]) | set(libraries[high])):
        low_name = f"{base}_ASAP7_75t_{low}"
        high_name = f"{base}_ASAP7_75t_{high}"
        if base not in libraries[low] or base not in libraries[high]:
            verdict = "missing " + (low_name if base not in libraries[low] else high_name)
        else:
            fields = differences(libraries[low][base], libraries[high][base])
            verdict = "differs " + ",".join(fields) if fields else "equal"
        if verdict == "equal":
            equal_count += 1
        else:
            unequal.append(f"{low_name} -> {high_name}: {verdict}")
        lines.append(f"{low_name:34s} {high_name:34s} {verdict}")

arguments.result.parent.mkdir(parents=True, exist_ok=True)
with open(arguments.result, "w") as handle:
    handle.write("# Generated by flow/vt_pairs.py from " + " ".join(str(lef_files[tag]) for tag in TAGS) + "\n")
    handle.write("\n".join(lines) + "\n")

print(f"vt_pairs: {equal_count} of {len(lines)} pairs equal, {len(unequal)} left out of the swap")
for line in unequal:
    print(f"vt_pairs: left out {line}")
if equal_count == 0:
    sys.exit("vt_pairs: no pair is equal")
