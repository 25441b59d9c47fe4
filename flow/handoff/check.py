#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check.py
# Hand-off set of one level, checked and listed
# ---------------------------------------------------------------------------
import argparse
import datetime
import hashlib
import pathlib
import re
import subprocess
import sys

SOURCES = ("6_final.odb", "6_final.gds", "6_final.spef")
CORNERS = {
    "slow": ("slow_1p08V_125C", 1.12, 1.08, 125.0),
    "typ": ("typ_1p20V_25C", 1.0, 1.20, 25.0),
    "fast": ("fast_1p32V_m40C", 0.88, 1.32, -40.0),
}
SUPPLY_LAYERS = {"paint_slice": "Metal5", "paint_gen": "TopMetal2"}
CLOCKS = {"paint_slice": ["paint_clk"], "paint_gen": ["fabric_clk", "paint_clk"]}
GDS_CELLS = {
    "paint_slice": ["paint_slice"],
    "paint_gen": ["paint_gen", "paint_slice", "RM_IHPSG13_1P_64x64_c2_bm_bist",
                  "RM_IHPSG13_1P_256x64_c2_bm_bist"],
}
SLICE_VIEWS = ["paint_slice.lef", "paint_slice.gds", "paint_slice_slow.lib",
               "paint_slice_typ.lib", "paint_slice_fast.lib"]


class Checks:
    def __init__(self, level):
        self.level = level
        self.passed = 0
        self.failed = 0

    def judge(self, name, good, detail=""):
        result = "PASS" if good else "FAIL"
        if good:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{result}  {self.level:<11}  {name:<22}  {detail}")

    def note(self, text):
        print(f"note  {self.level:<11}  {text}")


def stamps(folder):
    lines = []
    for name in SOURCES:
        path = folder / name
        info = path.stat()
        written = datetime.datetime.fromtimestamp(info.st_mtime, datetime.timezone.utc)
        lines.append(f"{path} {info.st_size} {written.isoformat(timespec='microseconds')}")
    return lines


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if int(msb) <= int(lsb) else -1
    return [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + step, step)]


def verilog_ports(path, design):
    ports = {}
    instances = 0
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;")
    instance = re.compile(r"^\s*[A-Za-z_]\w*\s+(?:\\\S+\s+|\S+\s*)\(\.")
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith(f"module {design} ")
                continue
            if line.startswith("endmodule"):
                break
            found = declaration.match(line)
            if found:
                direction, msb, lsb, name = found.groups()
                for bit in expand(name, msb, lsb):
                    ports[bit] = direction
            elif instance.match(line):
                instances += 1
    return ports, instances


def lef_macro(path, design):
    pins = {}
    obstructions = 0
    macro = None
    pin = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "layers": set(), "shapes": 0}
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "LAYER":
                pins[pin]["layers"].add(words[1])
            elif pin and words[0] == "RECT":
                pins[pin]["shapes"] += 1
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                obstructions += 1
    return macro == design, pins, obstructions


def liberty_cell(path):
    text = path.read_text()
    library = re.search(r'^library \((\S+)\)', text, re.M)
    cell = re.search(r'^\s*cell \("(\S+)"\)', text, re.M)
    voltage = re.search(r'nom_voltage\s*:\s*([-0-9.]+)', text)
    temperature = re.search(r'nom_temperature\s*:\s*([-0-9.]+)', text)
    pins = set()
    untimed = []
    for name, body in re.findall(r'^    pin\("(\S+)"\) \{(.*?)^    \}', text, re.M | re.S):
        pins.add(name)
        if "timing()" not in body and "direction : input" in body:
            untimed.append(name)
    return {
        "library": library.group(1) if library else None,
        "cell": cell.group(1) if cell else None,
        "voltage": float(voltage.group(1)) if voltage else None,
        "temperature": float(temperature.group(1)) if temperature else None,
        "pins": pins,
        "untimed": untimed,
    }


def spef_header(path):
    header = {}
    with open(path) as stream:
        for number, line in enumerate(stream):
            if number > 40:
                break
            words = line.split(None, 1)
            if len(words) == 2 and words[0] in ("*DESIGN", "*C_UNIT"):
                header[words[0]] = words[1].strip()
    return header


def gds_structures(path, names):
    data = path.read_bytes()
    header = data[:4] == b"\x00\x06\x00\x02"
    found = {}
    for name in names:
        encoded = name.encode()
        if len(encoded) % 2:
            encoded += b"\x00"
        record = (len(encoded) + 4).to_bytes(2, "big") + b"\x06\x06" + encoded
        found[name] = record in data
    return header, found


def committed(path):
    head = subprocess.run(["git", "show", f"HEAD:{path}"], capture_output=True, text=True)
    if head.returncode:
        return None, None
    changed = subprocess.run(["git", "diff", "--quiet", "HEAD", "--", path]).returncode != 0
    return head.stdout, changed


def check_views(args):
    level = args.level
    folder = pathlib.Path(args.folder)
    checks = Checks(level)
    files = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}_supply.v", "func.sdc", "shift.sdc",
             "clock_arrival.txt"]
    files += [f"{level}_{corner}.lib" for corner in CORNERS]
    files += [f"{level}_{corner}.spef" for corner in CORNERS]
    if level == "paint_gen":
        files += [f"paint_slice/{name}" for name in SLICE_VIEWS]
    missing = [name for name in files if not (folder / name).is_file() or not (folder / name).stat().st_size]
    checks.judge("files", not missing, f"{len(files) - len(missing)} of {len(files)}"
                 + (f", missing {' '.join(missing)}" if missing else ""))
    if missing:
        print(f"{checks.passed} passed, {checks.failed} failed")
        return 1

    ports, instances = verilog_ports(folder / f"{level}.v", level)
    supply_ports, supply_instances = verilog_ports(folder / f"{level}_supply.v", level)
    signal_ports = {name for name in supply_ports if name not in ("VDD", "VSS")}
    checks.judge("netlist", bool(ports) and instances > 0,
                 f"{len(ports)} port bits, {instances} instances")
    checks.judge("supply netlist",
                 supply_ports.get("VDD") == "inout" and supply_ports.get("VSS") == "inout"
                 and signal_ports == set(ports) and supply_instances >= instances,
                 f"VDD and VSS ports, {supply_instances} instances")

    named, pins, obstructions = lef_macro(folder / f"{level}.lef", level)
    supply_layer = SUPPLY_LAYERS[level]
    supply = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    good = (named and supply.get("VDD", {}).get("use") == "POWER"
            and supply.get("VSS", {}).get("use") == "GROUND"
            and all(supply_layer in pin["layers"] for pin in supply.values()))
    layers = sorted(set().union(*(pin["layers"] for pin in supply.values()))) if supply else []
    checks.judge("abstract supply pins", good,
                 ", ".join(f"{name} {supply[name]['shapes']} shapes" for name in sorted(supply))
                 + f" on {' '.join(layers)}")
    signal_pins = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    stray = sorted(signal_pins ^ set(ports))
    signal_layers = sorted(set().union(*(pins[name]["layers"] for name in signal_pins)))
    checks.judge("abstract signal pins", not stray,
                 f"{len(signal_pins)} on {' '.join(signal_layers)}"
                 + (f", against the netlist {' '.join(stray[:8])}" if stray else ""))
    checks.judge("abstract obstructions", obstructions > 0, f"{obstructions} OBS section")

    untimed = None
    for corner, (kit_corner, scale, voltage, temperature) in CORNERS.items():
        view = liberty_cell(folder / f"{level}_{corner}.lib")
        good = (view["library"] == f"{level}_{corner}" and view["cell"] == level
                and view["voltage"] == voltage and view["temperature"] == temperature
                and view["pins"] - {"VDD", "VSS"} == set(ports))
        checks.judge(f"liberty {corner}", good,
                     f"{kit_corner}, {view['voltage']} V, {view['temperature']} C, {len(view['pins'])} pin bits")
        untimed = [name for name in view["untimed"] if name not in ("VDD", "VSS")]
        supply_pins = {"VDD", "VSS"} & view["pins"]
        header = spef_header(folder / f"{level}_{corner}.spef")
        good = (header.get("*DESIGN") == f'"{level}"'
                and header.get("*C_UNIT") == f"{scale} PF")
        checks.judge(f"spef {corner}", good, f"*C_UNIT {header.get('*C_UNIT')}")
    if untimed:
        checks.note(f"inputs without a timing arc in the views: {' '.join(untimed)}")
    if supply_pins:
        checks.note(f"the views list {' and '.join(sorted(supply_pins))} as plain input pins")

    header, found = gds_structures(folder / f"{level}.gds", GDS_CELLS[level])
    checks.judge("gds", header and all(found.values()),
                 ", ".join(f"{name} {'found' if seen else 'missing'}" for name, seen in found.items()))

    for mode in ("func", "shift"):
        text, changed = committed(f"constraints/{level}/{mode}.sdc")
        good = text is not None and (folder / f"{mode}.sdc").read_text() == text
        checks.judge(f"sdc {mode}", good, "as committed" if good else "not the committed file")
        if changed:
            checks.note(f"constraints/{level}/{mode}.sdc has changes in the working tree, not handed off")

    arrivals = {}
    for line in (folder / "clock_arrival.txt").read_text().splitlines():
        corner, clock, mean, reference = line.split()
        arrivals[corner, clock] = float(mean)
    expected = [(corner, clock) for corner in CORNERS for clock in CLOCKS[level]]
    checks.judge("clock arrival", sorted(arrivals) == sorted(expected) and min(arrivals.values()) > 0,
                 ", ".join(f"{clock} {arrivals[corner, clock]:.3f} ns at {corner}"
                           for corner, clock in expected if (corner, clock) in arrivals))

    recorded = pathlib.Path(args.stamps).read_text().split("\n")[:len(SOURCES)]
    sources = [pathlib.Path(line.split()[0]) for line in recorded]
    now = stamps(sources[0].parent)
    checks.judge("sources unchanged", now == recorded, str(sources[0].parent))

    if level == "paint_gen":
        slice_set = pathlib.Path(args.slice_set) if args.slice_set else None
        if slice_set is None or not slice_set.is_dir():
            checks.judge("slice views", False, "no slice hand-off set to compare with")
        else:
            differ = [name for name in SLICE_VIEWS
                      if not (slice_set / name).is_file()
                      or md5(slice_set / name) != md5(folder / "paint_slice" / name)]
            checks.judge("slice views", not differ,
                         "the same as the slice's set" if not differ
                         else f"differ from the slice's set: {' '.join(differ)}")

    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    lines = [f"{level} hand-off set, commit {head.stdout.strip()}", "", "sources"]
    lines += [f"  {line}" for line in recorded]
    lines += ["", "files (bytes, md5)"]
    for name in files:
        path = folder / name
        lines.append(f"  {name:<34} {path.stat().st_size:>11}  {md5(path)}")
    (folder / "manifest.txt").write_text("\n".join(lines) + "\n")

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    source = commands.add_parser("source")
    source.add_argument("folder")
    source.add_argument("out")
    views = commands.add_parser("views")
    views.add_argument("level", choices=sorted(SUPPLY_LAYERS))
    views.add_argument("folder")
    views.add_argument("stamps")
    views.add_argument("--slice-set")
    args = parser.parse_args()
    if args.command == "source":
        pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.out).write_text("\n".join(stamps(pathlib.Path(args.folder))) + "\n")
        return 0
    return check_views(args)


if __name__ == "__main__":
    sys.exit(main())
