# ============================================================================
# bus_table.py - the table of doc/bus_plan.rst, section 3, from the report
# ============================================================================
#
# Usage: python3 scripts/bus_table.py build/checks/bus_latency.rpt
# Prints, for each bus, its stations, the worst pair of consecutive stages
# (slack, data path, stage names), its wire length and the layers that
# carry 15% or more of it, as an RST table.

import re
import sys

report = open(sys.argv[1]).read().splitlines()

names = {
    "read_request_0": "Read request, port 0",
    "read_request_1": "Read request, port 1",
    "read_return_0": "Read return, port 0",
    "read_return_1": "Read return, port 1",
    "update_broadcast": "Update broadcast",
    "beat_command": "Beat command",
    "save_lanes": "Save lanes",
    "restore_data": "Restore data",
    "descriptor_in": "Descriptor in",
    "descriptor_out": "Descriptor out",
    "feedthrough": "Feedthrough",
    "tag_broadcast": "Tag broadcast",
}
sources = {"descriptor_in": "pins", "feedthrough": "pins"}
sinks = {"descriptor_out": "pins", "feedthrough": "pins"}

rows = []
for bus, title in names.items():
    hops = []
    for line in report:
        found = re.match(r"bus_latency: %s\s+hop (\d+)\s+slack\s+(-?[\d.]+) ps\s+data path\s+([\d.]+) ps" % bus, line)
        if found:
            hops.append((int(found.group(1)), float(found.group(2)), float(found.group(3))))
    results = [line for line in report if re.match(r"bus_latency: %s\s+(PASS|FAIL)" % bus, line)]
    if not hops or len(results) != 1:
        sys.exit("bus_table: no hops or no result line for %s" % bus)
    stations = re.search(r"stations (\d+) \(planned (\S+)\)", results[0])
    count, planned = int(stations.group(1)), stations.group(2)
    wire = float(re.search(r"wire\s+(\d+) um", results[0]).group(1)) / 1000
    layers = [(m.group(1), int(m.group(2))) for m in re.finditer(r"(M\d) (\d+)%", results[0])]
    layer_text = ", ".join("%s %d%%" % (layer, share) for layer, share in sorted(layers, key=lambda item: -item[1]) if share >= 15)
    hop, slack, delay = min(hops, key=lambda item: item[1])

    def stage(index):
        if index == 0:
            return sources.get(bus, "source")
        if index == count + 1:
            return sinks.get(bus, "sink")
        return "station %d" % index

    rows.append((title, str(count), "none" if planned == "-" else planned, "%.1f" % slack, "%.1f" % delay,
                 "%s to %s" % (stage(hop), stage(hop + 1)), "%.1f" % wire, layer_text))

widths = [20, 8, 7, 10, 10, 22, 9, 30]
rule = "  ".join("=" * width for width in widths)
header = ["Bus", "Stations", "Planned", "Slack (ps)", "Delay (ps)", "Worst pair", "Wire (mm)", "Layers (15% or more)"]
print(rule)
print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
print(rule)
for row in rows:
    print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
print(rule)
