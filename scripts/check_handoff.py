#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

TOP = "nobeoka_eq"
WRAPPER = "nobeoka_eq_wrapper"
INSTANCE = "u_block"
CORNERS = ("ss", "ff")
MODES = ("func", "shift")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
LEF_DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
OBSTRUCTED_LAYERS = [f"M{index}" for index in range(1, 8)]
SLACKS = ("setup rise", "setup fall", "hold rise", "hold fall")
VIEWS = ("max", "min")

# Bounds on a port's slack through the models less its flat slack, in ps
# (integration notes, "Timing models").
OPTIMISTIC_LIMIT = 1.0
PESSIMISTIC_LIMIT = 15.0

counts = {"passed": 0, "failed": 0}


def report(passed, name, detail):
    counts["passed" if passed else "failed"] += 1
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


# NETLIST PORTS
def netlist_ports(path):
    text = path.read_text()
    header = re.search(r"^module\s+(\S+)\s*\((.*?)\);", text, re.S | re.M)
    if not header or header.group(1) != TOP:
        raise ValueError(f"{path} has no module {TOP}")
    names = [name.strip() for name in header.group(2).split(",")]
    body = text[header.end():text.index("endmodule", header.end())]
    ports = {}
    declared = re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", body, re.M)
    for direction, msb, lsb, name in declared:
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    missing = {name for name in names} - {re.sub(r"\[\d+\]$", "", port) for port in ports}
    if missing:
        raise ValueError(f"{path}: ports without a declaration: {sorted(missing)[:5]}")
    return ports


def netlist_buses(path):
    text = path.read_text()
    header = re.search(r"^module\s+\S+\s*\(.*?\);", text, re.S | re.M)
    body = text[header.end():text.index("endmodule", header.end())]
    return re.findall(r"^\s*(input|output|inout)\s+((?:\[\d+:\d+\]\s+)?)([\w$]+)\s*;", body, re.M)


# LEF
def read_lef(path):
    lef = {"size": None, "pins": {}, "obstructions": {}}
    pin = None
    layer = None
    section = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            lef["pins"][words[1]] = pin
            section = "pin"
        elif keyword == "OBS":
            section = "obstruction"
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
            if section == "obstruction":
                lef["obstructions"].setdefault(layer, [])
        elif keyword == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if section == "pin":
                pin["shapes"].append((layer, box))
            elif section == "obstruction":
                lef["obstructions"][layer].append(box)
            else:
                raise ValueError(f"{path}:{number}: RECT outside a pin or the obstructions")
        elif keyword == "END" and len(words) > 1 and section == "pin" and words[1] in lef["pins"]:
            section = None
        elif keyword == "END" and len(words) == 1 and section == "obstruction":
            section = None
    if lef["size"] is None:
        raise ValueError(f"{path} has no SIZE")
    return lef


# LIBERTY
def read_liberty(path):
    pins = {}
    stack = []
    for line in path.read_text().splitlines():
        line = line.strip()
        group = re.match(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if group:
            stack.append(group.groups())
            if group.group(1) in ("pin", "pg_pin"):
                pins[group.group(2)] = {"kind": group.group(1), "arcs": set(), "related": None}
            elif group.group(1) == "timing":
                owner = next((name for kind, name in reversed(stack) if kind == "pin"), None)
                if owner is None:
                    raise ValueError(f"{path}: timing group outside a pin")
                pins[owner]["related"] = None
            continue
        if line.startswith("}"):
            stack.pop()
            continue
        owner = next((name for kind, name in reversed(stack) if kind in ("pin", "pg_pin")), None)
        attribute = re.match(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
        if owner is None or not attribute:
            continue
        key, value = attribute.groups()
        pin = pins[owner]
        if key == "related_pin":
            pin["related"] = value
        elif key == "timing_type":
            pin["arcs"].add((pin["related"], value))
        elif key in ("direction", "capacitance", "clock", "pg_type"):
            pin[key] = value
    if stack:
        raise ValueError(f"{path}: unbalanced braces")
    return pins


# GDS
def layer_map():
    technology = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/KLayout/asap7.lyt"
    entries = re.findall(r"'([\w.]+) : (\d+)/(\d+)'", technology.read_text())
    if not entries:
        raise ValueError(f"{technology} has no layer map")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def gds_pins(path):
    import klayout.db as db

    layers = layer_map()
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    if top.name != TOP:
        raise ValueError(f"{path}: top cell is {top.name}")
    to_um = layout.dbu
    shapes = {}
    # Routing on M1 to M7 holds far too many shapes to read one by one, and
    # only the M8 straps are needed from the drawing layers.
    kinds = [(f"M{index}", kind) for index in range(1, 10) for kind in ("pin", "label")] + [("M8", "drawing")]
    suffixes = {"pin": ".PIN", "label": ".LABEL", "drawing": ""}
    for name, kind in kinds:
        layer, datatype = layers[name + suffixes[kind]]
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if kind == "label":
                if shape.is_text():
                    point = shape.text.trans.disp
                    shapes.setdefault((name, "label", shape.text.string), []).append((point.x * to_um, point.y * to_um))
                continue
            net = shape.property(1)
            if net is None:
                continue
            box = shape.bbox()
            box_um = tuple(round(value * to_um, 4) for value in (box.left, box.bottom, box.right, box.top))
            shapes.setdefault((name, kind, net), []).append(box_um)
    outline_layer, outline_datatype = layers["DIEAREA"]
    outline_index = layout.find_layer(outline_layer, outline_datatype)
    outline = None
    if outline_index is not None:
        box = db.Region(top.shapes(outline_index)).bbox()
        outline = (box.width() * to_um, box.height() * to_um)
    return shapes, outline


def same_box(first, second):
    return all(abs(a - b) < 1e-3 for a, b in zip(first, second))


def check_pins(handoff):
    ports = netlist_ports(handoff / f"{TOP}.v")
    power_ports = netlist_ports(handoff / f"{TOP}_pg.v")
    lef = read_lef(handoff / f"{TOP}.lef")
    shapes, outline = gds_pins(handoff / f"{TOP}.gds")

    report(outline is not None and same_box(outline, lef["size"]), "lef outline",
           f"SIZE {lef['size'][0]} x {lef['size'][1]} um, GDS die area {outline}")

    signal_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signal_pins))
    extra = sorted(set(signal_pins) - set(ports))
    wrong_direction = sorted(name for name in set(ports) & set(signal_pins)
                             if signal_pins[name]["direction"] != LEF_DIRECTIONS[ports[name]])
    report(not missing and not extra and not wrong_direction, "lef pins against netlist",
           f"{len(signal_pins)} signal pins, {len(ports)} netlist ports, "
           f"{len(missing)} missing {missing[:3]}, {len(extra)} extra {extra[:3]}, "
           f"{len(wrong_direction)} with another direction {wrong_direction[:3]}")

    expected_power = dict(ports, **{net: "inout" for net in SUPPLIES})
    report(power_ports == expected_power, "power netlist ports",
           f"{len(power_ports)} ports, the netlist's {len(ports)} with {' and '.join(SUPPLIES)}")

    # A pin shape carries the name of its net, which the ECO may have given
    # another name than the port, so pins are found by the label inside.
    pin_boxes = {}
    for (layer, kind, net), boxes in shapes.items():
        if kind == "pin":
            pin_boxes.setdefault(layer, []).extend(boxes)
    mismatched = []
    for name, pin in sorted(signal_pins.items()):
        drawn = sorted(pin["shapes"])
        in_gds = sorted((layer, box) for layer, boxes in pin_boxes.items() for box in boxes
                        if any(box[0] <= x <= box[2] and box[1] <= y <= box[3]
                               for x, y in shapes.get((layer, "label", name), [])))
        if len(drawn) != len(in_gds) or not all(a[0] == b[0] and same_box(a[1], b[1]) for a, b in zip(drawn, in_gds)):
            mismatched.append(f"{name} LEF {drawn} GDS {in_gds}")
    report(not mismatched, "lef signal pins against gds",
           f"{len(signal_pins) - len(mismatched)} of {len(signal_pins)} pins equal in layer and box to the "
           f"labelled GDS pin shapes" + (f"; first: {mismatched[0]}" if mismatched else ""))

    # The streamer marks the M9 supply pins on the pin datatype. The M8
    # straps carry no pin there, so they are held to the drawn straps.
    for net, use in SUPPLIES.items():
        pin = lef["pins"].get(net)
        if pin is None:
            report(False, f"lef {net} pin", "missing")
            continue
        problems = [] if pin["use"] == use else [f"USE {pin['use']}"]
        for layer, kind in (("M8", "drawing"), ("M9", "pin")):
            drawn = sorted(box for shape_layer, box in pin["shapes"] if shape_layer == layer)
            in_gds = sorted(shapes.get((layer, kind, net), []))
            if not drawn:
                problems.append(f"no {layer} shape")
            elif len(drawn) != len(in_gds) or not all(same_box(a, b) for a, b in zip(drawn, in_gds)):
                problems.append(f"{layer} {len(drawn)} shapes against {len(in_gds)} in the GDS")
        other = sorted({layer for layer, box in pin["shapes"]} - {"M8", "M9"})
        if other:
            problems.append(f"shapes on {other}")
        straps = ", ".join(f"{layer} {sum(1 for shape in pin['shapes'] if shape[0] == layer)}" for layer in ("M8", "M9"))
        report(not problems, f"lef {net} pin against gds", f"USE {pin['use']}, straps {straps}" +
               (f"; {'; '.join(problems)}" if problems else ", equal to the GDS straps"))

    width, height = lef["size"]
    uncovered = [layer for layer in OBSTRUCTED_LAYERS
                 if not any(same_box(box, (0.0, 0.0, width, height)) for box in lef["obstructions"].get(layer, []))]
    covered_pins = []
    for net in SUPPLIES:
        for layer, box in lef["pins"].get(net, {"shapes": []})["shapes"]:
            for obstruction in lef["obstructions"].get(layer, []):
                if (min(box[2], obstruction[2]) - max(box[0], obstruction[0]) > 1e-3 and
                        min(box[3], obstruction[3]) - max(box[1], obstruction[1]) > 1e-3):
                    covered_pins.append(f"{net} {layer} {box}")
    report(not uncovered and not covered_pins, "lef obstructions",
           f"outline obstructed on {', '.join(OBSTRUCTED_LAYERS)}"
           + (f", missing on {uncovered}" if uncovered else "")
           + f"; {len(covered_pins)} supply shapes under an obstruction" + (f" ({covered_pins[0]})" if covered_pins else ""))
    return ports


# TIMING
def run_sta(log, **settings):
    environment = dict(os.environ, FLOW_DIR="flow", **{f"CHECK_{key.upper()}": str(value) for key, value in settings.items()})
    Path(settings["output"]).unlink(missing_ok=True)
    with open(log, "w") as output:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "scripts/check_handoff_timing.tcl"],
                                env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=1800).returncode
    if status != 0 or not Path(settings["output"]).exists():
        raise RuntimeError(f"sta ended with status {status}, see {log}")
    return read_results(settings["output"])


def read_results(path):
    results = {"messages": [], "ports": {}, "references": {}, "complete": False}
    for line in Path(path).read_text().splitlines():
        words = line.split(" ", 1)
        if words[0] == "message":
            results["messages"].append(words[1])
        elif words[0] == "port":
            name, direction, *slacks = words[1].split()
            if len(slacks) != len(SLACKS):
                raise ValueError(f"{path}: unread line {line!r}")
            results["ports"][name] = dict(zip(SLACKS, (slack_value(slack) for slack in slacks)), direction=direction)
        elif words[0] == "reference":
            name, late, early = words[1].split()
            results["references"][name] = (float(late), float(early))
        elif words[0] == "end":
            results["complete"] = True
        else:
            raise ValueError(f"{path}: unread line {line!r}")
    if not results["complete"]:
        raise RuntimeError(f"{path} ends early")
    return results


def slack_value(text):
    if text in ("INF", "-INF"):
        return None
    return float(text)


def joined_lines(text):
    return text.replace("\\\n", " ").splitlines()


# The wrapper has no register clock pin, so a port delay that counts from
# one counts from the clock edge at the wrapper port instead, moved by that
# pin's clock arrival in flat timing: the late arrival for a maximum delay
# and the early one for a minimum delay, as OpenSTA takes them. The global
# derates stay for the port drivers. The model's arcs hold the block's own
# derates, so the block instance takes none, as in the chip. The memories'
# derates name cells that the wrapper lacks.
def wrapper_constraints(text, references):
    lines = []
    pattern = re.compile(r"^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^}]*)\}\] (.*)$")
    for line in joined_lines(text):
        if line.startswith("current_design") or (line.startswith("set_timing_derate") and "get_lib_cells" in line):
            continue
        match = pattern.match(line)
        if match:
            command, kind, value, options, pin, objects = match.groups()
            late, early = references[pin]
            sides = {"-max", "-min"} & set(options.split())
            if len(sides) != 1:
                raise ValueError(f"port delay without one of -max and -min: {line}")
            side = sides.pop()[1:]
            if kind == "input":
                delay = float(value) + (late if side == "max" else early)
            else:
                delay = float(value) - (late if side == "max" else early)
            line = f"{command} {delay:.4f} {options} {objects}"
        elif "-reference_pin" in line:
            raise ValueError(f"unread reference pin in: {line}")
        lines.append(line)
    lines += [f"set_timing_derate -cell_delay -{side} 1.0 [get_cells {INSTANCE}]" for side in ("early", "late")]
    return "\n".join(lines) + "\n"


def wrapper_netlist(netlist):
    declarations = netlist_buses(netlist)
    names = [name for direction, width, name in declarations]
    lines = [f"module {WRAPPER} ({', '.join(names)});"]
    lines += [f"  {direction} {width}{name};" for direction, width, name in declarations]
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {TOP} {INSTANCE} (\n    {connections});", "endmodule", ""]
    return "\n".join(lines)


# Ports whose slack the model cannot give. A port held by case analysis has
# no path, and a clock port carries the block's internal paths in flat
# timing.
def unmatched_ports(sdc_text, liberty):
    reasons = {}
    for line in joined_lines(sdc_text):
        if line.startswith("set_case_analysis"):
            for name in re.findall(r"get_ports \{([^}]*)\}", line):
                reasons[name] = "held by case analysis"
    for name, pin in liberty.items():
        if pin.get("clock") == "true":
            reasons[name] = "clock port"
    return reasons


def compare_slacks(corner, flat, model, unmatched):
    for check in ("setup", "hold"):
        compared = 0
        unconstrained = 0
        outside = []
        highest = (float("-inf"), None)
        lowest = (float("inf"), None)
        for name, values in sorted(flat["ports"].items()):
            if name in unmatched:
                continue
            if name not in model["ports"]:
                outside.append(f"{name} not in the wrapper")
                continue
            for slack in (f"{check} rise", f"{check} fall"):
                flat_slack = values[slack]
                model_slack = model["ports"][name][slack]
                if flat_slack is None and model_slack is None:
                    unconstrained += 1
                    continue
                if flat_slack is None or model_slack is None:
                    outside.append(f"{name} {slack} flat {flat_slack} model {model_slack}")
                    continue
                compared += 1
                difference = model_slack - flat_slack
                if difference > highest[0]:
                    highest = (difference, f"{name} {slack}")
                if difference < lowest[0]:
                    lowest = (difference, f"{name} {slack}")
                if difference > OPTIMISTIC_LIMIT or difference < -PESSIMISTIC_LIMIT:
                    outside.append(f"{name} {slack} flat {flat_slack:.2f} model {model_slack:.2f} ps")
        detail = (f"{compared} port transitions between {-PESSIMISTIC_LIMIT:+.1f} and {OPTIMISTIC_LIMIT:+.1f} ps "
                  f"of flat timing, model less flat from {lowest[0]:+.2f} ps ({lowest[1]}) "
                  f"to {highest[0]:+.2f} ps ({highest[1]}), {unconstrained} unconstrained in both")
        if outside:
            detail += f"; {len(outside)} outside: {'; '.join(outside[:4])}"
        report(not outside and compared > 0, f"liberty {corner} {check}", detail)


def check_liberty_pins(label, liberty, ports, sdc_text):
    signal = {name: pin for name, pin in liberty.items() if pin["kind"] == "pin"}
    supplies = {name for name, pin in liberty.items() if pin["kind"] == "pg_pin"}
    wrong = sorted(name for name in set(ports) & set(signal) if signal[name].get("direction") != ports[name])
    clocks = sorted(re.findall(r"^create_clock .*\[get_ports \{([^}]*)\}\]", sdc_text, re.M))
    marked = sorted(name for name, pin in signal.items() if pin.get("clock") == "true")
    outputs = [name for name, direction in ports.items() if direction == "output"]
    without_arc = sorted(name for name in outputs if not any(kind == "rising_edge" for related, kind in signal.get(name, {"arcs": ()})["arcs"]))
    passed = (set(signal) == set(ports) and supplies == set(SUPPLIES) and not wrong
              and clocks == marked and not without_arc)
    report(passed, f"liberty {label} pins against netlist",
           f"{len(signal)} pins for {len(ports)} ports, {len(wrong)} with another direction, "
           f"supply pins {sorted(supplies)}, clock pins {marked} for clocks on {clocks}, "
           f"{len(outputs) - len(without_arc)} of {len(outputs)} outputs with a clock-to-output arc")


# The two views of a corner differ only in the values of their delay arcs.
def check_views_agree(corner, views):
    late, early = views["max"], views["min"]
    differ = sorted(name for name in set(late) | set(early)
                    if name not in late or name not in early or late[name]["arcs"] != early[name]["arcs"])
    report(not differ, f"liberty {corner} max and min arcs",
           f"{len(late)} and {len(early)} pins, {len(differ)} with other arcs"
           + (f": {differ[:4]}" if differ else ""))


def check_timing(handoff, work, pool, ports):
    netlist = handoff / f"{TOP}.v"
    sdc = handoff / f"{TOP}_func.sdc"
    sdc_text = sdc.read_text()
    references = sorted(set(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", sdc_text)))
    (work / f"{WRAPPER}.v").write_text(wrapper_netlist(netlist))
    flat_jobs = {corner: pool.submit(run_sta, work / f"flat_{corner}.log", role="flat", corner=corner,
                                     netlist=netlist, top=TOP, spef=handoff / f"{TOP}_{corner}.spef", sdc=sdc,
                                     reference_pins=" ".join(references), output=work / f"flat_{corner}.txt")
                 for corner in CORNERS}
    for corner in CORNERS:
        files = {view: handoff / f"{TOP}_{corner}_{view}.lib" for view in VIEWS}
        views = {view: read_liberty(path) for view, path in files.items()}
        for view in VIEWS:
            check_liberty_pins(f"{corner} {view}", views[view], ports, sdc_text)
        check_views_agree(corner, views)
        unmatched = unmatched_ports(sdc_text, views["max"])
        flat = flat_jobs[corner].result()
        wrapper_sdc = work / f"{WRAPPER}_{corner}.sdc"
        wrapper_sdc.write_text(wrapper_constraints(sdc_text, flat["references"]))
        model = run_sta(work / f"model_{corner}.log", role="model", corner=corner, model_max=files["max"],
                        model_min=files["min"], netlist=work / f"{WRAPPER}.v", top=WRAPPER, sdc=wrapper_sdc,
                        output=work / f"model_{corner}.txt")
        messages = flat["messages"] + model["messages"]
        report(not messages, f"liberty {corner} sessions", f"{len(messages)} messages reading the constraints"
               + (f": {messages[0]}" if messages else ""))
        compare_slacks(corner, flat, model, unmatched)
        print(f"NOT CHECKED liberty {corner}: "
              + ", ".join(f"{name} ({reason})" for name, reason in sorted(unmatched.items())))


# CONSTRAINTS
def start_constraints(handoff, work, pool, mode):
    sdc = handoff / f"{TOP}_{mode}.sdc"
    return pool.submit(run_sta, work / f"sdc_{mode}.log", role="constraints", corner="ss",
                       netlist=handoff / f"{TOP}.v", top=TOP, sdc=sdc, output=work / f"sdc_{mode}.txt")


def check_constraints(handoff, mode, job):
    text = (handoff / f"{TOP}_{mode}.sdc").read_text()
    outside = re.findall(r"^\s*(?:source|read_sdc|include)\b.*$", text, re.M)
    clocks = re.findall(r"^create_clock .*$", text, re.M)
    messages = job.result()["messages"]
    report(not messages and not outside and clocks, f"sdc {mode}",
           f"{len(clocks)} clocks, {len(messages)} messages reading it on the hand-off netlist"
           + (f": {messages[0]}" if messages else "") + (f"; reads other files: {outside}" if outside else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    arguments = parser.parse_args()
    arguments.work.mkdir(parents=True, exist_ok=True)

    ports = None
    try:
        ports = check_pins(arguments.handoff)
    except Exception as error:
        report(False, "pins", f"could not run: {error}")

    # Four sta sessions at most run at once, each on one thread.
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        jobs = {}
        for mode in MODES:
            try:
                jobs[mode] = start_constraints(arguments.handoff, arguments.work, pool, mode)
            except Exception as error:
                report(False, f"sdc {mode}", f"could not run: {error}")
        try:
            if ports is None:
                raise RuntimeError("no port list from the netlist")
            check_timing(arguments.handoff, arguments.work, pool, ports)
        except Exception as error:
            report(False, "liberty", f"could not run: {error}")
        for mode, job in jobs.items():
            try:
                check_constraints(arguments.handoff, mode, job)
            except Exception as error:
                report(False, f"sdc {mode}", f"could not run: {error}")

    print(f"handoff_check: {counts['passed']} passed, {counts['failed']} failed")
    return 1 if counts["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
