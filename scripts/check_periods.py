#!/usr/bin/env python3
# Clock period agreement

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from decimal import Decimal
from pathlib import Path

FFT_MODES = {"func": "blocks/fft/sdc/fft_func.sdc", "half": "blocks/fft/sdc/fft_half.sdc"}
LDPC_MODES = {"func": "blocks/ldpc/sdc/ldpc_func.sdc", "sync": "blocks/ldpc/sdc/ldpc_sync.sdc"}

# The fft bench takes its core period from +period_ns, which sign-off sets
# from the first clock of the design file.
CONFIGURATIONS = [
    {
        "name": "fft full",
        "modes": FFT_MODES,
        "width": 16,
        "flow": "blocks/fft/flow/config.mk",
        "signoff": "signoff/fft.toml",
        "design": "blocks/fft/design.json",
        "bench": {"sample_ns": "clk_sample", "bus_ns": "clk_bus"},
        "bench_period": "clk_core",
        "tables": [("doc/fft.rst", "Clocks", "Full size (ps)", None)],
    },
    {
        "name": "fft widened",
        "modes": FFT_MODES,
        "width": 17,
        "flow": "blocks/fft/flow/config_wide.mk",
        "signoff": "signoff/fft_wide.toml",
        "design": "blocks/fft/design_wide.json",
        "bench": {"sample_ns": "clk_sample", "bus_ns": "clk_bus"},
        "bench_period": "clk_core",
        "tables": [("doc/fft.rst", "Clocks", "Widened (ps)", None)],
    },
    {
        "name": "fft reduced",
        "modes": FFT_MODES,
        "width": 8,
        "flow": "blocks/fft/flow/config_ci.mk",
        "signoff": "signoff/fft_ci.toml",
        "design": None,
        "tables": [("doc/fft.rst", "Clocks", "Reduced (ps)", None)],
    },
    {
        "name": "ldpc",
        "modes": LDPC_MODES,
        "width": None,
        "flow": "blocks/ldpc/flow/config.mk",
        "signoff": "signoff/ldpc.toml",
        "design": "blocks/ldpc/design.json",
        "bench": {"core_ns": "clk_core", "io_ns": "clk_io", "bus_ns": "clk_bus"},
        "bench_period": None,
        "tables": [
            ("doc/ldpc.rst", "Clocks", "Period (ps)", None),
            ("doc/ldpc.rst", "Constraints", "Mode ``func``", "func"),
            ("doc/ldpc.rst", "Constraints", "Mode ``sync``", "sync"),
        ],
    },
]

# Guide table columns that hold no period
OTHER_COLUMNS = {"Source"}

# The fft guide names the datapath clock after its net
ALIASES = {"clk_datapath": "clk_core_mux"}

# Print the clocks that an SDC creates. The sign-off helper needs a timer,
# so it is not read, and every other tool command does nothing.
SDC_READER = r"""
lassign $argv sdc width
set ::clock_tree_built 1

proc unknown {args} {
  return ""
}

rename source tcl_source
proc source {path} {
  if {$path eq "/opt/signoff/sdc.tcl"} {
    return
  }
  uplevel 1 [list tcl_source $path]
}

proc get_ports {pattern} {
  if {$pattern ne "in_re\[*\]"} {
    return $pattern
  }
  if {$::width eq ""} {
    error "the SDC asks for the sample width, which this block does not have"
  }
  set ports {}
  for {set bit 0} {$bit < $::width} {incr bit} {
    lappend ports "in_re\[$bit\]"
  }
  return $ports
}

proc get_pins {pattern} {
  return $pattern
}

proc read_options {command arguments allowed} {
  set options [dict create]
  foreach option $allowed {
    dict set options $option -
  }
  set objects {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {[string index $word 0] eq "-"} {
      if {$word ni $allowed} {
        error "$command $word is not read by this check"
      }
      dict set options $word [lindex $arguments [incr i]]
    } else {
      lappend objects {*}$word
    }
  }
  return [list $options $objects]
}

proc create_clock {args} {
  lassign [read_options create_clock $args {-name -period}] options objects
  puts [join [list clock {*}[dict values $options] {*}$objects]]
}

proc create_generated_clock {args} {
  lassign [read_options create_generated_clock $args {-name -source -master_clock -divide_by}] options
  puts [join [list generated {*}[dict values $options]]]
}

source $sdc
"""


def ps_of_ns(value):
    if isinstance(value, bool) or not isinstance(value, (int, Decimal)):
        raise ValueError(f"{value!r} is not a number")
    ps = Decimal(value) * 1000
    if ps <= 0 or ps != ps.to_integral_value():
        raise ValueError(f"{value} ns is not a whole positive number of ps")
    return int(ps)


def ps_of_text(text):
    if not re.fullmatch(r"[0-9]+", text) or int(text) == 0:
        raise ValueError(f"{text!r} is not a whole positive number of ps")
    return int(text)


def run(command, root, what, stdin=None):
    # Drop a calling make's variables and a probe's core period, because
    # either would stand in for the committed ldpc period
    dropped = {"MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES", "LDPC_CORE_PS"}
    environment = {name: value for name, value in os.environ.items() if name not in dropped}
    try:
        done = subprocess.run(command, input=stdin, cwd=root, env=environment, capture_output=True,
                              text=True, timeout=60)
    except FileNotFoundError:
        raise ValueError(f"{command[0]} is not installed") from None
    except subprocess.TimeoutExpired:
        raise ValueError(f"{what} took longer than 60 s") from None
    if done.returncode != 0:
        lines = (done.stderr or done.stdout).strip().splitlines()
        raise ValueError(f"{what} failed: {lines[0] if lines else 'status ' + str(done.returncode)}")
    return done.stdout


def mode_period(reference, clock, mode):
    modes = [mode] if mode else list(reference)
    periods = {reference[name][clock] for name in modes if clock in reference[name]}
    if len(periods) != 1:
        raise ValueError(f"the SDC gives {clock} {'no period' if not periods else 'a period by mode'}")
    return periods.pop()


def sdc_clocks(root, configuration):
    reference = {}
    ports = {}
    width = "" if configuration["width"] is None else str(configuration["width"])
    for mode, sdc in configuration["modes"].items():
        if not (root / sdc).is_file():
            raise ValueError(f"no {sdc}")
        output = run(["tclsh", "/dev/stdin", sdc, width], root, f"reading {sdc}", SDC_READER)
        clocks = {}
        for line in output.splitlines():
            fields = line.split()
            if len(fields) > 1 and fields[1] in clocks:
                raise ValueError(f"{sdc}: {fields[1]} is created twice")
            if len(fields) == 4 and fields[0] == "clock":
                name, period, port = fields[1:]
                clocks[name] = ps_of_text(period)
                if ports.setdefault(port, name) != name:
                    raise ValueError(f"{sdc}: port {port} has two clocks")
            elif len(fields) == 5 and fields[0] == "generated":
                name, source, master, divide = fields[1:]
                if master == "-":
                    master = ports.get(source, "-")
                if master not in clocks:
                    raise ValueError(f"{sdc}: {name} has no master clock that is created before it")
                clocks[name] = clocks[master] * ps_of_text(divide)
            else:
                raise ValueError(f"{sdc}: clock cannot be read: {line!r}")
            if not re.fullmatch(r"\w+", name):
                raise ValueError(f"{sdc}: clock name {name!r} cannot be read")
        if not clocks:
            raise ValueError(f"{sdc} creates no clock")
        reference[mode] = clocks
    return reference, ports


def sdc_summary(reference):
    clocks = []
    for periods in reference.values():
        clocks += [clock for clock in periods if clock not in clocks]
    parts = []
    for clock in clocks:
        by_mode = {mode: periods[clock] for mode, periods in reference.items() if clock in periods}
        if len(set(by_mode.values())) == 1 and len(by_mode) == len(reference):
            parts.append(f"{clock} {by_mode.popitem()[1]}")
        else:
            parts.append(f"{clock} " + " ".join(f"{period} ({mode})" for mode, period in by_mode.items()))
    return ", ".join(parts) + " ps"


def flow_place(root, configuration, reference, ports):
    flow = configuration["flow"]
    rule = "periods-print: ; @echo '$(ABC_CLOCK_PERIOD_IN_PS)'"
    output = run(["make", "-s", "--no-print-directory", "-f", flow, "--eval", rule, "periods-print"],
                 root, f"make -f {flow}").splitlines()
    if len(output) != 1:
        raise ValueError(f"{flow} gives {len(output)} lines for ABC_CLOCK_PERIOD_IN_PS")
    try:
        period = ps_of_text(output[0])
    except ValueError as error:
        raise ValueError(f"ABC_CLOCK_PERIOD_IN_PS: {error}") from None
    statements = [(f"ABC_CLOCK_PERIOD_IN_PS {output[0]}", "clk_core", None, period)]
    return f"{flow}, ABC_CLOCK_PERIOD_IN_PS", statements, {"clk_core"}


def toml_entries(root, name, parents=()):
    if name in parents:
        raise ValueError(f"{name} includes itself")
    try:
        with open(root / name, "rb") as file:
            config = tomllib.load(file, parse_float=Decimal)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ValueError(f"{name}: {error}") from None
    files = [name]
    entries = []
    included = config.get("include", [])
    for other in [included] if isinstance(included, str) else included:
        if not isinstance(other, str) or "$" in other:
            raise ValueError(f"{name}: include {other!r} cannot be followed")
        more_files, more_entries = toml_entries(root, other, (*parents, name))
        files += more_files
        entries += more_entries
    timing = config.get("timing", {})
    clocks = timing.get("clock", []) if isinstance(timing, dict) else None
    if not isinstance(clocks, list) or not all(isinstance(entry, dict) for entry in clocks):
        raise ValueError(f"{name}: timing.clock is not an array of tables")
    entries += [(name, entry) for entry in clocks]
    return files, entries


def signoff_place(root, configuration, reference, ports):
    files, entries = toml_entries(root, configuration["signoff"])
    statements = []
    for name, entry in entries:
        if "period_ns" not in entry:
            continue
        clock = entry.get("name")
        modes = entry.get("modes")
        if not isinstance(clock, str) or clock == "*":
            raise ValueError(f"{name}: a period on clock {clock!r} cannot be checked by clock")
        if modes is not None and (not isinstance(modes, list) or not all(mode in reference for mode in modes)):
            raise ValueError(f"{name}: {clock} names modes {modes!r}, not among {', '.join(reference)}")
        text = f"{clock}{' in ' + ', '.join(modes) if modes else ''} period_ns {entry['period_ns']}"
        statements.append((text, ports.get(clock, clock), modes, ps_of_ns(entry["period_ns"])))
    required = {(clock, mode) for mode, clocks in reference.items() for clock in clocks}
    return " with ".join(files), statements, required


def read_design(root, name):
    try:
        with open(root / name) as file:
            return json.load(file, parse_float=Decimal)
    except (OSError, ValueError) as error:
        raise ValueError(f"{name}: {error}") from None


def design_place(root, configuration, reference, ports):
    name = configuration["design"]
    clocks = read_design(root, name).get("clocks")
    if not isinstance(clocks, list) or not clocks:
        raise ValueError(f"{name} lists no clocks")
    statements = []
    for entry in clocks:
        port = entry.get("port") if isinstance(entry, dict) else None
        if port not in ports:
            raise ValueError(f"{name}: clock entry {port!r} names no port with a clock in the SDC")
        for key in ("period_ns", "target_ns"):
            if key not in entry:
                raise ValueError(f"{name}: {port} has no {key}")
            statements.append((f"{port} {key} {entry[key]}", ports[port], None, ps_of_ns(entry[key])))
    return f"{name}, clocks", statements, set(ports.values())


def bench_place(root, configuration, reference, ports):
    name = configuration["design"]
    design = read_design(root, name)
    runs = (design.get("bench") or {}).get("plusargs")
    if not isinstance(runs, list) or not runs:
        raise ValueError(f"{name} lists no bench runs")
    statements = []
    required = set(configuration["bench"].values())
    if configuration["bench_period"]:
        clocks = design.get("clocks")
        first = clocks[0] if isinstance(clocks, list) and clocks else None
        if not isinstance(first, dict):
            raise ValueError(f"{name} lists no clocks, so the bench has no +period_ns")
        text = f"+period_ns {first.get('period_ns')} from the first clock ({first.get('port')})"
        statements.append((text, configuration["bench_period"], None, ps_of_ns(first.get("period_ns"))))
    for number, plusargs in enumerate(runs, 1):
        if not isinstance(plusargs, str):
            raise ValueError(f"{name}: bench run {number} is not a string")
        given = set()
        for word in plusargs.split():
            match = re.fullmatch(r"\+(\w+)=(\S+)", word)
            if not match:
                raise ValueError(f"{name}: bench run {number}: {word!r} cannot be read")
            key, value = match.groups()
            if not key.endswith("_ns"):
                continue
            if key not in configuration["bench"]:
                raise ValueError(f"{name}: bench run {number}: +{key} is not a clock of this bench")
            given.add(key)
            if not re.fullmatch(r"[0-9]+(\.[0-9]+)?", value):
                raise ValueError(f"{name}: bench run {number}: +{key}={value} is not a plain number of ns")
            statements.append((f"run {number} +{key}={value}", configuration["bench"][key], None,
                               ps_of_ns(Decimal(value))))
        missing = sorted(set(configuration["bench"]) - given)
        if missing:
            keys = ", ".join("+" + key for key in missing)
            raise ValueError(f"{name}: bench run {number} ({plusargs}) gives no {keys}")
    return f"{name}, {len(runs)} bench runs", statements, required


def clock_table(root, document, section):
    try:
        lines = (root / document).read_text().splitlines()
    except OSError as error:
        raise ValueError(f"{document}: {error}") from None

    def is_title(i):
        return (i + 1 < len(lines) and lines[i].strip() != "" and not lines[i].startswith(" ")
                and re.fullmatch(r"([-=~^])\1*", lines[i + 1]) is not None and len(lines[i + 1]) >= len(lines[i]))

    # Find the section
    titles = [i for i in range(len(lines)) if lines[i] == section and is_title(i)]
    if len(titles) != 1:
        raise ValueError(f"{document} has {len(titles)} sections titled {section}")
    start = titles[0] + 2
    end = next((i for i in range(start, len(lines)) if is_title(i)), len(lines))

    # Find its clock table, the one whose first column is Clock
    tables = []
    for i in range(start, end):
        if lines[i].startswith(".. list-table::"):
            first = next((j for j in range(i + 1, end) if lines[j].startswith("   * - ")), None)
            if first is not None and lines[first] == "   * - Clock":
                tables.append(i)
    if len(tables) != 1:
        raise ValueError(f"{document}, {section}: {len(tables)} tables have a first column Clock")

    # Read it line by line
    i = tables[0] + 1
    header_rows = None
    while i < end and (match := re.fullmatch(r"   :([\w-]+):(.*)", lines[i])):
        if match[1] == "header-rows":
            header_rows = match[2].strip()
        i += 1
    if header_rows != "1":
        raise ValueError(f"{document} line {tables[0] + 1}: the clock table has no :header-rows: 1")
    if i >= end or lines[i] != "":
        raise ValueError(f"{document} line {i + 1}: no blank line after the table options")
    i += 1
    rows = []
    while i < end and lines[i] != "":
        line = lines[i]
        if match := re.fullmatch(r"   \* - (.*)", line):
            rows.append((i + 1, [match[1]]))
        elif rows and (match := re.fullmatch(r"     -(?: (.*))?", line)):
            rows[-1][1].append(match[1] or "")
        elif rows and (match := re.fullmatch(r"       (\S.*)", line)):
            rows[-1][1][-1] += " " + match[1]
        else:
            raise ValueError(f"{document} line {i + 1} cannot be read: {line!r}")
        i += 1
    following = next((line for line in lines[i:end] if line.strip()), "")
    if re.match(r"   (\*| ) -", following):
        raise ValueError(f"{document} line {i + 1}: a blank line inside the clock table")
    if len(rows) < 2:
        raise ValueError(f"{document}, {section}: the clock table has no rows")
    for number, cells in rows:
        if len(cells) != len(rows[0][1]):
            raise ValueError(f"{document} line {number}: {len(cells)} cells where the header has {len(rows[0][1])}")
    return rows[0][1], rows[1:]


def table_place(root, table, reference, ports):
    document, section, column, column_mode = table
    header, rows = clock_table(root, document, section)
    known = {entry[2] for configuration in CONFIGURATIONS for entry in configuration["tables"]
             if entry[:2] == (document, section)} | OTHER_COLUMNS
    unknown = [name for name in header[1:] if name not in known]
    if unknown:
        raise ValueError(f"{document}, {section}: column {unknown[0]!r} cannot be read")
    if column not in header:
        raise ValueError(f"{document}, {section}: no column {column}")
    index = header.index(column)
    statements = []
    for number, cells in rows:
        label, text = cells[0], cells[index]
        match = re.fullmatch(r"``(\w+)``(?: in mode ``(\w+)``)?", label)
        if not match:
            raise ValueError(f"{document} line {number}: clock {label!r} cannot be read")
        clock = ALIASES.get(match[1], match[1])
        if match[2] and column_mode and match[2] != column_mode:
            raise ValueError(f"{document} line {number}: row of mode {match[2]} in a column of mode {column_mode}")
        mode = match[2] or column_mode
        if mode and mode not in reference:
            raise ValueError(f"{document} line {number}: no mode {mode}")
        if value := re.fullmatch(r"([0-9]+)(?:, steered)?", text):
            period = ps_of_text(value[1])
        elif text == "Core period":
            period = mode_period(reference, "clk_core", mode)
        elif value := re.fullmatch(r"From ``(\w+)``", text):
            period = mode_period(reference, value[1], mode)
        else:
            raise ValueError(f"{document} line {number}: {text!r} cannot be read as a period")
        statements.append((f"{label} {text!r}", clock, [mode] if mode else None, period))
    modes = [column_mode] if column_mode else list(reference)
    required = {(clock, mode) for clock in ports.values() for mode in modes}
    return f"{document}, {section}, column {column}", statements, required


def compare(reference, statements, required):
    problems = []
    covered = set()
    for text, clock, modes, period in statements:
        modes = modes or [mode for mode in reference if clock in reference[mode]]
        if not modes:
            problems.append(f"{text}: the SDC creates no {clock}")
        differing = {}
        for mode in modes:
            if clock not in reference[mode]:
                problems.append(f"{text}: the SDC creates no {clock} in mode {mode}")
                continue
            covered.add((clock, mode))
            if period != reference[mode][clock]:
                differing.setdefault(reference[mode][clock], []).append(mode)
        for expected, names in differing.items():
            where = "" if names == modes else f" in mode {', '.join(names)}"
            problems.append(f"{text} is {period} ps, the SDC gives {clock} {expected} ps{where}")
    for item in sorted(required, key=str):
        clock, mode = item if isinstance(item, tuple) else (item, None)
        modes = [mode] if mode else [name for name in reference if clock in reference[name]]
        missing = [name for name in modes if (clock, name) not in covered]
        if missing:
            problems.append(f"no period for {clock} in mode {', '.join(missing)}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Check that every file that gives a clock period agrees with the SDC")
    parser.add_argument("--root", type=Path, default=Path(__file__).resolve().parent.parent,
                        help="the tree to check (default: this checkout)")
    root = parser.parse_args().root.resolve()
    places = 0
    failed = 0
    for configuration in CONFIGURATIONS:
        name = configuration["name"]
        sdc = ", ".join(configuration["modes"].values())
        checks = [(f"{configuration['flow']}, ABC_CLOCK_PERIOD_IN_PS", flow_place, configuration),
                  (configuration["signoff"], signoff_place, configuration)]
        if configuration["design"]:
            checks += [(f"{configuration['design']}, clocks", design_place, configuration),
                       (f"{configuration['design']}, bench runs", bench_place, configuration)]
        checks += [(f"{table[0]}, {table[1]}, column {table[2]}", table_place, table)
                   for table in configuration["tables"]]
        places += 1 + len(checks)
        try:
            reference, ports = sdc_clocks(root, configuration)
        except ValueError as error:
            failed += 1 + len(checks)
            print(f"periods: {name}: SDC {sdc}: FAIL, {error}", flush=True)
            print(f"periods: {name}: FAIL, {len(checks)} places not compared without the SDC", flush=True)
            continue
        print(f"periods: {name}: SDC {sdc}: {sdc_summary(reference)}", flush=True)

        # Compare each place with the SDC
        for label, check, argument in checks:
            try:
                place = check(root, argument, reference, ports)
            except ValueError as error:
                failed += 1
                print(f"periods: {name}: {label}: FAIL, {error}", flush=True)
                continue
            label, statements, required = place
            problems = compare(reference, statements, required)
            if problems:
                failed += 1
                print(f"periods: {name}: {label}: FAIL", flush=True)
                for problem in problems:
                    print(f"periods:   {problem}", flush=True)
            else:
                count = len(statements)
                print(f"periods: {name}: {label}: {count} period{'s agree' if count > 1 else ' agrees'}", flush=True)

    if failed:
        print(f"periods: FAIL, {failed} of {places} places disagree with the SDC or cannot be read")
        return 1
    print(f"periods: PASS, {places} places in {len(CONFIGURATIONS)} configurations agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
