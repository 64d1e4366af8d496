#!/usr/bin/env python3

import argparse
import filecmp
import gzip
import os
import re
import shutil
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GENERATOR = "views/gen_phy_views.tcl"
VIEW_FILES = ["ddr5_phy.lef", "ddr5_phy_ss.lib", "ddr5_phy_tt.lib", "ddr5_phy_ff.lib"]
CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}

# FIGURES
# Lengths in nm, times in ps. The cut-back may reach 200 nm past a pin or
# stripe, and signal pins keep at least four tracks apart.
WIDTH = 160000
HEIGHT = 55000
PLL_CORNER = (140000, 35000, 160000, 55000)
DFI_CLK_REACH = 2000
PIN_PITCH_TRACKS = 4
MAX_CUT_BACK = 200
SETUP_PS = 90
HOLD_PS = 30
OUTPUT_DELAY_PS = {"ss": 260, "tt": 260, "ff": 0}
MAX_OUTPUT_TRANSITION_PS = 50
INPUT_CAP_FF = (0.5, 2.0)
MAX_LEAKAGE_PW = 1e9
MIN_STRIPE_WIDTH = 288
OBS_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
ROUTING_LAYERS = OBS_LAYERS + ["M8", "M9"]
TOOL_TIMEOUT_S = 300


# PIN LIST
def expected_pins():
    pins = {"ck_ref": "input", "dfi_clk": "input", "clk_core": "output",
            "dfi_reset_n": "input"}
    for sub in "ab":
        for phase in ("p0", "p1"):
            tail = f"_{sub}_{phase}"
            for bit in range(14):
                pins[f"dfi_address{tail}[{bit}]"] = "input"
            for bit in range(80):
                pins[f"dfi_wrdata{tail}[{bit}]"] = "input"
                pins[f"dfi_rddata{tail}[{bit}]"] = "output"
            pins[f"dfi_cs_n{tail}"] = "input"
            pins[f"dfi_wrdata_en{tail}"] = "input"
            pins[f"dfi_rddata_valid{tail}"] = "output"
    return pins


CLOCK_INPUTS = {"ck_ref", "dfi_clk"}
CORE_CLOCK = "clk_core"


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, problems):
        if problems:
            self.failed += 1
            shown = problems[:5]
            more = f" (and {len(problems) - 5} more)" if len(problems) > 5 else ""
            print(f"FAIL {name}: " + "; ".join(shown) + more)
        else:
            self.passed += 1
            print(f"PASS {name}")


def nm(text):
    return int(round(float(text) * 1000))


# KIT DATA
def read_tech(flow_home):
    path = os.path.join(flow_home, "platforms/asap7/lef/asap7_tech_1x_201209.lef")
    text = re.sub(r"#[^\n]*", "", open(path).read())
    layers = {}
    for match in re.finditer(r"^\s*LAYER\s+(M\d)\s*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        layer = {}
        for key in ("WIDTH", "SPACING", "AREA"):
            found = re.search(rf"^\s*{key}\s+([\d.]+)\s*;", body, re.M)
            if found:
                layer[key] = float(found.group(1))
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
        layer["DIRECTION"] = direction.group(1) if direction else None
        spacing_table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+[\d.]+\s+(.*?);", body, re.S)
        if spacing_table:
            rows = re.findall(r"WIDTH\s+([\d.]+)\s+([\d.]+)", spacing_table.group(1))
            layer["WIDE_SPACING"] = max(float(row[1]) for row in rows)
        table = re.search(r"WIDTHTABLE\s+([\d.\s]+?)\s*;", body)
        layer["WIDTHTABLE"] = [nm(v) for v in table.group(1).split()] if table else []
        layers[name] = layer
    obs_min_spacing = re.search(r"^\s*USEMINSPACING\s+OBS\s+ON\b", text, re.M) is not None
    for layer in layers.values():
        wide = layer.get("WIDE_SPACING", layer.get("SPACING", 0))
        layer["OBS_SPACING"] = layer.get("SPACING", 0) if obs_min_spacing else max(wide, layer.get("SPACING", 0))
    return layers


def read_tracks(flow_home):
    path = os.path.join(flow_home, "platforms/asap7/openRoad/make_tracks.tcl")
    tracks = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 10 and words[0] == "make_tracks" and words[1] not in tracks:
            options = dict(zip(words[2::2], words[3::2]))
            tracks[words[1]] = {key: nm(options[f"-{key}"])
                                for key in ("x_offset", "x_pitch", "y_offset", "y_pitch")}
    return tracks


def read_kit_corner(flow_home, corner):
    path = os.path.join(flow_home, "platforms/asap7/lib/NLDM",
                        f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz")
    with gzip.open(path, "rt") as handle:
        head = handle.read(8000)
    return {
        "condition": re.search(r"operating_conditions\s*\(\s*(\w+)\s*\)", head).group(1),
        "voltage": float(re.search(r"nom_voltage\s*:\s*([\d.]+)", head).group(1)),
        "temperature": float(re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", head).group(1)),
        "vdd": float(re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([\d.]+)", head).group(1)),
    }


# LEF READER
class LefError(Exception):
    pass


def lef_statements(path):
    # A statement ends at a semicolon, but MACRO, PIN, PORT, OBS and END
    # lines stand alone.
    statements = []
    words = []
    for line in open(path):
        tokens = re.findall(r'"[^"]*"|;|[^\s;]+', line.split("#", 1)[0])
        if not words and tokens and tokens[0] in ("MACRO", "PIN", "PORT", "OBS", "END") \
                and ";" not in tokens:
            statements.append(tokens)
            continue
        for token in tokens:
            if token == ";":
                statements.append(words)
                words = []
            else:
                words.append(token)
    if words:
        raise LefError(f"unterminated statement {' '.join(words)}")
    return statements


def read_lef(path):
    macros = {}
    macro = None
    pin = None
    port_layer = None
    in_port = False
    in_obs = False
    for words in lef_statements(path):
        key = words[0]
        if macro is None:
            if key == "MACRO":
                macro = {"name": words[1], "pins": {}, "obs": {}, "attrs": {}}
            elif key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") or words == ["END", "LIBRARY"]:
                pass
            else:
                raise LefError(f"unexpected statement {' '.join(words)}")
        elif in_port or in_obs:
            if key == "LAYER":
                port_layer = words[1]
            elif key == "RECT":
                if port_layer is None or len(words) != 5:
                    raise LefError(f"bad RECT {' '.join(words)}")
                x0, y0, x1, y1 = (nm(v) for v in words[1:])
                rect = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                if in_obs:
                    macro["obs"].setdefault(port_layer, []).append(rect)
                else:
                    pin["shapes"].append((port_layer, rect))
            elif words == ["END"]:
                in_port = in_obs = False
                port_layer = None
            else:
                raise LefError(f"unexpected statement {' '.join(words)}")
        elif pin is not None:
            if key == "PORT":
                in_port = True
            elif key in ("DIRECTION", "USE", "SHAPE"):
                pin[key] = words[1]
            elif key == "END" and len(words) == 2 and words[1] == pin["name"]:
                if pin["name"] in macro["pins"]:
                    raise LefError(f"pin {pin['name']} given twice")
                macro["pins"][pin["name"]] = pin
                pin = None
            else:
                raise LefError(f"unexpected statement {' '.join(words)} in pin {pin['name']}")
        else:
            if key == "PIN":
                pin = {"name": words[1], "shapes": []}
            elif key == "OBS":
                in_obs = True
            elif key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
                macro["attrs"][key] = words[1:]
            elif key == "END" and len(words) == 2 and words[1] == macro["name"]:
                macros[macro["name"]] = macro
                macro = None
            else:
                raise LefError(f"unexpected statement {' '.join(words)}")
    if macro is not None or pin is not None:
        raise LefError("file ends inside a macro")
    return macros


# LIBERTY READER
class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    pattern = re.compile(r'\s+|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            raise LibertyError(f"unreadable text at offset {position}")
        position = match.end()
        token = match.group(0)
        if not token.isspace():
            yield token


def read_liberty(path):
    try:
        return parse_liberty(list(liberty_tokens(open(path).read())))
    except IndexError:
        raise LibertyError("unexpected end of file")


def parse_liberty(tokens):
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise LibertyError("unexpected end of file")
        token = tokens[index]
        if expected is not None and token != expected:
            raise LibertyError(f"expected {expected!r}, found {token!r} (token {index})")
        index += 1
        return token

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def body(group):
        while tokens[index] != "}":
            name = take()
            token = take()
            if token == ":":
                value = take()
                take(";")
                if name in group.attrs:
                    raise LibertyError(f"{name} given twice in {group.kind} {group.args}")
                group.attrs[name] = unquote(value)
            elif token == "(":
                args = []
                while tokens[index] != ")":
                    args.append(unquote(take()))
                    if tokens[index] == ",":
                        take(",")
                take(")")
                if tokens[index] == "{":
                    take("{")
                    child = Group(name, args)
                    body(child)
                    take("}")
                    group.groups.append(child)
                else:
                    take(";")
                    group.complex.setdefault(name, []).append(args)
            else:
                raise LibertyError(f"unexpected {token!r} after {name!r}")

    root = Group("file", [])
    body_tokens_end = len(tokens)
    while index < body_tokens_end:
        kind = take()
        take("(")
        args = []
        while tokens[index] != ")":
            args.append(unquote(take()))
        take(")")
        take("{")
        group = Group(kind, args)
        body(group)
        take("}")
        root.groups.append(group)
    return root


def table_values(group):
    values = []
    for row in group.complex.get("values", []):
        for item in row:
            values.extend(float(v) for v in item.replace(",", " ").split())
    return values


# GEOMETRY
def grow(rect, margin):
    x0, y0, x1, y1 = rect
    return (max(0, x0 - margin), max(0, y0 - margin),
            min(WIDTH, x1 + margin), min(HEIGHT, y1 + margin))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def union_intervals(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def intersection_length(first, second):
    total = 0
    for a0, a1 in first:
        for b0, b1 in second:
            total += max(0, min(a1, b1) - max(a0, b0))
    return total


def sweep_layer(obstructions, keep_outs, allowed):
    # Sweeps x slabs and returns the obstruction area inside keep-outs and
    # the area left open outside the allowed cut-back, each with a spot.
    xs = {0, WIDTH}
    for rect in obstructions + keep_outs + allowed:
        xs.update((rect[0], rect[2]))
    xs = sorted(x for x in xs if 0 <= x <= WIDTH)
    sets = [sorted(rects) for rects in (obstructions, keep_outs, allowed)]
    pointers = [0, 0, 0]
    active = [[], [], []]
    blocked_area, blocked_spot = 0, None
    open_area, open_spot = 0, None
    for left, right in zip(xs, xs[1:]):
        for k in range(3):
            while pointers[k] < len(sets[k]) and sets[k][pointers[k]][0] <= left:
                active[k].append(sets[k][pointers[k]])
                pointers[k] += 1
            active[k] = [r for r in active[k] if r[2] > left]
        obs = union_intervals([(r[1], r[3]) for r in active[0]])
        keep = union_intervals([(r[1], r[3]) for r in active[1]])
        covered = union_intervals([(r[1], r[3]) for r in active[0] + active[2]])
        slab = right - left
        clash = intersection_length(obs, keep)
        if clash:
            blocked_area += clash * slab
            blocked_spot = blocked_spot or (left, right)
        gap = HEIGHT - intersection_length(covered, [(0, HEIGHT)])
        if gap:
            open_area += gap * slab
            open_spot = open_spot or (left, right)
    return (blocked_area, blocked_spot), (open_area, open_spot)


def um(value):
    return f"{value / 1000:.3f}"


# CHECKS
def check_headers(results, views):
    for name in VIEW_FILES:
        path = os.path.join(views, name)
        problems = []
        if not os.path.exists(path):
            problems.append("missing")
        else:
            head = "".join(open(path).readlines()[:3])
            if f"Generated by {GENERATOR}" not in head:
                problems.append(f"first lines do not say that {GENERATOR} generates the file")
        results.item(f"header/{name}", problems)


def check_regenerated(results, views, work):
    regen = os.path.join(work, "regen")
    shutil.rmtree(regen, ignore_errors=True)
    os.makedirs(regen)
    run = subprocess.run(["tclsh", os.path.join(REPO, GENERATOR), "-out", regen],
                         capture_output=True, text=True, timeout=TOOL_TIMEOUT_S)
    for name in VIEW_FILES:
        problems = []
        if run.returncode != 0:
            problems.append("generator failed: " + run.stderr.strip()[-200:])
        elif not os.path.exists(os.path.join(views, name)):
            problems.append("committed file missing")
        elif not filecmp.cmp(os.path.join(regen, name), os.path.join(views, name), shallow=False):
            problems.append(f"differs from {os.path.join(regen, name)}")
        results.item(f"regen/{name}", problems)


def check_lef(results, path, tech, tracks, expected):
    try:
        macros = read_lef(path)
    except (LefError, OSError, ValueError) as error:
        results.item("lef/read", [str(error)])
        return None
    results.item("lef/read", [])

    # Macro
    problems = []
    if list(macros) != ["ddr5_phy"]:
        problems.append(f"macros {sorted(macros)}, expected ddr5_phy alone")
    macro = macros.get("ddr5_phy")
    if macro is None:
        results.item("lef/macro", problems)
        return None
    attrs = macro["attrs"]
    if attrs.get("CLASS") != ["BLOCK"]:
        problems.append(f"CLASS {attrs.get('CLASS')}")
    origin = attrs.get("ORIGIN", [])
    if len(origin) != 2 or any(float(v) != 0 for v in origin):
        problems.append(f"ORIGIN {' '.join(origin)}")
    size = attrs.get("SIZE", [])
    if len(size) != 3 or size[1] != "BY" or (nm(size[0]), nm(size[2])) != (WIDTH, HEIGHT):
        problems.append(f"SIZE {' '.join(size)}, expected {um(WIDTH)} BY {um(HEIGHT)}")
    if any(word.startswith("R90") for word in attrs.get("SYMMETRY", [])):
        problems.append("SYMMETRY allows a rotation")
    results.item("lef/macro", problems)

    # Pin set and directions
    pins = macro["pins"]
    problems = []
    signal_names = {name for name in pins if name not in ("VDD", "VSS")}
    for name in sorted(set(expected) - signal_names):
        problems.append(f"missing {name}")
    for name in sorted(signal_names - set(expected)):
        problems.append(f"extra {name}")
    for name in sorted(signal_names & set(expected)):
        if pins[name].get("DIRECTION", "").lower() != expected[name]:
            problems.append(f"{name} is {pins[name].get('DIRECTION')}")
        use = pins[name].get("USE")
        wanted = "CLOCK" if name in CLOCK_INPUTS | {CORE_CLOCK} else "SIGNAL"
        if use != wanted:
            problems.append(f"{name} USE {use}, expected {wanted}")
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if net not in pins:
            problems.append(f"missing {net}")
        elif pins[net].get("USE") != use:
            problems.append(f"{net} USE {pins[net].get('USE')}, expected {use}")
    results.item("lef/pins", problems)

    # Signal pin shapes
    outline = (0, 0, WIDTH, HEIGHT)
    problems = []
    centers = []
    for name in sorted(signal_names):
        shapes = pins[name]["shapes"]
        if len(shapes) != 1:
            problems.append(f"{name} has {len(shapes)} shapes")
            continue
        layer, rect = shapes[0]
        if layer not in ("M4", "M5"):
            problems.append(f"{name} on {layer}")
            continue
        vertical = tech[layer]["DIRECTION"] == "VERTICAL"
        across = rect[2] - rect[0] if vertical else rect[3] - rect[1]
        center = (rect[0] + rect[2]) / 2 if vertical else (rect[1] + rect[3]) / 2
        offset = tracks[layer]["x_offset" if vertical else "y_offset"]
        pitch = tracks[layer]["x_pitch" if vertical else "y_pitch"]
        if across != nm(tech[layer]["WIDTH"]):
            problems.append(f"{name} is {um(across)} wide, the minimum is {tech[layer]['WIDTH']}")
        if (center - offset) % pitch:
            problems.append(f"{name} centre {um(center)} is off the {layer} tracks")
        if (rect[2] - rect[0]) * (rect[3] - rect[1]) < nm(tech[layer]["AREA"]) * 1000:
            problems.append(f"{name} is under the {layer} minimum area")
        if not inside(rect, outline):
            problems.append(f"{name} lies outside the outline")
        if rect[3] != HEIGHT:
            problems.append(f"{name} does not reach the north edge")
        centers.append(((rect[0] + rect[2]) / 2, name, layer))
    results.item("lef/signal_shapes", problems)

    problems = []
    centers.sort()
    for (x_a, name_a, layer_a), (x_b, name_b, layer_b) in zip(centers, centers[1:]):
        if layer_a != layer_b:
            continue
        least = PIN_PITCH_TRACKS * tracks[layer_a]["x_pitch"]
        if x_b - x_a < least:
            problems.append(f"{name_a} and {name_b} are {um(x_b - x_a)} apart, under {um(least)}")
    results.item("lef/pin_pitch", problems)

    # PLL corner and dfi_clk
    def shape(name):
        return pins[name]["shapes"][0][1] if name in pins and pins[name]["shapes"] else None

    problems = []
    for name in ("ck_ref", CORE_CLOCK):
        rect = shape(name)
        if rect is None or not inside(rect, PLL_CORNER):
            problems.append(f"{name} is not inside the PLL corner")
    for name in sorted(signal_names - {"ck_ref", CORE_CLOCK}):
        rect = shape(name)
        if rect is not None and overlaps(rect, PLL_CORNER):
            problems.append(f"{name} lies in the PLL corner")
    results.item("lef/pll_corner", problems)

    problems = []
    clock = shape("dfi_clk")
    if clock is None:
        problems.append("dfi_clk has no shape")
    else:
        if not (PLL_CORNER[0] - DFI_CLK_REACH <= clock[0] and clock[2] <= PLL_CORNER[0]):
            problems.append(f"dfi_clk at x {um(clock[0])} is not within {um(DFI_CLK_REACH)} um west of the PLL corner")
        for name in sorted(signal_names - CLOCK_INPUTS - {CORE_CLOCK}):
            rect = shape(name)
            if rect is not None and rect[2] > clock[0]:
                problems.append(f"{name} lies east of dfi_clk")
    results.item("lef/dfi_clk", problems)

    # Supply stripes
    problems = []
    stripes = []
    for net in ("VDD", "VSS"):
        shapes = pins.get(net, {}).get("shapes", [])
        if not shapes:
            problems.append(f"{net} has no shape")
        for layer, rect in shapes:
            if layer != "M7":
                problems.append(f"{net} shape on {layer}")
                continue
            width = rect[2] - rect[0]
            if width not in tech["M7"]["WIDTHTABLE"] or width < MIN_STRIPE_WIDTH:
                problems.append(f"{net} stripe at x {um(rect[0])} is {um(width)} wide")
            if ((rect[0] + rect[2]) / 2 - tracks["M7"]["x_offset"]) % tracks["M7"]["x_pitch"]:
                problems.append(f"{net} stripe at x {um(rect[0])} is off the M7 tracks")
            if overlaps(grow(rect, 2 * nm(tech["M7"]["SPACING"])), PLL_CORNER):
                problems.append(f"{net} stripe at x {um(rect[0])} reaches the PLL corner")
            if rect[1] != 0 or (rect[3] != HEIGHT and rect[2] <= PLL_CORNER[0]):
                problems.append(f"{net} stripe at x {um(rect[0])} does not run across the macro")
            if not inside(rect, outline):
                problems.append(f"{net} stripe at x {um(rect[0])} lies outside the outline")
            stripes.append(((rect[0] + rect[2]) / 2, net))
    stripes.sort()
    steps = {b[0] - a[0] for a, b in zip(stripes, stripes[1:])}
    if len(steps) > 1:
        problems.append(f"stripe pitch varies: {sorted(um(s) for s in steps)}")
    if any(a[1] == b[1] for a, b in zip(stripes, stripes[1:])):
        problems.append("VDD and VSS stripes do not alternate")
    results.item("lef/supply", problems)

    # Obstructions
    obs = macro["obs"]
    problems = []
    if sorted(obs) != OBS_LAYERS:
        problems.append(f"obstruction layers {sorted(obs)}, expected {OBS_LAYERS}")
    for layer, rects in obs.items():
        for rect in rects:
            if not inside(rect, outline):
                problems.append(f"{layer} obstruction {rect} leaves the outline")
    results.item("lef/obs_layers", problems)

    keep_outs = {layer: [] for layer in OBS_LAYERS}
    allowed = {layer: [] for layer in OBS_LAYERS}
    for name, pin in pins.items():
        for layer, rect in pin["shapes"]:
            if layer not in ROUTING_LAYERS:
                continue
            reach = [layer]
            if name not in ("VDD", "VSS"):
                reach.append(ROUTING_LAYERS[ROUTING_LAYERS.index(layer) + 1])
            for target in reach:
                if target in keep_outs:
                    keep_outs[target].append(grow(rect, nm(tech[target]["OBS_SPACING"])))
                    allowed[target].append(grow(rect, MAX_CUT_BACK))
    for layer in OBS_LAYERS:
        (blocked, blocked_spot), (left_open, open_spot) = sweep_layer(
            obs.get(layer, []), keep_outs[layer], allowed[layer])
        problems = []
        if blocked:
            problems.append(f"obstruction covers {blocked / 1e6:.4f} um2 of pin access, first near x {um(blocked_spot[0])}")
        results.item(f"lef/obs_clearance/{layer}", problems)
        problems = []
        if left_open:
            problems.append(f"{left_open / 1e6:.4f} um2 of the outline is open away from pins, first near x {um(open_spot[0])}")
        results.item(f"lef/obs_coverage/{layer}", problems)
    return {name: pins[name].get("DIRECTION", "").lower() for name in signal_names}


def check_liberty(results, path, corner, kit, expected, lef_pins):
    tag = f"lib/{corner}"
    try:
        root = read_liberty(path)
    except (LibertyError, OSError, ValueError) as error:
        results.item(f"{tag}/read", [str(error)])
        return None
    results.item(f"{tag}/read", [])

    # Header
    problems = []
    libraries = root.children("library")
    if len(libraries) != 1:
        results.item(f"{tag}/header", [f"{len(libraries)} library groups"])
        return None
    library = libraries[0]
    attrs = library.attrs
    if attrs.get("time_unit") != "1ps":
        problems.append(f"time_unit {attrs.get('time_unit')}")
    if attrs.get("voltage_unit") != "1V":
        problems.append(f"voltage_unit {attrs.get('voltage_unit')}")
    load_unit = library.complex.get("capacitive_load_unit", [[]])[0]
    if [v.strip().lower() for v in load_unit] != ["1", "ff"]:
        problems.append(f"capacitive_load_unit {load_unit}")
    conditions = library.children("operating_conditions")
    if [c.args for c in conditions] != [[kit["condition"]]]:
        problems.append(f"operating_conditions {[c.args for c in conditions]}, the kit's {corner.upper()} is {kit['condition']}")
    else:
        condition = conditions[0].attrs
        if float(condition.get("voltage", "nan")) != kit["voltage"]:
            problems.append(f"voltage {condition.get('voltage')}, the kit's is {kit['voltage']}")
        if float(condition.get("temperature", "nan")) != kit["temperature"]:
            problems.append(f"temperature {condition.get('temperature')}, the kit's is {kit['temperature']}")
    if attrs.get("default_operating_conditions") != kit["condition"]:
        problems.append(f"default_operating_conditions {attrs.get('default_operating_conditions')}")
    if float(attrs.get("nom_voltage", "nan")) != kit["voltage"]:
        problems.append(f"nom_voltage {attrs.get('nom_voltage')}")
    if float(attrs.get("nom_temperature", "nan")) != kit["temperature"]:
        problems.append(f"nom_temperature {attrs.get('nom_temperature')}")
    supplies = {args[0].strip(): float(args[1]) for args in library.complex.get("voltage_map", [])}
    if supplies.get("VDD") != kit["vdd"] or supplies.get("VSS") != 0:
        problems.append(f"voltage_map {supplies}")
    results.item(f"{tag}/header", problems)

    # Cell
    problems = []
    cells = library.children("cell")
    if [c.args for c in cells] != [["ddr5_phy"]]:
        results.item(f"{tag}/cell", [f"cells {[c.args for c in cells]}, expected ddr5_phy alone"])
        return None
    cell = cells[0]
    if float(cell.attrs.get("area", "nan")) != WIDTH / 1000 * HEIGHT / 1000:
        problems.append(f"area {cell.attrs.get('area')}, the outline is {WIDTH / 1000 * HEIGHT / 1000:g}")
    for flag in ("is_macro_cell", "dont_use", "dont_touch"):
        if cell.attrs.get(flag) != "true":
            problems.append(f"{flag} is not true")
    if float(cell.attrs.get("cell_leakage_power", "0")) > MAX_LEAKAGE_PW:
        problems.append(f"leakage {cell.attrs.get('cell_leakage_power')} pW")
    pg = {g.args[0]: g.attrs.get("pg_type") for g in cell.children("pg_pin")}
    if pg != {"VDD": "primary_power", "VSS": "primary_ground"}:
        problems.append(f"pg_pins {pg}")
    results.item(f"{tag}/cell", problems)

    # Pins, with buses expanded to bits
    types = {}
    for group in library.children("type"):
        types[group.args[0]] = (int(group.attrs["bit_from"]), int(group.attrs["bit_to"]))
    pins = {}
    problems = []
    for group in cell.children("pin"):
        pins[group.args[0]] = group
    for group in cell.children("bus"):
        bus_type = group.attrs.get("bus_type")
        if bus_type not in types:
            problems.append(f"bus {group.args[0]} has no type")
            continue
        low, high = sorted(types[bus_type])
        for bit in range(low, high + 1):
            pins[f"{group.args[0]}[{bit}]"] = group
    for name in sorted(set(expected) - set(pins)):
        problems.append(f"missing {name}")
    for name in sorted(set(pins) - set(expected)):
        problems.append(f"extra {name}")
    for name in sorted(set(pins) & set(expected)):
        if pins[name].attrs.get("direction") != expected[name]:
            problems.append(f"{name} is {pins[name].attrs.get('direction')}")
    if lef_pins is not None and set(lef_pins) != set(pins):
        problems.append("pin set differs from the LEF")
    results.item(f"{tag}/pins", problems)

    # Clock pins
    problems = []
    for name in sorted(CLOCK_INPUTS):
        group = pins.get(name)
        if group is None:
            continue
        if group.attrs.get("clock") != "true":
            problems.append(f"{name} is not a clock")
        if group.children("timing"):
            problems.append(f"{name} has timing groups")
    core = pins.get(CORE_CLOCK)
    if core is not None:
        arcs = core.children("timing")
        if len(arcs) != 1 or arcs[0].attrs.get("related_pin") != "ck_ref" \
                or arcs[0].attrs.get("timing_type") != "rising_edge":
            problems.append(f"{CORE_CLOCK} needs one rising_edge arc from ck_ref")
        else:
            for table in ("cell_rise", "cell_fall"):
                values = [v for g in arcs[0].children(table) for v in table_values(g)]
                if not values or min(values) <= 0:
                    problems.append(f"{CORE_CLOCK} {table} {values}")
    results.item(f"{tag}/clocks", problems)

    # Sampled inputs
    problems = []
    seen = set()
    for name, direction in sorted(expected.items()):
        group = pins.get(name)
        if direction != "input" or name in CLOCK_INPUTS or group is None or id(group) in seen:
            continue
        seen.add(id(group))
        capacitance = float(group.attrs.get("capacitance", "nan"))
        if not INPUT_CAP_FF[0] <= capacitance <= INPUT_CAP_FF[1]:
            problems.append(f"{name} capacitance {group.attrs.get('capacitance')}")
        arcs = group.children("timing")
        kinds = sorted(arc.attrs.get("timing_type", "") for arc in arcs)
        if kinds != ["hold_rising", "setup_rising"]:
            problems.append(f"{name} has timing {kinds}, expected one setup_rising and one hold_rising")
        for arc in arcs:
            if arc.attrs.get("related_pin") != "dfi_clk":
                problems.append(f"{name} is checked against {arc.attrs.get('related_pin')}")
            wanted = SETUP_PS if arc.attrs.get("timing_type") == "setup_rising" else HOLD_PS
            for table in ("rise_constraint", "fall_constraint"):
                values = [v for g in arc.children(table) for v in table_values(g)]
                if not values or any(v != wanted for v in values):
                    problems.append(f"{name} {arc.attrs.get('timing_type')} {table} {values[:4]}, expected {wanted}")
    results.item(f"{tag}/inputs", problems)

    # Launched outputs
    problems = []
    seen = set()
    for name, direction in sorted(expected.items()):
        group = pins.get(name)
        if direction != "output" or name == CORE_CLOCK or group is None or id(group) in seen:
            continue
        seen.add(id(group))
        arcs = group.children("timing")
        if len(arcs) != 1 or arcs[0].attrs.get("related_pin") != "dfi_clk" \
                or arcs[0].attrs.get("timing_type") != "rising_edge":
            problems.append(f"{name} needs one rising_edge arc from dfi_clk")
            continue
        for table in ("cell_rise", "cell_fall"):
            values = [v for g in arcs[0].children(table) for v in table_values(g)]
            if not values or any(v != OUTPUT_DELAY_PS[corner] for v in values):
                problems.append(f"{name} {table} {values[:4]}, expected {OUTPUT_DELAY_PS[corner]}")
        for table in ("rise_transition", "fall_transition"):
            values = [v for g in arcs[0].children(table) for v in table_values(g)]
            if not values or min(values) <= 0 or max(values) > MAX_OUTPUT_TRANSITION_PS:
                problems.append(f"{name} {table} {values[:4]}")
    results.item(f"{tag}/outputs", problems)
    return set(pins)


# TOOLS
def run_tool(command, cwd, log):
    try:
        run = subprocess.run(command, cwd=cwd, capture_output=True, text=True,
                             timeout=TOOL_TIMEOUT_S, stdin=subprocess.DEVNULL)
    except FileNotFoundError:
        return None, f"{command[0]} not found"
    except subprocess.TimeoutExpired:
        return None, f"{command[0]} timed out"
    output = run.stdout + run.stderr
    with open(log, "w") as handle:
        handle.write(output)
    return run.returncode, output


def check_tools(results, views, work, flow_home):
    tool_dir = os.path.join(work, "tools")
    os.makedirs(tool_dir, exist_ok=True)
    for corner in CORNERS:
        lib = os.path.abspath(os.path.join(views, f"ddr5_phy_{corner}.lib"))

        script = os.path.join(tool_dir, f"sta_{corner}.tcl")
        with open(script, "w") as handle:
            handle.write(f"read_liberty {{{lib}}}\n")
            handle.write("puts \"cells read: [llength [get_lib_cells */ddr5_phy]]\"\n")
        code, output = run_tool(["sta", "-no_init", "-no_splash", "-exit", script],
                                tool_dir, os.path.join(tool_dir, f"sta_{corner}.log"))
        problems = []
        if code is None:
            problems.append(output)
        else:
            if code != 0 or "cells read: 1" not in output:
                problems.append(f"exit {code}, {output.strip()[-200:]}")
            problems += [line for line in output.splitlines() if re.search(r"warning|error", line, re.I)]
        results.item(f"tools/sta/{corner}", problems)

        code, output = run_tool(["yosys", "-p", f"read_liberty -lib {lib}"],
                                tool_dir, os.path.join(tool_dir, f"yosys_{corner}.log"))
        problems = []
        if code is None:
            problems.append(output)
        else:
            if code != 0 or "Imported 1 cell types" not in output:
                problems.append(f"exit {code}, {output.strip()[-200:]}")
            problems += [line for line in output.splitlines()
                         if re.search(r"warning|error", line, re.I) and "Warnings: " not in line
                         and "Found and reported 0 problems" not in line]
        results.item(f"tools/yosys/{corner}", problems)

    tech_lef = os.path.join(flow_home, "platforms/asap7/lef/asap7_tech_1x_201209.lef")
    lef = os.path.abspath(os.path.join(views, "ddr5_phy.lef"))
    script = os.path.join(tool_dir, "openroad_lef.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_lef {{{tech_lef}}}\n")
        handle.write(f"read_lef {{{lef}}}\n")
        handle.write("set master [[ord::get_db] findMaster ddr5_phy]\n")
        handle.write("puts \"master [$master getType] [$master getWidth] [$master getHeight] "
                     "[llength [$master getMTerms]]\"\n")
    code, output = run_tool(["openroad", "-no_init", "-no_splash", "-exit", script],
                            tool_dir, os.path.join(tool_dir, "openroad_lef.log"))
    problems = []
    if code is None:
        problems.append(output)
    else:
        terms = len(expected_pins()) + 2
        if code != 0 or f"master BLOCK {WIDTH} {HEIGHT} {terms}" not in output:
            problems.append(f"exit {code}, {output.strip()[-200:]}")
        problems += [line for line in output.splitlines() if re.search(r"\[(WARNING|ERROR)", line)]
    results.item("tools/openroad/lef", problems)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default=os.path.join(REPO, "views"))
    parser.add_argument("--work", default=os.path.join(REPO, "build/phy_views/check"))
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    results = Results()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home or not os.path.isdir(flow_home):
        results.item("kit", ["FLOW_HOME is not set to the flow's folder"])
        print(f"{results.passed} passed, {results.failed} failed")
        return 1
    try:
        tech = read_tech(flow_home)
        tracks = read_tracks(flow_home)
        kits = {corner: read_kit_corner(flow_home, upper) for corner, upper in CORNERS.items()}
        missing = [layer for layer in ROUTING_LAYERS if layer not in tech or layer not in tracks]
        results.item("kit", [f"no data for {layer}" for layer in missing])
    except (OSError, AttributeError, KeyError, ValueError) as error:
        results.item("kit", [f"kit files unreadable: {error}"])
        print(f"{results.passed} passed, {results.failed} failed")
        return 1

    expected = expected_pins()
    check_headers(results, args.views)
    check_regenerated(results, args.views, args.work)
    lef_pins = check_lef(results, os.path.join(args.views, "ddr5_phy.lef"), tech, tracks, expected)
    pin_sets = []
    for corner in CORNERS:
        pin_sets.append(check_liberty(results, os.path.join(args.views, f"ddr5_phy_{corner}.lib"),
                                      corner, kits[corner], expected, lef_pins))
    problems = []
    if any(pins is None for pins in pin_sets) or lef_pins is None:
        problems.append("a view could not be read")
    elif any(pins != set(lef_pins) for pins in pin_sets):
        problems.append("the LEF and the three Liberty files differ in pins")
    results.item("pins_agree", problems)
    check_tools(results, args.views, args.work, flow_home)

    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
