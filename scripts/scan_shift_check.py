# ============================================================================
# scan_shift_check.py - scan shift bench setup and result check
# ============================================================================

import re
import sys

CHAINS = 16
CSR_CHAIN = 15
DRIVEN = {"clk", "clk_csr", "scan_en", "test_mode", "scan_in", "scan_out"}


def fail(message):
    print(f"scan_shift: FAIL, {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------

def read_chains(path):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read the chain file ({error})")
    positions = {chain: [] for chain in range(CHAINS)}
    ports = {chain: {} for chain in range(CHAINS)}
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 3 or not fields[0].isdigit() or int(fields[0]) >= CHAINS:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            chain = int(fields[0])
            if fields[1] in ("in", "out"):
                ports[chain][fields[1]] = fields[2]
            elif fields[1].isdigit():
                positions[chain].append(int(fields[1]))
            else:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")

    lengths = {}
    for chain in range(CHAINS):
        if positions[chain] != list(range(len(positions[chain]))):
            fail(f"chain {chain} positions in the chain file are not 0 to N-1 in order")
        if not positions[chain]:
            fail(f"chain {chain} is empty in the chain file")
        if ports[chain] != {"in": f"scan_in[{chain}]", "out": f"scan_out[{chain}]"}:
            fail(f"chain {chain} has ports {ports[chain]} in the chain file")
        lengths[chain] = len(positions[chain])
    return lengths


# ----------------------------------------------------------------------------
# Bench setup
# ----------------------------------------------------------------------------

# Ties every input that the bench does not drive low and leaves other
# outputs open, from the port declarations of module psr
def write_dut(netlist_path, include_path):
    ports = []
    inside = False
    with open(netlist_path) as handle:
        for line in handle:
            if line.startswith("module psr "):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
            if match:
                ports.append((match.group(1), match.group(3)))
            elif re.match(r"\s*(wire|\w+_ASAP7|fake|endmodule)", line):
                break
    names = {name for _, name in ports}
    if not inside or not DRIVEN <= names:
        fail(f"{netlist_path} has no module psr with ports {sorted(DRIVEN)}")
    connections = []
    for direction, name in ports:
        if name in DRIVEN:
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")
    with open(include_path, "w") as handle:
        handle.write("  psr dut (\n" + ",\n".join(connections) + "\n  );\n")


# ----------------------------------------------------------------------------
# Result check
# ----------------------------------------------------------------------------

def read_log(path, cycles):
    streams = {"clk": [], "clk_csr": []}
    done = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read the simulation log ({error})")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields == ["done", str(cycles)]:
                done = True
                continue
            width = 15 if fields[:1] == ["clk"] else 1
            if (len(fields) != 4 or fields[0] not in streams
                    or not re.fullmatch(r"[01xz]{%d}" % width, fields[2])
                    or not re.fullmatch(r"[01xz]{%d}" % width, fields[3])
                    or fields[1] != str(len(streams[fields[0]]))):
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            streams[fields[0]].append((fields[2], fields[3]))
    if not done:
        fail(f"the simulation did not reach {cycles} cycles")
    for domain, stream in streams.items():
        if len(stream) != cycles:
            fail(f"{len(stream)} {domain} cycles logged, {cycles} expected")
    return streams


def check(chains_path, log_path, cycles, minimum):
    lengths = read_chains(chains_path)
    streams = read_log(log_path, cycles)
    failures = 0

    for chain in range(CHAINS):
        length = lengths[chain]
        if chain == CSR_CHAIN:
            domain, bit = "clk_csr", 0
        else:
            domain, bit = "clk", 14 - chain
        applied = [entry[0][bit] for entry in streams[domain]]
        observed = [entry[1][bit] for entry in streams[domain]]

        # scan_out is unknown until the first bit has passed every flop
        first = next((cycle for cycle, value in enumerate(observed) if value in "01"), None)

        errors = 0
        first_error = None
        for cycle in range(length - 1, cycles):
            source = applied[cycle - length + 1]
            expected = "x" if source not in "01" else str(int(source) ^ (length & 1))
            if observed[cycle] != expected or expected == "x":
                errors += 1
                if first_error is None:
                    first_error = cycle
        compared = cycles - length + 1

        verdict = "PASS"
        notes = ""
        if first != length - 1:
            verdict = "FAIL"
            notes += f"  first known output at cycle {first}, expected {length - 1}"
        if errors:
            verdict = "FAIL"
            notes += f"  first mismatch at cycle {first_error}"
        if compared < minimum:
            verdict = "FAIL"
            notes += f"  only {compared} bits compared, {minimum} needed"
        failures += verdict == "FAIL"
        print(f"scan_shift: chain {chain:2d}  {domain:<7s}  length {length:5d}  "
              f"bits {max(compared, 0):5d}  errors {errors:5d}  {verdict}{notes}")

    flops = sum(lengths.values())
    if failures:
        fail(f"{failures} of {CHAINS} chains, {flops} flops")
    print(f"scan_shift: PASS, {CHAINS} chains, {flops} flops")


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

if __name__ == "__main__":
    command = sys.argv[1] if len(sys.argv) > 1 else ""
    if command == "dut" and len(sys.argv) == 4:
        write_dut(sys.argv[2], sys.argv[3])
    elif command == "cycles" and len(sys.argv) == 4:
        print(max(read_chains(sys.argv[2]).values()) + int(sys.argv[3]))
    elif command == "check" and len(sys.argv) == 6:
        check(sys.argv[2], sys.argv[3], int(sys.argv[4]), int(sys.argv[5]))
    else:
        fail("usage: scan_shift_check.py dut NETLIST INCLUDE | cycles CHAINS BITS"
             " | check CHAINS LOG CYCLES BITS")
