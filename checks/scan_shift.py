#!/usr/bin/env python3
# Scan shift check

import argparse
import re
import sys
from pathlib import Path

from simulation import CheckError, kit_models, need_files, run, write_list

# Top scan bits of each partition copy, as the interface assigns them
COPIES = ["u_path_00", "u_path_10", "u_path_01", "u_path_11"]
TOP_BITS = [8, 9, 10]
MARGIN = 200


def read_chains(path):
    chains = {}
    members = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        header = re.fullmatch(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\S+) (\d+)", line)
        if header:
            bit, out_bit, length = int(header[2]), int(header[3]), int(header[5])
            if bit != out_bit or bit in chains:
                raise CheckError(f"{path}:{number}: chain {header[1]} joins scan_in[{bit}] to scan_out[{out_bit}]")
            members = chains[bit] = {"clock": header[4], "length": length, "flops": 0}
        elif line.startswith("  ") and members is not None and line.strip():
            members["flops"] += 1
        else:
            raise CheckError(f"{path}:{number}: cannot read {line!r}")
    for bit, chain in chains.items():
        if chain["flops"] != chain["length"]:
            raise CheckError(f"{path}: chain on scan_in[{bit}] lists {chain['flops']} flops, not {chain['length']}")
    return chains


def expected_lengths(partition_path, top_path):
    partition = read_chains(partition_path)
    top = read_chains(top_path)
    if sorted(partition) != [0, 1]:
        raise CheckError(f"{partition_path} lists scan_in bits {sorted(partition)}, not 0 and 1")
    if sorted(top) != TOP_BITS:
        raise CheckError(f"{top_path} lists scan_in bits {sorted(top)}, not {TOP_BITS}")
    lengths = {}
    for copy_index, copy in enumerate(COPIES):
        for bit in (0, 1):
            lengths[2 * copy_index + bit] = (f"{copy} scan_in[{bit}]", partition[bit]["length"])
    for bit in TOP_BITS:
        lengths[bit] = (f"ics_top {top[bit]['clock']}", top[bit]["length"])
    return lengths


def read_record(path, cycles):
    inputs, outputs = [], []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = re.fullmatch(r"(\d+) ([01]{11}) ([01xzXZ]{11})", line)
        if not fields or int(fields[1]) != len(inputs):
            raise CheckError(f"{path}:{number}: cannot read {line!r}")
        inputs.append(fields[2][::-1])
        outputs.append(fields[3][::-1].lower())
    if len(inputs) != cycles:
        raise CheckError(f"{path} holds {len(inputs)} cycles, not {cycles}")
    return inputs, outputs


# Check that the output after shift c is the input of shift c - lag + 1, from the first full chain on
def matches(inputs, outputs, bit, lag):
    return all(outputs[cycle][bit] == inputs[cycle - lag + 1][bit] for cycle in range(lag - 1, len(inputs)))


def measured_lag(inputs, outputs, bit):
    for lag in range(1, len(inputs) - MARGIN):
        if matches(inputs, outputs, bit, lag):
            return lag
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--partition-chains", required=True)
    parser.add_argument("--period-ns", type=float, required=True, help="shift clock period")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=float, default=1800)
    options = parser.parse_args()

    # Read the chain lengths of both levels
    need_files([options.top_netlist, options.partition_netlist, options.top_chains, options.partition_chains])
    lengths = expected_lengths(options.partition_chains, options.top_chains)
    cycles = max(length for _, length in lengths.values()) + MARGIN
    print(f"scan shift: {len(lengths)} chains, {min(l for _, l in lengths.values())} to {cycles - MARGIN} flops, "
          f"{cycles} cycles")

    # Shift a pattern through the netlist
    work = Path(options.work)
    record = work / "record.txt"
    record.unlink(missing_ok=True)
    file_list = work / "files.f"
    bench = Path(__file__).with_name("scan_shift_tb.v")
    write_list(file_list, kit_models() + [options.partition_netlist, options.top_netlist, str(bench)])
    text, seconds = run(options.simulator, ["-f", str(file_list), f"+cycles={cycles}", f"+record={record}",
                                            f"+period_ns={options.period_ns:g}"],
                        work / "simulation.log", options.timeout, "scan shift:")
    print(f"scan shift: simulated in {seconds:.0f} s")

    # Check that the bench shifted at the rate asked for
    rate = re.search(r"^scan shift: (\d+) cycles at ([\d.]+) ns$", text, re.M)
    if not rate or abs(float(rate[2]) - options.period_ns) > 0.05:
        raise CheckError(f"the bench did not report shifting at {options.period_ns:g} ns")
    print(f"scan shift: netlists {options.top_netlist} and {options.partition_netlist}, "
          f"shift clock {1000 / options.period_ns:g} MHz")
    need_files([record])
    inputs, outputs = read_record(record, cycles)

    # Compare each chain's output with its input, delayed by its length
    failures = 0
    print(f"{'bit':>4}  {'chain':<24} {'length':>7} {'measured':>9}  result")
    for bit in sorted(lengths):
        name, length = lengths[bit]
        unknown = sum(outputs[cycle][bit] not in "01" for cycle in range(length - 1, cycles))
        if matches(inputs, outputs, bit, length):
            lag, result = length, "pass"
        else:
            lag = measured_lag(inputs, outputs, bit)
            result = f"FAIL, {unknown} unknown bits" if unknown else "FAIL"
            failures += 1
        print(f"{bit:>4}  {name:<24} {length:>7} {lag if lag else 'none':>9}  {result}")

    flops = sum(length for _, length in lengths.values())
    if failures:
        print(f"scan shift: FAIL, {failures} of {len(lengths)} chains")
        return 1
    print(f"scan shift: PASS, {len(lengths)} chains of {flops} flops in all, at {1000 / options.period_ns:g} MHz")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan shift: FAIL, {error}")
        sys.exit(1)
