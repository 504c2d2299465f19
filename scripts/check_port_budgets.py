#!/usr/bin/env python3
# Partition port budget check

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tempfile
import tomllib

NAME = "PORT-BUDGETS"
HEADING = "Partition port budgets"
COLUMNS = ["Ports", "Dir", "Mode", "Clock", "Min (ps)", "Max (ps)", "Counted from",
           "Drive or load", "Top side in top-r13", "Reason"]

# The SDC is read by tclsh with the timer's commands replaced by ones that print what they set.
# Object queries return their patterns, so every constraint keeps the names that the SDC gives.
SDC_STUBS = r"""
set clocks {}
proc emit {args} { puts [join $args "\t"] }
proc get_ports {args} { return [concat {*}[lsearch -all -inline -not -glob $args -*]] }
proc get_clocks {args} { return [concat {*}[lsearch -all -inline -not -glob $args -*]] }
proc get_lib_cells {args} { return $args }
proc all_inputs {} { return __inputs__ }
proc all_outputs {} { return __outputs__ }
proc all_clocks {} { return $::clocks }
proc all_registers {args} { return {u_write_ptr_code} }
proc get_full_name {object} { return $object }
proc get_fanin {args} { return {} }
proc at_mean_arrival {clock} { return [list -clock $clock -reference_pin __mean__] }
proc create_clock {args} {
  set name [lindex $args [expr {[lsearch $args -name] + 1}]]
  lappend ::clocks $name
  emit clock $name [lindex $args end]
}
proc delay {kind args} {
  set clock ""
  set from pin
  set side ""
  set value ""
  set targets [lindex $args end]
  for {set i 0} {$i < [llength $args] - 1} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -clock { set clock [lindex $args [incr i]] }
      -reference_pin { set from mean; incr i }
      -max - -min { set side [string range $word 1 end]; set value [lindex $args [incr i]] }
      -add_delay {}
      default { error "unread option $word of set_${kind}_delay" }
    }
  }
  emit delay $kind $clock $from $side $value $targets
}
proc set_input_delay {args} { delay input {*}$args }
proc set_output_delay {args} { delay output {*}$args }
proc set_case_analysis {value ports} { emit case $value $ports }
proc set_driving_cell {args} {
  emit drive [lindex $args [expr {[lsearch $args -lib_cell] + 1}]] [lindex $args end]
}
proc set_load {value ports} { emit load $value $ports }
foreach command {set_clock_uncertainty set_timing_derate set_clock_groups set_max_delay set_false_path
                 set_disable_timing set_max_transition set_max_fanout set_max_capacitance} {
  proc $command {args} {}
}
rename source tcl_source
proc source {file} {
  if {[string match */signoff/sdc.tcl $file]} {
    return
  }
  uplevel 1 [list tcl_source $file]
}
"""


def progress(text):
    print(f"{NAME}: {text}", flush=True)


class Budgets:
    def __init__(self):
        self.failures = []

    def fail(self, text):
        self.failures.append(text)
        progress(f"FAIL {text}")


def read_ports(rtl):
    """Ports of the partition module, as name and direction."""
    text = open(rtl).read()
    header = re.search(r"module\s+pob_link\b.*?\)\s*\(\s*(.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"{NAME}: FAIL no module pob_link in {rtl}")
    ports = {}
    for direction, name in re.findall(r"\b(input|output)\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", header.group(1)):
        ports[name] = "in" if direction == "input" else "out"
    return ports


def read_table(path):
    """Rows of the list-table under the budget heading, as lists of cell texts."""
    lines = open(path).read().split("\n")
    start = None
    for index, line in enumerate(lines[:-1]):
        if line.strip() == HEADING and re.fullmatch(r"[=\-~^]+", lines[index + 1].strip()):
            start = index + 2
    if start is None:
        raise SystemExit(f"{NAME}: FAIL no section '{HEADING}' in {path}")
    rows = []
    cell = None
    inside = False
    for line in lines[start:]:
        if line.startswith(".. list-table::"):
            if inside:
                break
            inside = True
            continue
        if not inside:
            continue
        if re.fullmatch(r"\S.*", line):
            break
        row_start = re.match(r"^   \* - (.*)$", line)
        cell_start = re.match(r"^     - (.*)$", line)
        if row_start:
            rows.append([row_start.group(1)])
        elif cell_start and rows:
            rows[-1].append(cell_start.group(1))
        elif line.startswith("       ") and rows:
            rows[-1][-1] += " " + line.strip()
        elif line.strip() and not line.strip().startswith(":"):
            raise SystemExit(f"{NAME}: FAIL unread line in the table: {line.strip()}")
    if not rows:
        raise SystemExit(f"{NAME}: FAIL the section '{HEADING}' holds no list-table")
    head = [text.strip() for text in rows[0]]
    if head != COLUMNS:
        raise SystemExit(f"{NAME}: FAIL table columns {head}, expected {COLUMNS}")
    table = []
    for cells in rows[1:]:
        if len(cells) != len(COLUMNS):
            raise SystemExit(f"{NAME}: FAIL table row with {len(cells)} cells: {cells[0]}")
        row = dict(zip(COLUMNS, [text.strip() for text in cells]))
        row["patterns"] = re.findall(r"``([^`]+)``", row["Ports"])
        row["dirs"] = [word.strip() for word in row["Dir"].split(",")]
        row["modes"] = [word.strip() for word in row["Mode"].split(",")]
        table.append(row)
    return table


def read_sdc(path, mode):
    """Clocks, delays, case values, drives and loads that one mode's SDC sets."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(SDC_STUBS)
        script.write(f"source {{{os.path.abspath(path)}}}\n")
        name = script.name
    environment = dict(os.environ, SIGNOFF_MODE=mode)
    environment.pop("POB_TEST_PINS", None)
    result = subprocess.run(["tclsh", name], capture_output=True, text=True, env=environment)
    os.unlink(name)
    if result.returncode != 0:
        raise SystemExit(f"{NAME}: FAIL tclsh could not read {path}: {result.stderr.strip()}")
    records = []
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] not in {"clock", "delay", "case", "drive", "load"}:
            raise SystemExit(f"{NAME}: FAIL unread output while reading {path}: {line}")
        records.append(fields)
    return records


def matches(port, direction, patterns):
    for pattern in patterns:
        if pattern == "__inputs__" and direction == "in":
            return True
        if pattern == "__outputs__" and direction == "out":
            return True
        if fnmatch.fnmatchcase(port, pattern):
            return True
    return False


def number(text):
    return None if text in {"", "-"} else float(text)


def port_entries(configuration, port, direction, mode):
    """[[timing.port]] entries of both files that apply to one port in one mode."""
    found = []
    for entry in configuration:
        names = entry.get("name", [])
        names = [names] if isinstance(names, str) else names
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if any(fnmatch.fnmatchcase(port, name) for name in names):
            found.append(entry)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", default="doc/interface.rst")
    parser.add_argument("--config", default="signoff/pob_link.toml")
    parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE, once for each mode")
    parser.add_argument("--rtl", default="rtl/link/pob_link.sv")
    options = parser.parse_args()
    sdcs = dict(item.split("=", 1) for item in options.sdc) or {
        "func": "constraints/pob_link.func.sdc", "shift": "constraints/pob_link.shift.sdc"}
    check = Budgets()

    # read the inputs
    for path in [options.doc, options.config, options.rtl, *sdcs.values()]:
        if not os.path.isfile(path):
            raise SystemExit(f"{NAME}: FAIL missing input {path}")
    ports = read_ports(options.rtl)
    progress(f"{len(ports)} ports of pob_link in {options.rtl}")
    table = read_table(options.doc)
    progress(f"{len(table)} rows in '{HEADING}' of {options.doc}")
    with open(options.config, "rb") as stream:
        config = tomllib.load(stream)
    configuration = list(config.get("timing", {}).get("port", []))
    include = config.get("include")
    if include:
        with open(include, "rb") as stream:
            configuration = list(tomllib.load(stream).get("timing", {}).get("port", [])) + configuration
    progress(f"{len(configuration)} [[timing.port]] entries in {options.config} and {include}")
    records = {mode: read_sdc(path, mode) for mode, path in sdcs.items()}
    for mode, path in sdcs.items():
        progress(f"{mode}: {len(records[mode])} port constraints read from {path}")

    clock_ports = {record[2] for mode in records for record in records[mode] if record[0] == "clock"}
    clock_ports = {port for port in ports if any(fnmatch.fnmatchcase(port, pattern)
                                                 for pattern in " ".join(clock_ports).split())}
    progress(f"clock ports, left out: {' '.join(sorted(clock_ports))}")

    # compare each port
    used_rows = set()
    for mode in sdcs:
        checked = 0
        for port, direction in ports.items():
            if port in clock_ports:
                continue
            row_index = next((index for index, row in enumerate(table) if mode in row["modes"] and
                              direction in row["dirs"] and matches(port, direction, row["patterns"])), None)
            if row_index is None:
                check.fail(f"{mode}: port {port} ({direction}) is in no row")
                continue
            used_rows.add(row_index)
            row = table[row_index]
            label = f"{mode}: {port} (row {row['Ports']})"
            checked += 1
            mode_records = [record for record in records[mode]
                            if matches(port, direction, record[-1].split())]

            # drive and load
            if direction == "in":
                drives = {record[1] for record in mode_records if record[0] == "drive"}
                expected = re.findall(r"\w+_ASAP7_75t_\w+", row["Drive or load"])
                if drives != set(expected):
                    check.fail(f"{label}: the SDC drives it with {sorted(drives)}, the table says {expected}")
            else:
                loads = {float(record[1]) for record in mode_records if record[0] == "load"}
                expected = [float(value) for value in re.findall(r"([\d.]+) fF", row["Drive or load"])]
                if loads != set(expected):
                    check.fail(f"{label}: the SDC loads it with {sorted(loads)} fF, the table says {expected}")
            entries = port_entries(configuration, port, direction, mode)
            drivers = {entry["driver"] for entry in entries if "driver" in entry}
            loads = {float(entry["load_ff"]) for entry in entries if "load_ff" in entry}
            if direction == "in" and drivers and not drivers <= set(re.findall(r"\w+_ASAP7_75t_\w+", row["Drive or load"])):
                check.fail(f"{label}: the configuration's driver {sorted(drivers)} is not the table's")
            if direction == "out" and loads and not loads <= {float(value) for value in re.findall(r"([\d.]+) fF", row["Drive or load"])}:
                check.fail(f"{label}: the configuration's load {sorted(loads)} fF is not the table's")

            # constant ports
            held = re.fullmatch(r"held at (\d)", row["Clock"])
            cases = {record[1] for record in mode_records if record[0] == "case"}
            delays = [record for record in mode_records if record[0] == "delay"]
            if held:
                if cases != {held.group(1)}:
                    check.fail(f"{label}: the SDC holds it at {sorted(cases) or 'no value'}, the table at {held.group(1)}")
                if delays:
                    check.fail(f"{label}: held constant, but the SDC gives it {len(delays)} delays")
                continue
            if cases:
                check.fail(f"{label}: the SDC holds it at {sorted(cases)}, the table gives it a budget")

            # budget in the SDC
            kind = "input" if direction == "in" else "output"
            delays = [record for record in delays if record[1] == kind]
            lane = re.search(r"_(\d)$", port)
            clock = row["Clock"].replace("_L", f"_{lane.group(1)}") if lane else row["Clock"]
            clock = clock.strip("`")
            if clock == "every clock":
                expected_clocks = {record[1] for record in records[mode] if record[0] == "clock"}
            else:
                expected_clocks = {clock}
            minimum, maximum = number(row["Min (ps)"]), number(row["Max (ps)"])
            counted = {"mean clock arrival": "mean", "clock pin": "pin"}.get(row["Counted from"])
            if counted is None:
                check.fail(f"{label}: 'Counted from' must be 'mean clock arrival' or 'clock pin'")
            seen_clocks = {record[2] for record in delays}
            if seen_clocks != expected_clocks:
                check.fail(f"{label}: the SDC times it on {sorted(seen_clocks)}, the table on {sorted(expected_clocks)}")
            for side, value in (("min", minimum), ("max", maximum)):
                values = {float(record[5]) for record in delays if record[4] == side}
                if values != {value}:
                    check.fail(f"{label}: the SDC's -{side} {kind} delay is {sorted(values)} ps, the table's {value}")
            references = {record[3] for record in delays}
            if references != {counted}:
                check.fail(f"{label}: the SDC counts it from {sorted(references)}, the table from {counted}")

            # budget in the sign-off configuration
            key = "input_ns" if direction == "in" else "output_ns"
            budgets = [tuple(entry[key]) for entry in entries if key in entry]
            table_budget = (minimum / 1000, maximum / 1000)
            if not budgets:
                check.fail(f"{label}: the sign-off configuration gives it no {key}")
            else:
                # A named entry after "*" can only tighten it, so the lowest minimum and highest maximum bind.
                binding = (min(budget[0] for budget in budgets), max(budget[1] for budget in budgets))
                if abs(binding[0] - table_budget[0]) > 1e-9 or abs(binding[1] - table_budget[1]) > 1e-9:
                    check.fail(f"{label}: the sign-off configuration gives {key} {binding}, the table {table_budget}")
            against = {entry["against"] for entry in entries if "against" in entry}
            if against and against != {counted}:
                check.fail(f"{label}: the sign-off configuration times it against {sorted(against)}, the table from {counted}")
        progress(f"{mode}: {checked} ports compared")

    # rows and entries that match nothing
    for index, row in enumerate(table):
        if index not in used_rows:
            check.fail(f"row {row['Ports']} ({row['Mode']}) matches no port")
    for entry in configuration:
        names = entry.get("name", [])
        names = [names] if isinstance(names, str) else names
        if names == ["*"] or "input_ns" not in entry and "output_ns" not in entry:
            continue
        for name in names:
            if not any(fnmatch.fnmatchcase(port, name) for port in ports):
                check.fail(f"configuration entry {name} matches no port")

    if check.failures:
        progress(f"FAIL ({len(check.failures)} differences)")
        return 1
    progress("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
