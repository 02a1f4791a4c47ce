# ----------------------------------------------------------------------------
# targets.py  Utilization, threshold voltage, clock tree and latency targets
# ----------------------------------------------------------------------------

import argparse
import glob
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import odb
import openroad

ROOT = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_LIBERTY = FLOW_HOME / "platforms/asap7/lib/NLDM"
SET_RC = FLOW_HOME / "platforms/asap7/setRC.tcl"
FLOW_SETTINGS = ROOT / "flow/backend.tcl"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTILIZATION_PCT = 53.0
UTILIZATION_BAND_PCT = 1.0
SLVT_SHARE_PCT = 35.0
LATENCY_CYCLES = 96

CLOCK_PERIODS_PS = {"clk": 943.0, "ring_clk": 8000.0, "tck": 40000.0}

# Every register within 5% of the period either side of the mean, the share that sign-off gives port registers on
# ASAP7, so the spread between the earliest and the latest register is at most 10%
SKEW_SHARE = 0.10

# Insertion delay under half a period keeps every register's edge in the half cycle of the source edge, as the
# port budgets and the falling-edge tap_tdo assume
INSERTION_SHARE = 0.5

CORNERS = {"slow": "SS", "fast": "FF"}
VT_NAMES = ("RVT", "LVT", "SLVT")
LIBERTY_GROUPS = ("INVBUF_{vt}_{corner}_nldm_220122", "SIMPLE_{vt}_{corner}_nldm_211120",
                  "AO_{vt}_{corner}_nldm_211120", "OA_{vt}_{corner}_nldm_211120", "SEQ_{vt}_{corner}_nldm_220123")
MACROS = ("fakeram_256x128", "fakeram7_256x34")

# Leakage at SS of release 1.1, measured by vt_figures.tcl on the run 12
# database with the workload activity of run 12's ECO sign-off. The total and
# the standard cells must come to 60% of it. The macros' figure is reported
# only, since it comes from their typical-only Liberty and no swap reaches it.
RELEASE_LEAKAGE_MW = {"std_cell": 0.7395, "macro": 1.2890, "total": 2.0285}
LEAKAGE_BOUNDED = ("std_cell", "total")
LEAKAGE_SHARE = 0.60

# Setup endpoints within 10 and 30 ps of the swap's 40 ps guard at SS
SETUP_GUARD_PS = 40.0
ENDPOINT_BOUNDS_PS = (50, 70)
VT_FIGURES = ROOT / "tests/targets/vt_figures.tcl"
VT_FIGURES_TIMEOUT_S = 3600

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")

results = []


def target(name, value, limit, passed):
    shown = value if isinstance(value, str) else f"{value:.2f}"
    results.append(passed)
    print(f"TARGET {name} {shown} {limit} {'PASS' if passed else 'FAIL'}")


def missing(name, limit, reason):
    target(name, "none", limit, False)
    print(f"  {name}: {reason}")


# ----------------------------------------------------------------------------
# Placement figures from OpenDB
# ----------------------------------------------------------------------------

def load_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    return chip.getBlock() if chip else None


def utilization(block):
    """Standard cells, taps and macros over the core, fill and decap left out."""
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = (core.xMax() - core.xMin()) * (core.yMax() - core.yMin()) / dbu / dbu
    used = 0.0
    for instance in block.getInsts():
        master = instance.getMaster()
        if FILL.match(master.getName()):
            continue
        used += master.getWidth() * master.getHeight() / dbu / dbu
    return 100.0 * used / core_area if core_area > 0 else None


def vt_counts(block):
    """Standard cells of each threshold-voltage flavour, taps and fill left out."""
    counts = dict.fromkeys(VT_NAMES + ("other",), 0)
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock() or PHYSICAL_ONLY.match(master.getName()):
            continue
        suffix = master.getName().rsplit("_", 1)[-1]
        counts[{"R": "RVT", "L": "LVT", "SL": "SLVT"}.get(suffix, "other")] += 1
    return counts


# ----------------------------------------------------------------------------
# Clock tree figures from OpenSTA
# ----------------------------------------------------------------------------

def unpack_liberty(work):
    """The SS and FF views, unpacked once into the scratch area."""
    libraries = {}
    work.mkdir(parents=True, exist_ok=True)
    for corner, tag in CORNERS.items():
        files = []
        for vt in VT_NAMES:
            for group in LIBERTY_GROUPS:
                name = f"asap7sc7p5t_{group.format(vt=vt, corner=tag)}.lib"
                target_path = work / name
                if not target_path.exists():
                    packed = KIT_LIBERTY / f"{name}.gz"
                    if packed.exists():
                        with gzip.open(packed, "rb") as source, open(target_path, "wb") as sink:
                            shutil.copyfileobj(source, sink)
                    elif (KIT_LIBERTY / name).exists():
                        shutil.copy(KIT_LIBERTY / name, target_path)
                    else:
                        raise FileNotFoundError(f"no Liberty file {name} in {KIT_LIBERTY}")
                files.append(target_path)
        files += [KIT_LIBERTY / f"{macro}.lib" for macro in MACROS]
        libraries[corner] = files
    return libraries


def tcl(design, command):
    return design.evalTclString(command)


def clock_figures(odb_path, sdc, spef, work, threads):
    """Skew, largest and mean insertion delay and sink count of each clock at each corner, in ps."""
    libraries = unpack_liberty(work)
    tech = openroad.Tech()
    design = openroad.Design(tech)
    openroad.set_thread_count(threads)
    tcl(design, f"define_corners {' '.join(CORNERS)}")
    for corner, files in libraries.items():
        for path in files:
            tcl(design, f"read_liberty -corner {corner} {{{path}}}")
    tcl(design, f"read_db {{{odb_path}}}")
    tcl(design, f"source {{{SET_RC}}}")

    # Clock nets take the resistance and capacitance of the layer that the flow routes them on
    setting = re.search(r"^set clock_wire_layer\s+(\S+)", FLOW_SETTINGS.read_text(), re.M) if FLOW_SETTINGS.exists() else None
    if setting:
        tcl(design, f"set_wire_rc -clock -layer {setting.group(1)}")
        print(f"  clock wires estimated on {setting.group(1)}, as in {FLOW_SETTINGS.relative_to(ROOT)}")
    if spef:
        for corner in CORNERS:
            tcl(design, f"read_spef -corner {corner} {{{spef}}}")
    else:
        tcl(design, "estimate_parasitics -placement")

    # The SDC takes its port budgets from the mean arrival of a built tree
    tcl(design, "set ::clock_tree_built 1")
    tcl(design, f"cd {{{ROOT}}}")
    tcl(design, f"read_sdc {{{sdc}}}")
    tcl(design, "set_propagated_clock [all_clocks]")

    # Each register's clock arrival, midway between early and late, as the SDC's port budgets take it
    arrivals = tcl(design, """
        set found {}
        dict for {clock pins} [::clock_arrival::latencies] {
            dict for {pin corners} $pins {
                dict for {corner seconds} $corners {
                    lappend found [list $clock $corner $seconds]
                }
            }
        }
        join $found \\n
    """)
    latencies = {}
    for line in arrivals.splitlines():
        clock, corner, seconds = line.split()
        latencies.setdefault((clock, corner), []).append(float(seconds) * 1e12)

    figures = {}
    for key, values in latencies.items():
        figures[key] = (max(values) - min(values), max(values), sum(values) / len(values), len(values))
    return figures


# ----------------------------------------------------------------------------
# Leakage and near-critical endpoints at SS
# ----------------------------------------------------------------------------

def vt_figures(odb_path, spef, activity, result, threads):
    """Figures of one database from vt_figures.tcl in its own session; leakage only with an activity file."""
    environment = dict(os.environ, VT_FIGURES_ODB=str(odb_path), VT_FIGURES_SPEF=str(spef),
                       VT_FIGURES_ACTIVITY=str(activity or ""), VT_FIGURES_RESULT=str(result),
                       VT_FIGURES_BOUNDS_PS=" ".join(str(bound) for bound in ENDPOINT_BOUNDS_PS))
    result.parent.mkdir(parents=True, exist_ok=True)
    result.unlink(missing_ok=True)
    log = result.with_suffix(".log")
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(VT_FIGURES)]
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=VT_FIGURES_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"no result within {VT_FIGURES_TIMEOUT_S} s, see {log}")
    if status != 0 or not result.exists():
        raise RuntimeError(f"OpenROAD stopped with status {status}, see {log}")
    figures = {}
    for line in result.read_text().splitlines():
        name, value = line.split()
        figures[name] = float(value)
    return figures


# ----------------------------------------------------------------------------
# Latency from the last bench run
# ----------------------------------------------------------------------------

def bench_report(pattern):
    """The newest sign-off report in which the bench ran."""
    newest = None
    for path in glob.glob(str(ROOT / pattern)):
        try:
            data = json.loads(Path(path).read_text())
        except (OSError, ValueError):
            continue
        if "bench" not in data.get("checks", {}):
            continue
        if newest is None or os.path.getmtime(path) > newest[0]:
            newest = (os.path.getmtime(path), path, data)
    return newest


# ----------------------------------------------------------------------------
# Swap targets
# ----------------------------------------------------------------------------

def swap_figures(arguments, odb_path, block):
    spef = arguments.spef or odb_path.with_suffix(".spef")
    start = arguments.vt_start.resolve() if arguments.vt_start else None
    start_spef = start.with_suffix(".spef") if start else None
    work = arguments.work.resolve().parent / "vt"

    # A missing activity file fails the leakage figures, and the endpoints are still counted
    activity = arguments.activity.resolve() if arguments.activity else None
    activity_reason = None
    if activity is None:
        activity_reason = "no activity file given"
    elif not activity.exists():
        activity_reason = f"no activity file {activity}"
        activity = None
    print(f"  leakage and endpoints at SS, func mode; activity {arguments.activity}")

    reason = None
    if block is None:
        reason = f"no design in {odb_path}"
    elif not spef.exists():
        reason = f"no parasitics in {spef}"
    after = {}
    if reason is None:
        try:
            after = vt_figures(odb_path, spef.resolve(), activity, work / "after.txt", arguments.threads)
        except (RuntimeError, ValueError) as error:
            reason = f"vt_figures.tcl on {odb_path}: {error}"

    # Leakage against 60% of release 1.1
    for part, reference in RELEASE_LEAKAGE_MW.items():
        name = f"leakage_ss_{part}_mw"
        value = after.get(f"leakage_{part}_mw")
        limit = f"<={LEAKAGE_SHARE * reference:.4f}" if part in LEAKAGE_BOUNDED else "report"
        if value is None:
            missing(name, limit, reason or activity_reason or f"vt_figures.tcl gave no leakage_{part}_mw")
        else:
            print(f"  {name}: release 1.1 {reference:.4f} mW, now {100.0 * value / reference:.1f}% of it")
            target(name, f"{value:.4f}", limit, part not in LEAKAGE_BOUNDED or value <= LEAKAGE_SHARE * reference)

    # Endpoints near the guard, before and after the swap
    before = {}
    start_reason = None
    if start is None:
        start_reason = "no start database given"
    elif not start.exists() or not start_spef.exists():
        start_reason = f"no database and parasitics at {start}"
    else:
        try:
            before = vt_figures(start, start_spef, None, work / "before.txt", arguments.threads)
        except (RuntimeError, ValueError) as error:
            start_reason = f"vt_figures.tcl on {start}: {error}"
    print(f"  release 1.1 database {start}")
    for bound in ENDPOINT_BOUNDS_PS:
        name = f"setup_endpoints_ss_under_{bound}ps"
        key = f"endpoints_under_{bound}_ps"
        if key not in after:
            missing(name, "report", reason or f"vt_figures.tcl gave no {key}")
        elif key not in before:
            missing(name, "report", start_reason or f"vt_figures.tcl gave no {key} for {start}")
        else:
            target(name, f"{after[key]:.0f} (release 1.1: {before[key]:.0f})", "report", True)

    # The swap may not take the worst endpoint below the guard, nor below release 1.1 where it already was
    name = "setup_worst_ss_ps"
    if "worst_setup_ps" not in after or "worst_setup_ps" not in before:
        missing(name, f">={SETUP_GUARD_PS:.0f}", reason or start_reason or "no worst setup slack")
    else:
        floor = min(SETUP_GUARD_PS, before["worst_setup_ps"])
        target(name, f"{after['worst_setup_ps']:.2f} (release 1.1: {before['worst_setup_ps']:.2f})", f">={floor:.2f}",
               after["worst_setup_ps"] >= floor)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Targets that the sign-off command does not measure")
    parser.add_argument("--odb", type=Path, default=ROOT / "build/flow/final.odb")
    parser.add_argument("--floorplan", type=Path, help="floorplan database (default: floorplan.odb beside --odb)")
    parser.add_argument("--spef", type=Path, help="parasitics for both corners instead of the placement estimate")
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints/func.sdc")
    parser.add_argument("--reports", default="build/signoff/*/report.json")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/lib")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--vt-start", type=Path, help="database that the threshold-voltage swap started from")
    parser.add_argument("--activity", type=Path, help="activity file of this configuration's sign-off run")
    arguments = parser.parse_args()

    odb_path = arguments.odb.resolve()
    floorplan_path = (arguments.floorplan or odb_path.parent / "floorplan.odb").resolve()
    utilization_limit = f"{UTILIZATION_PCT - UTILIZATION_BAND_PCT:.0f}..{UTILIZATION_PCT + UTILIZATION_BAND_PCT:.0f}"
    print(f"database {odb_path}")
    print(f"floorplan {floorplan_path}")

    # Utilization at the floorplan
    block = load_block(floorplan_path) if floorplan_path.exists() else None
    value = utilization(block) if block else None
    if value is None:
        missing("utilization_floorplan_pct", utilization_limit, f"no placed design in {floorplan_path}")
    else:
        target("utilization_floorplan_pct", value, utilization_limit,
               abs(value - UTILIZATION_PCT) <= UTILIZATION_BAND_PCT)

    # Utilization and threshold voltage at this database
    block = load_block(odb_path) if odb_path.exists() else None
    if block is None:
        missing("utilization_pct", "report", f"no design in {odb_path}")
        for name in ("rvt_share_pct", "lvt_share_pct"):
            missing(name, "report", f"no design in {odb_path}")
        missing("slvt_share_pct", f"<={SLVT_SHARE_PCT:.0f}", f"no design in {odb_path}")
    else:
        value = utilization(block)
        if value is None:
            missing("utilization_pct", "report", "the core has no area")
        else:
            print(f"FIGURE utilization_pct {value:.2f} (this database; the target applies at the floorplan)")
        counts = vt_counts(block)
        cells = sum(counts.values())
        if not cells:
            for name in ("rvt_share_pct", "lvt_share_pct"):
                missing(name, "report", "no standard cells")
            missing("slvt_share_pct", f"<={SLVT_SHARE_PCT:.0f}", "no standard cells")
        else:
            print("  standard cells: " + ", ".join(f"{counts[name]} {name}" for name in counts) + f" of {cells}")
            for name in ("RVT", "LVT"):
                target(f"{name.lower()}_share_pct", 100.0 * counts[name] / cells, "report", True)
            share = 100.0 * counts["SLVT"] / cells
            target("slvt_share_pct", share, f"<={SLVT_SHARE_PCT:.0f}", share <= SLVT_SHARE_PCT)

    # Clock trees at both corners
    figures = {}
    reason = None
    if block is None:
        reason = f"no design in {odb_path}"
    elif arguments.spef and not arguments.spef.exists():
        reason = f"no parasitics in {arguments.spef}"
    elif not arguments.sdc.exists():
        reason = f"no constraints in {arguments.sdc}"
    else:
        try:
            figures = clock_figures(odb_path, arguments.sdc.resolve(), arguments.spef, arguments.work.resolve(),
                                    arguments.threads)
        except Exception as error:
            reason = f"timing could not run: {error}"
    for clock, period in CLOCK_PERIODS_PS.items():
        for corner in CORNERS:
            skew, insertion, mean, sinks = figures.get((clock, corner), (None, None, None, 0))
            if sinks:
                print(f"  {clock} {corner}: {sinks} register clock pins, insertion mean {mean:.1f} ps")
            skew_limit = SKEW_SHARE * period
            insertion_limit = INSERTION_SHARE * period
            name = f"clock_skew_{clock}_{corner}_ps"
            if skew is None:
                missing(name, f"<={skew_limit:.1f}", reason or "OpenSTA reported no skew")
            else:
                target(name, skew, f"<={skew_limit:.1f}", skew <= skew_limit)
            name = f"clock_insertion_{clock}_{corner}_ps"
            if insertion is None:
                missing(name, f"<={insertion_limit:.1f}", reason or "OpenSTA reported no latency")
            else:
                target(name, insertion, f"<={insertion_limit:.1f}", insertion <= insertion_limit)

    # Threshold-voltage swap: leakage of this database, endpoints of both
    if arguments.vt_start or arguments.activity:
        swap_figures(arguments, odb_path, block)

    # Latency from the newest bench run
    found = bench_report(arguments.reports)
    if found is None:
        missing("latency_max_cycles", f"<={LATENCY_CYCLES}", f"no sign-off report with a bench run in {arguments.reports}")
    else:
        _, path, data = found
        bench = data["checks"]["bench"]
        print(f"  latency: {os.path.relpath(path, ROOT)}, bench {bench.get('status')}")
        for figure, name in (("bench_latency_max_cycles", "latency_max_cycles"),
                             ("bench_max_latency_max_cycles", "latency_worst_run_cycles")):
            value = data.get("figures", {}).get(figure)
            if value is None:
                missing(name, f"<={LATENCY_CYCLES}", f"{figure} is not in {path}")
            elif bench.get("status") != "pass":
                target(name, float(value), f"<={LATENCY_CYCLES}", False)
                print(f"  {name}: the bench did not pass in {path}")
            else:
                target(name, float(value), f"<={LATENCY_CYCLES}", float(value) <= LATENCY_CYCLES)

    failed = results.count(False)
    print(f"TARGETS {'PASS' if results and not failed else 'FAIL'}: {len(results) - failed} passed, {failed} failed")
    return 0 if results and not failed else 1


sys.exit(main())
