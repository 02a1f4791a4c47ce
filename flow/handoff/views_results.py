# ----------------------------------------------------------------------------
# views_results.py  Scan and BIST results read back
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

CHAINS = 16
MACROS = 10

parser = argparse.ArgumentParser(description="Scan and BIST results read back")
parser.add_argument("--scan", help="scan shift result")
parser.add_argument("--chains", help="chain list of the flow")
parser.add_argument("--bist", help="BIST result")
arguments = parser.parse_args()
problems = []
summaries = []


def rows(path):
    lines = Path(path).read_text().splitlines()
    if lines[-1:] != ["# result PASS"]:
        problems.append(f"{path} does not end in '# result PASS'")
    return lines, [line.split() for line in lines if line.strip() and not line.startswith("#")]


# ----------------------------------------------------------------------------
# Scan: every chain against the chain list
# ----------------------------------------------------------------------------

if arguments.scan:
    listed = {index: [] for index in range(CHAINS)}
    for line in Path(arguments.chains).read_text().splitlines():
        fields = line.split()
        if fields and not line.startswith("#") and fields[2] == "flop":
            listed[int(fields[0])].append(fields[3])
    _, table = rows(arguments.scan)
    if [int(fields[0]) for fields in table] != list(range(CHAINS)):
        problems.append(f"{arguments.scan} lists chains {[fields[0] for fields in table]}")
    for fields in table:
        index, flops, verdict, first, last = int(fields[0]), int(fields[1]), fields[3], fields[4], fields[5]
        flops_listed = listed.get(index, [])
        if (flops, first, last) != (len(flops_listed), flops_listed[0], flops_listed[-1]):
            problems.append(f"chain {index}: {flops} flops from {first} to {last}, chain list {len(flops_listed)} "
                            f"from {flops_listed[0]} to {flops_listed[-1]}")
        if verdict != "PASS":
            problems.append(f"chain {index}: {verdict}")
    lengths = [int(fields[1]) for fields in table]
    summaries.append(f"{len(table)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops pass")

# ----------------------------------------------------------------------------
# BIST: every macro passes and the injected fault is flagged
# ----------------------------------------------------------------------------

if arguments.bist:
    lines, table = rows(arguments.bist)
    if len(table) != MACROS or any(fields[-1] != "PASS" for fields in table):
        problems.append(f"{arguments.bist}: {sum(1 for fields in table if fields[-1] == 'PASS')} of {len(table)} "
                        f"macros pass, against {MACROS}")
    fault = [line for line in lines if line.startswith("# injected fault:")]
    if len(fault) != 1 or not fault[0].endswith(", flagged"):
        problems.append(f"{arguments.bist}: injected fault not flagged ({fault})")
    summaries.append(f"{len(table)} macros pass; {fault[0][2:] if fault else 'no injected fault'}")

for problem in problems:
    print(f"views_results: FAIL {problem}")
if problems or not summaries:
    sys.exit(1)
print(f"views_results: PASS {'; '.join(summaries)}")
