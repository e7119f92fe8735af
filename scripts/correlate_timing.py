#!/usr/bin/env python3
# ============================================================================
# correlate_timing.py - flow slacks against sign-off's, split by cause
# ============================================================================

import argparse
import re
import statistics
import sys
from pathlib import Path

from fit_layer_rc import net_trees

CHECKS = [("setup", "slow", "SS", "max"), ("hold", "fast", "FF", "min")]
ADJUSTMENTS = ("clock uncertainty", "clock reconvergence pessimism",
               "library setup time", "library hold time")


# ----------------------------------------------------------------------------
# Report parsing
# ----------------------------------------------------------------------------

PIN_ROW = re.compile(r"^([v^]) (\S+) \((.+)\)$")
NET_ROW = re.compile(r"^(\S+) \(net\)$")


def unescape(name):
    return name.replace("\\", "")


def numbers(line, ends):
    """Numeric columns of a report row, keyed by the header label above them."""
    values = {}
    for match in re.finditer(r"-?\d+\.\d+", line[:ends["Description"]]):
        label = min(("Cap", "Slew", "Delay", "Time"), key=lambda key: abs(ends[key] - match.end()))
        values[label] = float(match.group())
    return values


def parse_path(lines):
    """One path of report_checks -format full_clock_expanded with input pins."""
    path = {"launch_rows": [], "capture_rows": [], "adjust": {}, "start": None}
    header = next(line for line in lines if line.strip().startswith("Cap"))
    ends = {label: header.index(label) + len(label) for label in ("Cap", "Slew", "Delay", "Time")}
    ends["Description"] = ends["Time"] + 1
    section = "launch"
    for line in lines:
        if line.startswith("Startpoint: "):
            path["start"] = line.split()[1]
        if line.startswith("Path Group: "):
            path["group"] = line.split(": ", 1)[1].strip()
        if len(line) <= ends["Description"] or line.startswith("-"):
            continue
        text = line[ends["Description"]:].strip()
        values = numbers(line, ends)
        if text == "data arrival time":
            path["arrival"] = values["Time"]
            section = "capture"
            continue
        if text == "data required time":
            path["required"] = values["Time"]
            section = "done"
            continue
        if text.startswith("slack"):
            path["slack"] = float(line.split()[0])
            continue
        if section == "done":
            continue
        rows = path[section + "_rows"]
        match = PIN_ROW.match(text)
        if not match:
            text = re.sub(r"^[v^] ", "", text)
        if match:
            rows.append({"pin": match.group(2), "cell": match.group(3), "delay": values.get("Delay", 0.0),
                         "time": values["Time"], "cap": values.get("Cap"), "slew": values.get("Slew"), "net": None})
            continue
        match = NET_ROW.match(text)
        if match and rows:
            rows[-1]["net"] = match.group(1)
            continue
        if text.startswith("clock ") and text.endswith("edge)"):
            path[section + "_edge"] = values["Time"]
        elif text in ADJUSTMENTS and section == "capture":
            path["adjust"][text.split()[-2] if text.startswith("library") else text] = values["Delay"]
        elif text in ("input external delay", "output external delay"):
            path[section + "_external"] = (len(rows), values["Delay"])
        elif text in ("max_delay", "min_delay"):
            path["path_delay"] = values["Delay"]
    return finish_path(path)


def finish_path(path):
    """Split a parsed path into clock and data parts, in ps."""
    launch = path["launch_rows"]
    capture = path["capture_rows"]
    path["endpoint"] = launch[-1]["pin"]
    edge = path.get("launch_edge", 0.0)

    # The data path starts at the startpoint: a register's output right
    # after its clock pin, or a port after its input delay
    if "launch_external" in path:
        first = path["launch_external"][0]
    else:
        first = next((index for index in range(1, len(launch))
                      if instance(launch[index]) == path["start"] and instance(launch[index - 1]) == path["start"]), 0)
    clock_rows = launch[:first]
    path["launch_clock"] = (clock_rows[-1]["time"] - edge) if clock_rows else 0.0
    path["launch_clock_rows"] = clock_rows
    path["data_rows"] = launch[first:]
    path["data"] = path["arrival"] - (clock_rows[-1]["time"] if clock_rows else edge)

    capture_edge = path.get("capture_edge", 0.0)
    path["capture_clock"] = (capture[-1]["time"] - capture_edge) if capture else None
    path["capture_clock_rows"] = capture
    return path


def parse_report(file):
    paths = {}
    block = []
    for line in list(open(file)) + ["Startpoint: end"]:
        line = line.rstrip("\n")
        if line.startswith("Startpoint: ") and block:
            if any("data required time" in row for row in block):
                path = parse_path(block)
                if path["endpoint"] not in paths or path["slack"] < paths[path["endpoint"]]["slack"]:
                    paths[path["endpoint"]] = path
            block = []
        block.append(line)
    return paths


def wire_delay(rows):
    """Wire delay is the delay of the input-pin rows, and cell delay the rest."""
    wire = sum(row["delay"] for row in rows if is_input(row))
    return wire, sum(row["delay"] for row in rows) - wire


def is_input(row):
    return row["cap"] is None and row["cell"] != "in"


def instance(row):
    return row["pin"].rsplit("/", 1)[0]


# ----------------------------------------------------------------------------
# Per-net data
# ----------------------------------------------------------------------------

def read_lengths(folder):
    lengths = {}
    for file in sorted(Path(folder).glob("wire_length*.csv")):
        lengths.update(read_file_lengths(file))
    return lengths


def read_file_lengths(file):
    lengths = {}
    lines = open(file).read().split("\n")
    labels = lines[0].split()
    for line in lines[1:]:
        words = line.split()
        if len(words) != len(labels):
            continue
        entry = dict(zip(labels[1:], words[1:]))
        layers = {label[:-3]: float(entry[label]) for label in labels if label.startswith("M") and label.endswith("_wl")}
        lengths[unescape(entry["net"])] = {"total": float(entry["total_wl"]), "vias": int(entry["#vias"]), "layers": layers}
    return lengths


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

CAUSES = ("launch clock", "capture clock", "clock uncertainty", "clock reconvergence pessimism",
          "library time", "port delay", "data wire", "data cell", "other path", "rest")


def components(path, other, sign):
    """Slack of path minus slack of other, split by cause, in ps. Paths from
    another startpoint are not split."""
    parts = dict.fromkeys(CAUSES, 0.0)
    total = path["slack"] - other["slack"]
    if path["start"] != other["start"]:
        parts["other path"] = total
        return parts
    parts["launch clock"] = -sign * (path["launch_clock"] - other["launch_clock"])
    if path["capture_clock"] is not None and other["capture_clock"] is not None:
        parts["capture clock"] = sign * (path["capture_clock"] - other["capture_clock"])
    for key in ("clock uncertainty", "clock reconvergence pessimism"):
        parts[key] = sign * (path["adjust"].get(key, 0.0) - other["adjust"].get(key, 0.0))
    for key in ("setup", "hold"):
        parts["library time"] += sign * (path["adjust"].get(key, 0.0) - other["adjust"].get(key, 0.0))
    parts["port delay"] = -sign * (path.get("launch_external", (0, 0.0))[1] - other.get("launch_external", (0, 0.0))[1])
    parts["port delay"] += sign * (path.get("capture_external", (0, 0.0))[1] - other.get("capture_external", (0, 0.0))[1])
    wire, cell = wire_delay(path["data_rows"])
    other_wire, other_cell = wire_delay(other["data_rows"])
    parts["data wire"] = -sign * (wire - other_wire)
    parts["data cell"] = -sign * (cell - other_cell)
    parts["rest"] = total - sum(parts.values())
    return parts


def stages(rows):
    """Per net: wire delay to the load on the path, its driver's delay and
    that load pin."""
    found = {}
    net = None
    for row in rows:
        if row["net"]:
            net = row["net"]
            found.setdefault(net, [0.0, row["delay"], None])
        elif net is not None and is_input(row) and found[net][2] is None:
            found[net][0] += row["delay"]
            found[net][2] = row["pin"]
    return found


def stage_deltas(path, other, part="data_rows"):
    """Stage delay differences on the nets that both paths run through."""
    mine, theirs = stages(path[part]), stages(other[part])
    return {net: (mine[net][0] - theirs[net][0], mine[net][1] - theirs[net][1], mine[net][2])
            for net in mine if net in theirs}


def trunk(net):
    return net == "psr_clock_root_net" or net.startswith("psr_clock_spine_")


def clock_split(path, other, sign):
    """Clock part of the slack difference: the arrival at a port budget's
    reference register, the stages on the trunk, and the rest of the tree."""
    split = {"port reference": 0.0, "trunk": 0.0, "tree": 0.0}
    total = -sign * (path["launch_clock"] - other["launch_clock"])
    if path["capture_clock"] is not None and other["capture_clock"] is not None:
        total += sign * (path["capture_clock"] - other["capture_clock"])
    for part, side, external in (("launch_clock_rows", -sign, "launch_external"),
                                 ("capture_clock_rows", sign, "capture_external")):
        if external in path:
            key = "launch_clock" if part.startswith("launch") else "capture_clock"
            if path[key] is not None and other[key] is not None:
                split["port reference"] += side * (path[key] - other[key])
            continue
        for net, (wire, cell, _) in stage_deltas(path, other, part).items():
            if trunk(net):
                split["trunk"] += side * (wire + cell)
    split["tree"] = total - split["port reference"] - split["trunk"]
    return split


def constraints(folder, scale):
    """Derate and uncertainty lines of effective SDCs, with times in ps."""
    found = set()
    for file in sorted(Path(folder).glob("effective*.sdc")):
        for line in open(file):
            if line.startswith("set_timing_derate"):
                found.add(re.sub(r"(\d+\.\d+)", lambda m: f"{float(m.group(1)):.4f}", line.strip()))
            elif line.startswith("set_clock_uncertainty"):
                words = line.split()
                found.add(f"{words[0]} {words[1]} {float(words[2]) * scale:.4f} {words[3]}")
    return found


def summary(values):
    if not values:
        return "n/a"
    worst = max(values, key=abs)
    return "mean %+7.2f  mean |d| %6.2f  worst %+7.2f  within 5 ps %3d of %d" % (
        statistics.fmean(values), statistics.fmean(abs(value) for value in values), worst,
        sum(abs(value) <= 5.0 for value in values), len(values))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="run folder whose endpoint lists are joined on")
    parser.add_argument("--signoff", help="sign-off's timing/func folder, to which the reference must agree")
    parser.add_argument("--run", action="append", default=[], help="NAME=FOLDER of a run to compare")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps between reference and sign-off")
    parser.add_argument("--spef", action="append", default=[], help="NAME=FILE of a run's slow-corner SPEF")
    parser.add_argument("--top", type=int, default=12)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    reference_dir = Path(arguments.reference)
    runs = dict(item.split("=", 1) for item in arguments.run)
    spefs = dict(item.split("=", 1) for item in arguments.spef)
    lines = []
    failed = []

    def say(text=""):
        lines.append(text)

    # Derates and uncertainties must be the same in every run and in sign-off
    reference_constraints = constraints(reference_dir, 1.0)
    if not reference_constraints:
        failed.append(f"no derate or uncertainty in the effective SDC of {reference_dir}")
    if arguments.signoff:
        own = constraints(Path(arguments.signoff) / "SS", 1000.0)
        say(f"derates and uncertainties, reference against sign-off: "
            f"{'identical' if own == reference_constraints else 'DIFFERENT'} ({len(own)} lines)")
        if own != reference_constraints:
            failed.append("derates or uncertainties differ from sign-off's: "
                          + "; ".join(sorted(own ^ reference_constraints)))
    for name, folder in runs.items():
        theirs = constraints(folder, 1.0)
        say(f"derates and uncertainties, {name} against reference: "
            f"{'identical' if theirs == reference_constraints else 'DIFFERENT'} ({len(theirs)} lines)")
    say()

    for check, scene, corner, side in CHECKS:
        sign = 1.0 if check == "setup" else -1.0
        endpoints = open(reference_dir / f"{check}_{scene}.endpoints").read().split()[:arguments.count]
        reference = parse_report(reference_dir / f"{check}_{scene}.rpt")
        missing = [name for name in endpoints if name not in reference]
        if missing:
            failed.append(f"{check}: {len(missing)} endpoints missing from the reference report")
            continue

        say(f"{'=' * 78}")
        say(f"{check} at {corner}: {len(endpoints)} worst endpoints of the reference run, ps")
        say(f"{'=' * 78}")

        # Reference against sign-off's own figures
        if arguments.signoff:
            table = Path(arguments.signoff) / corner / "sta.tsv"
            own = {}
            for row in open(table):
                words = row.rstrip("\n").split("\t")
                if words[0] == "slack" and words[1] == side:
                    value = float(words[4]) * 1000.0
                    own[words[5]] = min(value, own.get(words[5], value))
            differences = []
            for name in endpoints:
                if name not in own:
                    failed.append(f"{check}: {name} has no slack in sign-off's {table}")
                    continue
                differences.append(reference[name]["slack"] - own[name])
            if differences:
                worst = max(differences, key=abs)
                say(f"reference - sign-off      {summary(differences)}")
                if abs(worst) > arguments.tolerance:
                    failed.append(f"{check}: reference differs from sign-off by {worst:+.2f} ps (tolerance {arguments.tolerance} ps)")

        for name, folder in runs.items():
            report = parse_report(Path(folder) / f"{check}_{scene}.rpt")
            absent = [end for end in endpoints if end not in report]
            if absent:
                failed.append(f"{check}: {len(absent)} reference endpoints missing from run {name}")
                continue
            say()
            say(f"{name} - reference     {summary([report[end]['slack'] - reference[end]['slack'] for end in endpoints])}")
            worst_name = min(endpoints, key=lambda end: reference[end]["slack"])
            say(f"worst slack: {name} {min(path['slack'] for path in report.values()):+.2f}, "
                f"reference {reference[worst_name]['slack']:+.2f} at {worst_name}")

            # Difference by cause, over all endpoints
            split = {end: components(report[end], reference[end], sign) for end in endpoints}
            same = sum(report[end]["start"] == reference[end]["start"] for end in endpoints)
            say(f"same startpoint on {same} of {len(endpoints)} endpoints")
            say(f"{'cause':32s} {'mean':>8s} {'mean |d|':>9s} {'min':>8s} {'max':>8s}")
            for cause in CAUSES:
                values = [split[end][cause] for end in endpoints]
                say(f"{cause:32s} {statistics.fmean(values):+8.2f} {statistics.fmean(abs(v) for v in values):9.2f} "
                    f"{min(values):+8.2f} {max(values):+8.2f}")
            clock_skew = [split[end]["launch clock"] + split[end]["capture clock"] for end in endpoints]
            say(f"{'clock, launch and capture':32s} {statistics.fmean(clock_skew):+8.2f}")
            same_start = [end for end in endpoints if report[end]["start"] == reference[end]["start"]]
            clocks = [clock_split(report[end], reference[end], sign) if end in same_start
                      else dict.fromkeys(("port reference", "trunk", "tree"), 0.0) for end in endpoints]
            for part in ("port reference", "trunk", "tree"):
                values = [entry[part] for entry in clocks]
                say(f"{'  of it, ' + part:32s} {statistics.fmean(values):+8.2f} {statistics.fmean(abs(v) for v in values):9.2f} "
                    f"{min(values):+8.2f} {max(values):+8.2f}")
            lateness = [report[end]["capture_clock"] - reference[end]["capture_clock"] for end in same_start
                        if report[end]["capture_clock"] is not None]
            say(f"{'capture clock arrival, run - ref':32s} {statistics.fmean(lateness):+8.2f} ps on average")

            # Endpoints that move most
            say()
            say(f"endpoints that move most ({name} - reference)")
            say(f"{'endpoint':52s} {'ref':>8s} {'run':>8s} {'diff':>7s} {'clock':>7s} {'wire':>7s} {'cell':>7s} {'other':>7s}")
            moved = sorted(endpoints, key=lambda end: -abs(report[end]["slack"] - reference[end]["slack"]))
            for end in moved[:arguments.top]:
                parts = split[end]
                clock = parts["launch clock"] + parts["capture clock"]
                other = sum(parts.values()) - clock - parts["data wire"] - parts["data cell"]
                say(f"{end[-52:]:52s} {reference[end]['slack']:+8.2f} {report[end]['slack']:+8.2f} "
                    f"{report[end]['slack'] - reference[end]['slack']:+7.2f} {clock:+7.2f} {parts['data wire']:+7.2f} "
                    f"{parts['data cell']:+7.2f} {other:+7.2f}")

            # Nets whose stage delay moves most, summed over the endpoints
            # whose paths run through them on both sides
            totals = {}
            for end in endpoints:
                if report[end]["start"] != reference[end]["start"]:
                    continue
                for net, (wire, cell, load) in stage_deltas(report[end], reference[end]).items():
                    entry = totals.setdefault(net, [0.0, 0.0, 0, load])
                    if abs(wire + cell) > abs(entry[0] + entry[1]):
                        entry[0], entry[1], entry[3] = wire, cell, load
                    entry[2] += 1
            ranked = sorted(totals, key=lambda net: -abs(totals[net][0] + totals[net][1]))[:arguments.top]
            lengths = read_lengths(folder)
            reference_lengths = read_lengths(reference_dir)
            trees = net_trees(spefs[name], set(ranked)) if name in spefs else {}
            reference_trees = net_trees(spefs["reference"], set(ranked)) if "reference" in spefs else {}
            say()
            say(f"data nets whose stage delay moves most ({name} - reference; the worst path's load, its wire")
            say("delay and its driver's delay; wire length um, capacitance fF, driver-to-load resistance ohm)")
            say(f"{'net':28s} {'paths':>5s} {'wire':>7s} {'driver':>7s} {'length':>7s} {'ref':>7s} "
                f"{'cap':>6s} {'ref':>6s} {'R load':>7s} {'ref':>7s}")
            for net in ranked:
                wire, cell, paths, load = totals[net]
                key = load.replace("/", ":") if load else None
                length = lengths.get(net, {}).get("total", float("nan"))
                reference_length = reference_lengths.get(net, {}).get("total", float("nan"))
                cap, loads = trees.get(net, (float("nan"), {}))
                reference_cap, reference_loads = reference_trees.get(net, (float("nan"), {}))
                say(f"{net[-28:]:28s} {paths:5d} {wire:+7.2f} {cell:+7.2f} {length:7.1f} {reference_length:7.1f} "
                    f"{cap:6.2f} {reference_cap:6.2f} {loads.get(key, float('nan')):7.0f} "
                    f"{reference_loads.get(key, float('nan')):7.0f}")

            # Joined table of every endpoint
            with open(Path(arguments.out).with_suffix(f".{name}.{check}.tsv"), "w") as table:
                table.write("endpoint\treference\t" + name + "\tdifference\t" + "\t".join(split[endpoints[0]]) + "\n")
                for end in endpoints:
                    table.write(f"{end}\t{reference[end]['slack']:.4f}\t{report[end]['slack']:.4f}\t"
                                f"{report[end]['slack'] - reference[end]['slack']:.4f}\t"
                                + "\t".join(f"{value:.4f}" for value in split[end].values()) + "\n")
        say()

    for failure in failed:
        say(f"correlate: FAIL {failure}")
    say("correlate: " + ("FAIL" if failed else "PASS"))
    text = "\n".join(lines) + "\n"
    Path(arguments.out).write_text(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
