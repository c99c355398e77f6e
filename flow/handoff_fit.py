#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import check_handoff as check  # noqa: E402

# Pessimism left in every fitted arc, in ps. It covers the small differences
# between the flat timing of the database here and of the hand-off netlist
# in the chip's tools.
GUARD = 0.5

# Largest distance of a fitted slack from its aim, in ps, once the views are
# written and read back.
FIT_TOLERANCE = 0.05

CHECK_TABLES = {"rise": "rise_constraint", "fall": "fall_constraint"}
DELAY_TABLES = {"rise": "cell_rise", "fall": "cell_fall"}
CHECK_TYPES = {"setup_rising": "setup", "setup_falling": "setup", "hold_rising": "hold", "hold_falling": "hold"}
EDGE_TYPES = ("rising_edge", "falling_edge")
TREE_TYPES = ("min_clock_tree_path", "max_clock_tree_path")
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")


# LIBERTY ARCS
# The tool writes one statement a line, and a table's values on one line.
def liberty_arcs(lines):
    arcs = []
    stack = []
    for index, line in enumerate(lines):
        text = line.strip()
        group = re.match(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text)
        if group:
            kind, name = group.groups()
            stack.append((kind, name))
            if kind == "timing":
                owner = next((value for key, value in reversed(stack) if key == "pin"), None)
                if owner is None:
                    raise ValueError(f"line {index + 1}: timing group outside a pin")
                arcs.append({"pin": owner, "line": index, "related": None, "type": None, "tables": {}})
            continue
        if text.startswith("}"):
            stack.pop()
            continue
        inside = [key for key, value in stack]
        if "timing" not in inside:
            continue
        arc = arcs[-1]
        attribute = re.match(r'^(related_pin|timing_type)\s*:\s*"?([^";]*)"?\s*;', text)
        if attribute:
            arc["related" if attribute.group(1) == "related_pin" else "type"] = attribute.group(2)
        elif text.startswith("values"):
            if not text.endswith(");"):
                raise ValueError(f"line {index + 1}: values over more than one line")
            arc["tables"].setdefault(stack[-1][0], []).append(index)
    if stack:
        raise ValueError("unbalanced braces")
    return arcs


def shift_values(line, offset):
    head, values = line.split("values", 1)
    shifted = re.sub(r'"([^"]*)"', lambda quoted: '"' + ", ".join(
        f"{float(number) + offset:.4f}" for number in NUMBER.findall(quoted.group(1))) + '"', values)
    return f"{head}values{shifted}"


# OFFSETS
# A port's model slack less its flat slack, for each check and transition.
# None where neither timing checks it.
def slack_offsets(flat, model):
    offsets = {}
    for name, values in flat["ports"].items():
        for slack in check.SLACKS:
            flat_slack = values[slack]
            model_slack = model["ports"].get(name, {}).get(slack)
            if flat_slack is not None and model_slack is not None:
                offsets[(name, slack)] = model_slack - flat_slack
            elif flat_slack is None and model_slack is None and name in model["ports"]:
                offsets[(name, slack)] = None
    return offsets


# Each check arc moves by the port's offset, so that its slack lands GUARD
# below the flat one. Setup and hold arcs are the same in both views. A
# clock-to-output arc is fitted to setup in the max view and to hold in the
# min view. An arc of a check that the constraints exclude in flat timing
# and in the wrapper alike (a hold check under set_false_path -hold) stays
# as the tool wrote it.
def fit(lines, arcs, offsets, view):
    lines = list(lines)
    moved = []
    for arc in arcs:
        kind = arc["type"]
        if kind in TREE_TYPES:
            continue
        if kind in CHECK_TYPES:
            check_name = CHECK_TYPES[kind]
            tables = CHECK_TABLES
            sign = 1.0
        elif kind in EDGE_TYPES:
            check_name = "setup" if view == "max" else "hold"
            tables = DELAY_TABLES
            sign = 1.0 if view == "max" else -1.0
        else:
            raise ValueError(f"{arc['pin']}: no fit for a {kind} arc from {arc['related']}")
        shifts = {}
        unchecked = []
        for transition, table in tables.items():
            key = (arc["pin"], f"{check_name} {transition}")
            if table not in arc["tables"]:
                continue
            if key not in offsets:
                raise ValueError(f"{arc['pin']}: {kind} arc from {arc['related']} without a {key[1]} slack in both timings")
            if offsets[key] is None:
                unchecked.append(transition)
                continue
            shifts[transition] = sign * (offsets[key] + GUARD)
            for index in arc["tables"][table]:
                lines[index] = shift_values(lines[index], shifts[transition])
        if not shifts and not unchecked:
            raise ValueError(f"{arc['pin']}: {kind} arc from {arc['related']} without tables")
        indent = re.match(r"^\s*", lines[arc["line"] + 1]).group(0)
        if shifts:
            lines[arc["line"]] += "\n" + indent + "/* fitted to flat timing: " + ", ".join(
                f"{transition} {shift:+.2f} ps" for transition, shift in shifts.items()) + " */"
        if unchecked:
            lines[arc["line"]] += "\n" + indent + "/* not fitted, " + " and ".join(unchecked) + \
                ": no such check in flat timing under the constraints */"
            moved += [("unchecked", arc["pin"], transition, None) for transition in unchecked]
        moved += [(kind, arc["pin"], transition, shift) for transition, shift in shifts.items()]
    return lines, moved


def summary(moved):
    groups = {}
    unchecked = [f"{pin} {transition}" for kind, pin, transition, shift in moved if kind == "unchecked"]
    moved = [item for item in moved if item[0] != "unchecked"]
    for kind, pin, transition, shift in moved:
        label = "clock-to-output" if kind in EDGE_TYPES else CHECK_TYPES[kind]
        groups.setdefault(label, []).append(shift)
    lines = [f"{label} arcs: {len(shifts)} tables moved by {min(shifts):+.2f} to {max(shifts):+.2f} ps"
             for label, shifts in sorted(groups.items())]
    if unchecked:
        lines.append(f"not fitted, without such a check in flat timing: {', '.join(unchecked)}")
    return lines


def write_view(path, lines, library, note):
    text = "\n".join(lines) + "\n"
    text, count = re.subn(r"^library\s*\(\s*\"?[\w]+\"?\s*\)", f"library ({library})", text, count=1, flags=re.M)
    if count != 1:
        raise ValueError(f"{path}: no library statement")
    text = "/*\n" + "".join(f" * {line}".rstrip() + "\n" for line in note) + " */\n" + text
    path.write_text(text)


def measure(arguments, work, label, views, references):
    sdc_text = arguments.sdc.read_text()
    wrapper_sdc = work / f"{check.WRAPPER}_{arguments.corner}.sdc"
    wrapper_sdc.write_text(check.wrapper_constraints(sdc_text, references))
    netlist = work / f"{check.WRAPPER}_{arguments.corner}.v"
    netlist.write_text(check.wrapper_netlist(arguments.netlist))
    model = check.run_sta(work / f"fit_{label}_{arguments.corner}.log", role="model", corner=arguments.corner,
                          model_max=views["max"], model_min=views["min"], netlist=netlist, top=check.WRAPPER,
                          sdc=wrapper_sdc, output=work / f"fit_{label}_{arguments.corner}.txt")
    if model["messages"]:
        raise RuntimeError(f"reading the wrapper constraints: {model['messages'][0]}")
    return model


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tool-model", type=Path, required=True)
    parser.add_argument("--flat", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--output", type=Path, required=True, help="folder of the views")
    arguments = parser.parse_args()
    corner = arguments.corner
    top = check.TOP

    text = arguments.tool_model.read_text()
    if not re.search(r'time_unit\s*:\s*"1ps"', text):
        raise ValueError(f"{arguments.tool_model} is not in ps")
    body = text[text.index("*/") + 2:].lstrip("\n") if text.startswith("/*") else text
    tool_note = [line[3:] if line.startswith(" * ") else line[2:] for line in
                 text[:text.index("*/")].splitlines()[1:]] if text.startswith("/*") else []
    lines = body.splitlines()
    arcs = liberty_arcs(lines)
    flat = check.read_results(arguments.flat)

    # TOOL MODEL IN THE WRAPPER
    tool_views = {}
    for view in check.VIEWS:
        tool_views[view] = arguments.work / f"{top}_{corner}_tool_{view}.lib"
        write_view(tool_views[view], lines, f"{top}_{corner}_tool_{view}", tool_note)
    model = measure(arguments, arguments.work, "tool", tool_views, flat["references"])
    offsets = slack_offsets(flat, model)

    # FITTED VIEWS
    views = {}
    for view in check.VIEWS:
        fitted, moved = fit(lines, arcs, offsets, view)
        delay_side = "latest" if view == "max" else "earliest"
        note = tool_note + [
            "",
            f"The {view} view of the corner, with clock-to-output arcs from the {delay_side} paths.",
            "Read it with read_liberty -" + view + " beside the " + ("min" if view == "max" else "max") + " view.",
            "Setup and hold arcs are the same in both views.",
            "",
            "Every setup, hold and clock-to-output arc comes from write_timing_model and",
            "is then moved by a per-port offset measured against flat timing of the",
            "final database with its SPEF and the func constraints, port drivers and",
            f"loads included, so that the port's slack through the model is {GUARD} ps",
            "below the flat slack. The offsets hold the 5% OCV derates, which",
            "write_timing_model sets aside, so the chip applies no derate to the",
            "block's instances. The tables keep the tool's load dependence.",
            "Each fitted arc carries the figures it was moved by.",
        ] + summary(moved)
        views[view] = arguments.output / f"{top}_{corner}_{view}.lib"
        write_view(Path(f"{views[view]}.part"), fitted, f"{top}_{corner}_{view}", note)
        print(f"model {corner} {view}: " + "; ".join(summary(moved)))

    # READ BACK
    part_views = {view: Path(f"{path}.part") for view, path in views.items()}
    model = measure(arguments, arguments.work, "fitted", part_views, flat["references"])
    residuals = {key: value + GUARD for key, value in slack_offsets(flat, model).items()
                 if value is not None and offsets.get(key) is not None}
    fitted_ports = {arc["pin"] for arc in arcs if arc["type"] not in TREE_TYPES}
    residuals = {key: value for key, value in residuals.items() if key[0] in fitted_ports}
    worst = max(residuals.items(), key=lambda item: abs(item[1]))
    print(f"fit {corner}: {len(residuals)} port slacks within {abs(worst[1]):.3f} ps of flat less {GUARD} ps "
          f"(largest {worst[0][0]} {worst[0][1]})")
    if abs(worst[1]) > FIT_TOLERANCE:
        raise RuntimeError(f"fit {corner}: {worst[0][0]} {worst[0][1]} is {worst[1]:+.3f} ps off its aim")
    for view, path in part_views.items():
        path.rename(views[view])
    return 0


if __name__ == "__main__":
    sys.exit(main())
