#!/usr/bin/env python3
# =============================================================================
# integration_figures.py    Integration note figures from one build
# =============================================================================

import argparse
import json
import pathlib
import re
import subprocess
import sys
import tempfile

CORNERS = {
    "slow": "slow_1p08V_125C",
    "typ":  "typ_1p20V_25C",
    "fast": "fast_1p32V_m40C",
}

REVISIONS = {
    "nitratine_fcd":      ("signoff_flow", "nitratine_fcd"),
    "nitratine_fcd_eco":  ("eco_flow",     "nitratine_fcd_eco"),
    "nitratine_fcd_meco": ("meco_flow",    "nitratine_fcd_meco"),
}

# Clock, pin, arc kind, external load in pF (None for a constraint)
ARCS = [
    ("clk_core", "m_axis_tdata[0]", "rising_edge",  0.020),
    ("clk_core", "m_axis_tvalid",   "rising_edge",  0.020),
    ("clk_core", "s_axis_tready",   "rising_edge",  0.010),
    ("clk_fab",  "ahb_hrdata[0]",   "rising_edge",  0.010),
    ("clk_fab",  "ahb_hreadyout",   "rising_edge",  0.010),
    ("clk_fab",  "irq",             "rising_edge",  0.010),
    ("clk_core", "s_axis_tvalid",   "setup_rising", None),
    ("clk_core", "s_axis_tvalid",   "hold_rising",  None),
    ("clk_core", "m_axis_tready",   "setup_rising", None),
    ("clk_core", "m_axis_tready",   "hold_rising",  None),
    ("clk_fab",  "ahb_hsel",        "setup_rising", None),
    ("clk_fab",  "ahb_hsel",        "hold_rising",  None),
    ("clk_fab",  "ahb_hwdata[0]",   "setup_rising", None),
    ("clk_fab",  "ahb_hwdata[0]",   "hold_rising",  None),
]

# Outputs whose pin capacitance and OpenSTA delay the notes quote
CAP_OUTPUTS = [("clk_core", "m_axis_tdata[0]"), ("clk_fab", "ahb_hreadyout"), ("clk_fab", "irq")]


def fail(message):
    sys.exit(f"integration_figures: {message}")


def read_text(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


def port_group(name):
    for prefix in ("s_axis_", "m_axis_", "ahb_", "scan_"):
        if name.startswith(prefix):
            return prefix + "*"
    return name


# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

def read_lef(path):
    text = read_text(path)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        fail(f"no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        body = match.group(2)
        use = re.search(r"USE (\w+)", body).group(1)
        shapes = []
        layer = None
        for line in body.splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith("RECT"):
                x1, y1, x2, y2 = (float(v) for v in line.split()[1:5])
                shapes.append((layer, x1, y1, x2, y2))
        if not shapes:
            fail(f"pin {match.group(1)} has no shape in {path}")
        pins[match.group(1)] = (use, shapes)
    return width, height, pins


def edge_of(shape, width, height):
    _, x1, y1, x2, y2 = shape
    if y2 >= height - 0.01:
        return "north", (x1 + x2) / 2
    if y1 <= 0.01:
        return "south", (x1 + x2) / 2
    if x1 <= 0.01:
        return "west", (y1 + y2) / 2
    if x2 >= width - 0.01:
        return "east", (y1 + y2) / 2
    fail(f"pin shape {shape} touches no edge")


def report_abstract(path):
    width, height, pins = read_lef(path)
    print(f"Abstract {path}")
    print(f"Size {width:.2f} x {height:.2f} um, {width * height:,.0f} um2")

    groups = {}
    for name, (use, shapes) in pins.items():
        if use != "SIGNAL":
            continue
        if len(shapes) != 1:
            fail(f"signal pin {name} has {len(shapes)} shapes")
        edge, position = edge_of(shapes[0], width, height)
        entry = groups.setdefault(port_group(name), {"edges": set(), "layers": set(), "positions": []})
        entry["edges"].add(edge)
        entry["layers"].add(shapes[0][0])
        entry["positions"].append(position)
    print(f"{'Ports':16} {'Edge':6} {'Pins':>5}  {'Position (um)':24} Layer")
    for name, entry in sorted(groups.items(), key=lambda item: min(item[1]["positions"])):
        axis = "x" if entry["edges"] & {"north", "south"} else "y"
        low, high = min(entry["positions"]), max(entry["positions"])
        span = f"{axis} {low:,.1f}" if low == high else f"{axis} {low:,.1f} to {high:,.1f}"
        print(f"{name:16} {'/'.join(sorted(entry['edges'])):6} {len(entry['positions']):5d}  "
              f"{span:24} {'/'.join(sorted(entry['layers']))}")

    for name, (use, shapes) in sorted(pins.items()):
        if use == "SIGNAL":
            continue
        widths = sorted({round(x2 - x1, 3) for _, x1, _, x2, _ in shapes})
        layers = sorted({layer for layer, *_ in shapes})
        heights = sorted({round(y2 - y1, 2) for _, _, y1, _, y2 in shapes})
        straps = sorted(x1 for _, x1, _, x2, _ in shapes if round(x2 - x1, 3) == widths[0])
        pitches = sorted({round(b - a, 2) for a, b in zip(straps, straps[1:])})
        counts = {w: sum(1 for _, x1, _, x2, _ in shapes if round(x2 - x1, 3) == w) for w in widths}
        print(f"Supply {name} ({use}): {len(shapes)} shapes on {', '.join(layers)}, "
              f"widths {counts} um, heights {heights} um, pitch of the narrowest {pitches} um")
    return path.read_bytes()


# -----------------------------------------------------------------------------
# Clock tree report
# -----------------------------------------------------------------------------

def clock_tree(folder):
    result = {}
    for mode in ("func", "shift"):
        for short, corner in CORNERS.items():
            arrivals = {}
            path = folder / f"{mode}_{corner}.log"
            for line in read_text(path).splitlines():
                if line.startswith("ARRIVAL "):
                    fields = line.split()
                    arrivals.setdefault(fields[1], []).append((float(fields[2]), float(fields[3]), fields[4]))
            if set(arrivals) != {"clk_core", "clk_fab"}:
                fail(f"clocks {sorted(arrivals)} in {path}")
            for clock, pairs in arrivals.items():
                latest, earliest = max(pairs), min(pairs)
                result[(mode, short, clock)] = (latest[0], latest[0] - earliest[0], len(pairs),
                                                latest[2], earliest[2])
    return result


def report_clock_tree(folder):
    tree = clock_tree(folder)
    print(f"Clock tree report {folder}")
    for clock in ("clk_core", "clk_fab"):
        for short in CORNERS:
            insertion, skew, count, latest, earliest = tree[("func", short, clock)]
            same = tree[("shift", short, clock)][:2] == (insertion, skew)
            print(f"  {clock:8} {short:4} insertion {insertion:.3f} ns, skew {skew:.3f} ns, "
                  f"{count} registers, shift mode {'the same' if same else 'DIFFERS'}")
            print(f"           latest {latest}, earliest {earliest}")


# -----------------------------------------------------------------------------
# Sign-off report
# -----------------------------------------------------------------------------

def report_signoff(path):
    report = json.loads(read_text(path))
    checks = report["checks"]
    figures = report["figures"]
    passed = [name for name, check in checks.items() if check["status"] == "pass"]
    absent = [name for name, check in checks.items() if check["status"] == "n/a"]
    others = [f"{name} {check['status']}" for name, check in checks.items()
              if check["status"] not in ("pass", "n/a")]
    print(f"Sign-off report {path}: verdict {report['verdict']}, release bars {report['release']}")
    print(f"  {len(passed)} checks passed, not applicable: {', '.join(absent) or 'none'}, "
          f"other: {', '.join(others) or 'none'}, not run: {report['not_run'] or 'none'}")
    for name in ("design", "slack", "clocks", "ir", "power", "drc", "lvs", "frozen", "goals"):
        if name in checks:
            items = checks[name]["items"]
            good = sum(1 for item in items if item["status"] == "pass")
            print(f"  {name:8} {checks[name]['status']}, {good} of {len(items)} items passed")

    print(f"  worst setup {figures['setup_slack_ns']:+.3f} ns, worst hold {figures['hold_slack_ns']:+.3f} ns "
          f"over every mode and corner")
    for mode in ("func", "shift"):
        for corner, full in CORNERS.items():
            print(f"  setup {figures[f'setup_slack_{mode}_{full}_ns']:+.3f} ns, "
                  f"hold {figures[f'hold_slack_{mode}_{full}_ns']:+.3f} ns at {corner} in {mode}")

    pattern = re.compile(r"([\d.]+) ns \(at most ([\d.]+)\), (\S+) at ([\d.]+), mean ([\d.]+); "
                         r"(\d+) of (\d+) port registers over")
    for item in checks["clocks"]["items"]:
        if not item["name"].startswith("port_skew/func/"):
            continue
        match = pattern.fullmatch(item["text"])
        if not match:
            fail(f"unparsed port skew line: {item['text']}")
        skew, limit, register, arrival, mean, over, total = match.groups()
        print(f"  {item['name']:38} skew {float(skew):.3f} ns (limit {limit}), mean {float(mean):.3f} ns, "
              f"farthest {register} at {float(arrival):.3f} ns, {over} of {total} over")

    for item in checks["ir"]["items"]:
        match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.*)", item["text"])
        if not match:
            fail(f"unparsed IR line: {item['text']}")
        print(f"  {item['name']:10} {float(match.group(1)):.3f}% ({match.group(3)} mV) of {match.group(2)}% "
              f"at {match.group(4)}")
    for note in checks["ir"]["notes"]:
        print(f"  ir note  {note}")
    for item in checks["power"]["items"]:
        if item["name"] == "total":
            print(f"  power    {item['text']}")
    for item in checks["drc"]["items"] + checks["lvs"]["items"]:
        if item["name"] in ("deck", "top/nitratine_fcd"):
            print(f"  {item['name']:8} {item['text']}")
    if checks["frozen"]["status"] != "n/a":
        print("  frozen   " + ", ".join(f"{item['name']} {item['text']}" for item in checks["frozen"]["items"]))
        print("  frozen   " + ", ".join(f"{name} {entry['value']}"
                                      for name, entry in checks["frozen"]["figures"].items()))
    for item in checks["goals"]["items"]:
        print(f"  goal     {item['name']} {item['text']}")
    print(f"  die {figures['die_width_um']} x {figures['die_height_um']} um, core {figures['core_width_um']} x "
          f"{figures['core_height_um']} um, registers {figures['registers']:.0f}")


def report_scan(path):
    text = read_text(path)
    lengths = [int(m.group(1)) for m in re.finditer(r"^\d+\s+clk_\w+\s+(\d+)\s+\d+\s+\S+$", text, re.M)]
    mismatches = [int(m.group(1)) for m in re.finditer(r"^\d+\s+\d+\s+\d+\s+(\d+)$", text, re.M)]
    verdict = re.search(r"^SCAN SHIFT (\w+) \((\d+) chains\)$", text, re.M)
    if not verdict or len(lengths) != len(mismatches):
        fail(f"unparsed scan shift report {path}")
    print(f"Scan shift {path}: {verdict.group(1)}, {verdict.group(2)} chains, lengths {lengths} "
          f"(sum {sum(lengths)}), mismatches {sum(mismatches)}")


# -----------------------------------------------------------------------------
# Liberty models
# -----------------------------------------------------------------------------

def read_liberty(path):
    text = read_text(path)
    pins = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        pins[match.group(1)] = match.group(2)
    return pins


def interpolate(index, values, load):
    for low, high, first, second in zip(index, index[1:], values, values[1:]):
        if low <= load <= high:
            return first + (second - first) * (load - low) / (high - low)
    fail(f"load {load} outside the table {index}")


def arc_values(pins, pin, clock, kind, load):
    values = []
    for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", pins[pin], re.S):
        body = timing.group(1)
        if f'related_pin : "{clock}"' not in body:
            continue
        if re.search(r"timing_type : (\w+)", body).group(1) != kind:
            continue
        tables = ("cell_rise", "cell_fall") if kind == "rising_edge" else ("rise_constraint", "fall_constraint")
        for table in tables:
            block = re.search(table + r"\([^)]*\)\s*\{(.*?)\}", body, re.S).group(1)
            numbers = [float(v) for v in re.search(r'values\("([^"]+)"\)', block).group(1).split(",")]
            if load is None:
                if len(numbers) != 1:
                    fail(f"{pin} {kind} has a table, not one value")
                values.append(numbers[0])
            else:
                index = [float(v) for v in re.search(r'index_1\("([^"]+)"\)', block).group(1).split(",")]
                values.append(interpolate(index, numbers, load))
    if len(values) != 2:
        fail(f"no single {kind} arc from {clock} at {pin}")
    return values


def port_arcs(views, stem):
    models = {short: read_liberty(views / f"{stem}_{short}.lib") for short in CORNERS}
    table = {}
    for clock, pin, kind, load in ARCS:
        for short, pins in models.items():
            table[(clock, pin, kind, short)] = arc_values(pins, pin, clock, kind, load)
    return models, table


def arc_label(clock, pin, kind):
    if kind == "rising_edge":
        return f"``{clock}`` to ``{pin}``"
    return f"``{pin}`` " + ("setup" if kind.startswith("setup") else "hold")


def report_arcs(table):
    print(f"{'Arc, rise / fall':37}  {'Slow (ns)':15}  {'Typical (ns)':15}  Fast (ns)")
    for clock, pin, kind, _ in ARCS:
        cells = [f"{rise:.3f} / {fall:.3f}" for rise, fall in
                 (table[(clock, pin, kind, short)] for short in CORNERS)]
        print(f"{arc_label(clock, pin, kind):37}  " + "  ".join(f"{cell:15}" for cell in cells).rstrip())


def pin_capacitance(pins, pin):
    match = re.search(r"capacitance : ([\d.]+);", pins[pin])
    if not match:
        fail(f"no capacitance on {pin}")
    return float(match.group(1))


def lightest_transition(pins, pin):
    match = re.search(r"rise_transition\([^)]*\)\s*\{\s*index_1\(\"([\d.]+),.*?values\(\"([\d.]+),", pins[pin], re.S)
    if not match:
        fail(f"no rise transition table on {pin}")
    return float(match.group(1)), float(match.group(2))


# -----------------------------------------------------------------------------
# OpenSTA delay with the pin capacitance added
# -----------------------------------------------------------------------------

def external_load(pin):
    return 0.020 if pin.startswith("m_axis_") else 0.010


def run_tool(command, script, folder):
    (folder / "session.tcl").write_text("\n".join(script) + "\nexit\n")
    run = subprocess.run(command + ["session.tcl"], cwd=folder, capture_output=True, text=True, timeout=1800)
    if run.returncode != 0 or "Error" in run.stdout or "[ERROR" in run.stdout:
        fail(f"{command[0]} failed:\n{run.stdout[-3000:]}\n{run.stderr[-2000:]}")
    return run.stdout


def model_delays(liberty, outputs):
    text = read_text(liberty)
    widths = {m.group(1): int(m.group(2)) for m in
              re.finditer(r'type \("(\w+)"\) \{.*?bit_width : (\d+);', text, re.S)}
    buses = {re.sub(r"\[\d+\]$", "", pin) for _, pin in outputs}
    declarations = ["input clk_core", "input clk_fab"]
    declarations += [f"output [{widths[bus] - 1}:0] {bus}" if bus in widths else f"output {bus}"
                     for bus in sorted(buses)]
    connections = [f".{name}({name})" for name in ["clk_core", "clk_fab"] + sorted(buses)]

    script = [f"read_liberty {liberty}", "read_verilog top.v", "link_design top"]
    for clock, pin in outputs:
        script.append(f"set_load {external_load(pin)} [get_ports {{{pin}}}]")
    for clock, pin in outputs:
        script.append(f'puts "PIN {pin}"')
        script.append(f"report_dcalc -from u/{clock} -to {{u/{pin}}} -digits 4")

    with tempfile.TemporaryDirectory() as folder:
        folder = pathlib.Path(folder)
        (folder / "top.v").write_text(
            f"module top({', '.join(d.split()[-1] for d in declarations)});\n"
            + "".join(f"  {d};\n" for d in declarations)
            + f"  nitratine_fcd u({', '.join(connections)});\n"
            "endmodule\n")
        output = run_tool(["sta", "-no_splash", "-threads", "1"], script, folder)

    delays = {}
    pin = None
    for line in output.splitlines():
        if line.startswith("PIN "):
            pin = line.split()[1]
            delays[pin] = {"delay": []}
        elif "total_output_net_capacitance =" in line:
            delays[pin]["index"] = float(line.split("=")[1])
        elif line.startswith("Delay = "):
            delays[pin]["delay"].append(float(line.split("=")[1]))
    for _, pin in outputs:
        if len(delays.get(pin, {}).get("delay", [])) != 2:
            fail(f"OpenSTA gave no rise and fall delay for {pin}:\n{output[-3000:]}")
    return delays


# -----------------------------------------------------------------------------
# Block timing at the outputs
# -----------------------------------------------------------------------------

# Outputs compared between the slow model and the block's own timing
BLOCK_OUTPUTS = [("clk_fab", "ahb_hreadyout"), ("clk_fab", "ahb_hresp"), ("clk_fab", "irq"),
                 ("clk_core", "m_axis_tlast"), ("clk_core", "m_axis_tdata[0]"),
                 ("clk_core", "m_axis_tdata[35]"), ("clk_core", "s_axis_tready"),
                 ("clk_fab", "ahb_hrdata[31]")]
STDCELL_SLOW = "/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_SLOW = "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{}_slow_1p08V_125C.lib"
SRAMS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist",
         "RM_IHPSG13_2P_512x16_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]


def block_arrivals(odb, spef, source):
    script = [f"read_liberty {STDCELL_SLOW}"]
    script += [f"read_liberty {SRAM_SLOW.format(sram)}" for sram in SRAMS]
    script += [f"read_db {odb}", f"read_spef {spef}", "set ::clock_tree_built 1",
               f"cd {source}", "read_sdc constraints/nitratine_fcd.func.sdc",
               "set_propagated_clock [all_clocks]"]
    for _, pin in BLOCK_OUTPUTS:
        script.append(f'puts "PORT {pin}"')
        script.append(f"report_checks -to [get_ports {{{pin}}}] -path_delay max -digits 4")
    with tempfile.TemporaryDirectory() as folder:
        output = run_tool(["openroad", "-no_splash", "-threads", "2", "-exit"], script, pathlib.Path(folder))

    arrivals = {}
    pin = None
    for line in output.splitlines():
        if line.startswith("PORT "):
            pin = line.split()[1]
        elif line.strip().endswith("data arrival time") and pin not in arrivals:
            arrivals[pin] = float(line.split()[0])
    for _, pin in BLOCK_OUTPUTS:
        if pin not in arrivals:
            fail(f"no arrival at {pin}:\n{output[-3000:]}")
    return arrivals


def report_block_timing(build, source):
    models = model_delays(build / "signoff_flow" / "views" / "nitratine_fcd_slow.lib", BLOCK_OUTPUTS)
    arrivals = block_arrivals(build / "signoff_flow" / "results" / "ihp-sg13g2" / "nitratine_fcd" / "base"
                              / "6_final.odb",
                              build / "signoff_flow" / "views" / "nitratine_fcd_slow_1p08V_125C.spef", source)
    print("Slow model against the block's own timing (func SDC, 5% derate, driving cells)")
    print(f"{'Output':18} {'Index (pF)':>10} {'Model (ns)':>10} {'x 1.05':>8} {'Block (ns)':>10} {'Difference':>10}")
    for _, pin in BLOCK_OUTPUTS:
        latest = max(models[pin]["delay"])
        print(f"{pin:18} {models[pin]['index']:10.4f} {latest:10.3f} {latest * 1.05:8.3f} "
              f"{arrivals[pin]:10.3f} {arrivals[pin] - latest * 1.05:+10.3f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=pathlib.Path, default=pathlib.Path("build"))
    parser.add_argument("--source", type=pathlib.Path, default=pathlib.Path(__file__).resolve().parent.parent)
    parser.add_argument("--no-sta", action="store_true")
    args = parser.parse_args()
    # OpenSTA runs in a folder of its own, so every path it is given must be absolute
    args.build = args.build.resolve()

    abstracts = {}
    tables = {}
    for revision, (flow, stem) in REVISIONS.items():
        print(f"=== {revision}")
        views = args.build / flow / "views"
        abstracts[revision] = report_abstract(views / f"{stem}.lef")
        report_clock_tree(args.build / flow / "clock_tree_report")
        report_signoff(args.build / "signoff" / revision / "report.json")
        report_scan(args.build / flow / "scan_shift" / "scan_shift.rpt")

        models, tables[revision] = port_arcs(views, stem)
        report_arcs(tables[revision])
        for _, pin in CAP_OUTPUTS:
            print(f"Pin capacitance {pin}: " + ", ".join(
                f"{short} {pin_capacitance(models[short], pin):.4f} pF" for short in CORNERS))
            load, transition = lightest_transition(models["slow"], pin)
            print(f"  slow rise transition at the lightest load {load} pF: {transition * 1000:.1f} ps")
        if not args.no_sta:
            for pin, reading in model_delays(views / f"{stem}_slow.lib", CAP_OUTPUTS).items():
                print(f"OpenSTA slow {pin}: index {reading['index']:.4f} pF, "
                      f"rise {reading['delay'][0]:.3f} ns, fall {reading['delay'][1]:.3f} ns")
        print()

    print("=== Between the revisions")
    base = abstracts["nitratine_fcd"]
    for revision, abstract in abstracts.items():
        if revision == "nitratine_fcd":
            continue
        same = abstract.replace(revision.encode(), b"nitratine_fcd") == base
        print(f"Abstract of {revision} {'identical to' if same else 'DIFFERS from'} the base's"
              f"{', byte for byte' if abstract == base else ''}")

    names = list(tables)
    for earlier, later in [(names[0], name) for name in names[1:]] + list(zip(names[1:], names[2:])):
        largest = max(((abs(second - first), key, which)
                       for key in tables[earlier]
                       for which, (first, second) in enumerate(zip(tables[earlier][key], tables[later][key]))),
                      key=lambda entry: entry[0])
        difference, (clock, pin, kind, short), which = largest
        print(f"Largest port arc difference of {later} from {earlier} {difference:.3f} ns: "
              f"{arc_label(clock, pin, kind)} {('rise', 'fall')[which]} at {short}")

    if not args.no_sta:
        print()
        report_block_timing(args.build, args.source)


if __name__ == "__main__":
    main()
