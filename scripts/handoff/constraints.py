# Per-mode constraints of both levels, from the SDC and the sign-off configurations

import argparse
import fnmatch
import os
import sys
import tkinter
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common  # noqa: E402
from common import HandoffError, say  # noqa: E402

TAG = "constraints"
source_root = common.ROOT
LEVELS = ("mfib", "mfib_slice")
MODES = ("func", "shift", "capture", "mbist")

# Commands of the mode files, each recorded with its words, file and line.
# Object queries return their patterns, and the port-budget helpers of the
# sign-off kit return the clock alone, since the budgets count from the mean
# clock arrival in any case.
RECORDER = r"""
set ::recorded {}
set ::mean_used {}
proc record {args} {
  set frame [info frame -2]
  set file [expr {[dict exists $frame file] ? [dict get $frame file] : ""}]
  set line [expr {[dict exists $frame line] ? [dict get $frame line] : 0}]
  lappend ::recorded [list $file $line $args $::mean_used]
  set ::mean_used {}
}
foreach command {create_clock set_clock_uncertainty set_case_analysis unset_case_analysis set_disable_timing
                 set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
                 set_timing_derate set_driving_cell set_load set_clock_groups set_propagated_clock} {
  proc $command {args} "record $command {*}\$args"
}
foreach query {get_ports get_pins get_clocks get_cells get_lib_cells get_nets} {
  proc $query {args} "return \[list $query {*}\[lsearch -all -inline -not -glob \$args -*\]\]"
}
foreach query {all_clocks all_inputs all_outputs all_registers} {
  proc $query {args} "return \[list $query\]"
}
proc get_full_name {object} { return $object }
proc get_name {object} { return $object }
proc at_mean_arrival {clock} { return [list -clock $clock -mean_arrival 1] }
proc mean_clock_arrival {clock {corner ""}} { lappend ::mean_used $clock; return 0 }
rename source original_source
proc source {name} {
  if {[file tail [file dirname $name]] eq "signoff" && [file tail $name] eq "sdc.tcl"} {
    return
  }
  uplevel 1 [list original_source $name]
}
"""


def record_mode(sdc):
    interpreter = tkinter.Tcl()
    interpreter.eval(RECORDER)
    interpreter.eval(f"source {{{sdc}}}")
    commands = []
    for entry in interpreter.splitlist(interpreter.eval("set ::recorded")):
        file, line, words, mean = interpreter.splitlist(entry)
        commands.append({"file": os.path.relpath(os.path.realpath(file), os.path.realpath(source_root)) if file else "",
                         "line": int(line),
                         "words": [str(word) for word in interpreter.splitlist(words)],
                         "plus_mean_arrival": sorted({str(clock) for clock in interpreter.splitlist(mean)})})
    return commands, interpreter


def flatten(interpreter, word):
    """Objects of a query result: (kind, patterns)."""
    parts = [str(part) for part in interpreter.splitlist(word)]
    if parts and parts[0].startswith(("get_", "all_")):
        patterns = []
        for part in parts[1:]:
            patterns += [str(item) for item in interpreter.splitlist(part)]
        return parts[0], patterns
    return "name", parts


def options(words, flags):
    """Split words into a dict of options and the list of plain arguments."""
    found = {}
    plain = []
    index = 1
    while index < len(words):
        word = words[index]
        if word in flags:
            if flags[word]:
                found[word] = words[index + 1]
                index += 2
            else:
                found[word] = True
                index += 1
        else:
            plain.append(word)
            index += 1
    return found, plain


# The reason of a command: the comment lines of the paragraph that holds it.
def comment_above(file, line):
    if not file or not line:
        return ""
    with open(os.path.join(source_root, file)) as text:
        lines = text.read().splitlines()
    index = line - 1
    while index > 0 and lines[index - 1].strip():
        index -= 1
    comment = []
    while index < line - 1:
        if lines[index].lstrip().startswith("#"):
            comment.append(lines[index].lstrip()[1:].strip())
        index += 1
    return " ".join(comment)


def objects_text(kind, patterns):
    if kind.startswith("all_"):
        return kind
    prefix = {"get_ports": "port", "get_pins": "pin", "get_clocks": "clock", "get_cells": "cell",
              "get_lib_cells": "cell", "name": ""}.get(kind, kind)
    return (prefix + " " if prefix else "") + " ".join(patterns)


def parse_mode(level, mode):
    sdc = os.path.join(source_root, "constraints", level, f"{mode}.sdc")
    common.need_file(sdc, "mode file")
    commands, interpreter = record_mode(sdc)
    result = {"clocks": [], "uncertainty": [], "case": [], "disabled": [], "delays": [], "exceptions": [],
              "derates": [], "drivers": [], "loads": [], "files": sorted({command["file"] for command in commands})}
    for command in commands:
        words = command["words"]
        name = words[0]
        reason = comment_above(command["file"], command["line"])
        where = f"{command['file']}:{command['line']}"
        if name == "create_clock":
            found, plain = options(words, {"-name": 1, "-period": 1, "-waveform": 1, "-add": 0})
            kind, patterns = flatten(interpreter, plain[0]) if plain else ("virtual", [])
            result["clocks"].append({"name": found["-name"], "period_ps": float(found["-period"]),
                                     "source": objects_text(kind, patterns)})
        elif name == "set_clock_uncertainty":
            found, plain = options(words, {"-setup": 0, "-hold": 0})
            result["uncertainty"].append({"kind": "setup" if "-setup" in found else "hold",
                                          "value_ps": float(plain[0]),
                                          "clocks": objects_text(*flatten(interpreter, plain[1]))})
        elif name == "set_case_analysis":
            kind, patterns = flatten(interpreter, words[2])
            result["case"].append({"value": words[1], "objects": objects_text(kind, patterns), "reason": reason,
                                   "where": where})
        elif name == "set_disable_timing":
            found, plain = options(words, {"-from": 1, "-to": 1})
            result["disabled"].append({"arc": f"{found.get('-from', '')} to {found.get('-to', '')}",
                                       "objects": objects_text(*flatten(interpreter, plain[0])), "reason": reason,
                                       "where": where})
        elif name in ("set_input_delay", "set_output_delay"):
            found, plain = options(words, {"-clock": 1, "-max": 0, "-min": 0, "-clock_fall": 0, "-add_delay": 0,
                                           "-reference_pin": 1, "-mean_arrival": 1})
            kind, patterns = flatten(interpreter, plain[1])
            result["delays"].append({"direction": "input" if name == "set_input_delay" else "output",
                                     "ports": patterns, "clock": found.get("-clock", ""),
                                     "edge": "fall" if "-clock_fall" in found else "rise",
                                     "side": "max" if "-max" in found else "min" if "-min" in found else "both",
                                     "value_ps": float(plain[0]), "from_mean_arrival": "-mean_arrival" in found,
                                     "reason": reason, "where": where})
        elif name in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"):
            found, plain = options(words, {"-from": 1, "-to": 1, "-through": 1, "-setup": 0, "-hold": 0,
                                           "-ignore_clock_latency": 0, "-comment": 1})
            entry = {"kind": name[4:], "reason": reason, "where": where}
            if name != "set_false_path":
                entry["value_ps"] = float(plain[0])
                if command["plus_mean_arrival"]:
                    entry["plus_mean_arrival_of"] = command["plus_mean_arrival"]
            if "-hold" in found:
                entry["kind"] += " (hold)"
            if "-ignore_clock_latency" in found:
                entry["ignore_clock_latency"] = True
            for key in ("-from", "-to", "-through"):
                if key in found:
                    entry[key[1:]] = objects_text(*flatten(interpreter, found[key]))
            result["exceptions"].append(entry)
        elif name == "set_timing_derate":
            found, plain = options(words, {"-early": 0, "-late": 0, "-cell_delay": 0, "-net_delay": 0})
            result["derates"].append({"side": "early" if "-early" in found else "late",
                                      "what": "cell" if "-cell_delay" in found else "net",
                                      "value": float(plain[0]),
                                      "objects": objects_text(*flatten(interpreter, plain[1])) if len(plain) > 1
                                      else "all"})
        elif name == "set_driving_cell":
            found, plain = options(words, {"-lib_cell": 1, "-pin": 1})
            result["drivers"].append({"cell": found["-lib_cell"], "ports": objects_text(*flatten(interpreter,
                                                                                                  plain[0]))})
        elif name == "set_load":
            result["loads"].append({"value_ff": float(words[1]), "ports": objects_text(*flatten(interpreter,
                                                                                               words[2]))})
        else:
            raise HandoffError(f"{where}: {name} is not described by this generator")
    return result


# sign-off configuration of a level, with its included limits

def signoff_entries(level):
    configuration = os.path.join(source_root, "signoff", f"{level}.toml")
    with open(common.need_file(configuration, "sign-off configuration"), "rb") as text:
        main = tomllib.load(text)
    parts = [main]
    if "include" in main:
        with open(common.need_file(os.path.join(source_root, main["include"]), "limits"), "rb") as text:
            parts.insert(0, tomllib.load(text))
    clocks, ports, modes = [], [], []
    for part in parts:
        clocks += part.get("timing", {}).get("clock", [])
        ports += part.get("timing", {}).get("port", [])
        modes += [mode["name"] for mode in part.get("mode", [])]
    return clocks, ports, modes


def applies(entry, mode):
    return mode in entry.get("modes", MODES)


def check_level(level, parsed):
    clocks, ports, modes = signoff_entries(level)
    problems = []
    unlisted = []
    stricter = set()
    if tuple(modes) != MODES:
        problems.append(f"sign-off modes {modes}")
    for mode in MODES:
        data = parsed[mode]

        # clocks and uncertainty
        for clock in data["clocks"]:
            entries = [entry for entry in clocks if applies(entry, mode)
                       and any(fnmatch.fnmatchcase(clock["name"], name) for name in entry["name"])
                       and "period_ns" in entry]
            if not entries:
                unlisted.append(f"{clock['name']} in {mode}")
            elif abs(entries[0]["period_ns"] * 1000 - clock["period_ps"]) > 0.5:
                problems.append(f"{mode}: clock {clock['name']} is {clock['period_ps']} ps in the SDC, "
                                f"{entries[0]['period_ns']} ns in sign-off")
            limit = [entry for entry in clocks if applies(entry, mode) and "uncertainty_ns" in entry
                     and any(fnmatch.fnmatchcase(clock["name"], name) for name in entry["name"])]
            for item in data["uncertainty"]:
                expected = limit[0]["uncertainty_ns"][0 if item["kind"] == "hold" else 1] * 1000 if limit else None
                if expected is None or abs(expected - item["value_ps"]) > 0.5:
                    problems.append(f"{mode}: {item['kind']} uncertainty {item['value_ps']} ps, sign-off {expected}")

        # port budgets: every entry of the configuration is set, at its value
        for entry in ports:
            if not applies(entry, mode):
                continue
            for key, direction in (("input_ns", "input"), ("output_ns", "output")):
                if key not in entry:
                    continue
                low, high = entry[key]
                matched = [delay for delay in data["delays"] if delay["direction"] == direction
                           and any(fnmatch.fnmatchcase(port.replace("[*]", ""), name) or
                                   fnmatch.fnmatchcase(port, name) for port in delay["ports"]
                                   for name in entry["name"])]
                if not matched:
                    problems.append(f"{mode}: sign-off budget {entry['name']} {direction} is in no SDC delay")
                # An SDC value may be stricter than the configuration's: a
                # larger maximum or a smaller minimum leaves the block less.
                for delay in matched:
                    expected = (high if delay["side"] == "max" else low) * 1000
                    if delay["side"] == "both" or (delay["side"] == "max" and delay["value_ps"] < expected - 0.5) \
                            or (delay["side"] == "min" and delay["value_ps"] > expected + 0.5):
                        problems.append(f"{mode}: {direction} delay {delay['side']} {delay['value_ps']} ps on "
                                        f"{delay['ports']} is looser than {expected:g} ps in sign-off "
                                        f"({delay['where']})")
                    elif abs(delay["value_ps"] - expected) > 0.5:
                        stricter.add(f"{direction} {delay['side']} {delay['value_ps']:g} ps on "
                                     f"{' '.join(delay['ports'])} against {expected:g} ps")
        for exception in data["exceptions"]:
            if not exception["reason"]:
                problems.append(f"{mode}: exception at {exception['where']} has no reason above it")
        for case in data["case"]:
            if not case["reason"]:
                problems.append(f"{mode}: case analysis at {case['where']} has no reason above it")
    if problems:
        raise HandoffError(f"{level}: " + "; ".join(problems[:8]))
    if unlisted:
        say(TAG, f"{level}: sign-off gives no period for {', '.join(unlisted)}")
    for item in sorted(stricter):
        say(TAG, f"{level}: stricter than sign-off: {item}")
    return ports, unlisted, sorted(stricter)


def clock_text(data, name):
    for clock in data["clocks"]:
        if clock["name"] == name:
            return f"{clock['period_ps']:g}"
    return ""


def delay_rows(level, parsed):
    rows = {}
    for mode in MODES:
        for delay in parsed[mode]["delays"]:
            key = (" ".join(delay["ports"]), delay["direction"])
            edge = f"{delay['clock']}{', falling' if delay['edge'] == 'fall' else ''}"
            rows.setdefault(key, {}).setdefault((edge, delay["side"], delay["value_ps"]), []).append(mode)
    table = []
    for (ports, direction), settings in rows.items():
        by_modes = {}
        for (edge, side, value), modes in settings.items():
            by_modes.setdefault((tuple(modes), edge), {})[side] = value
        for (modes, edge), sides in by_modes.items():
            high = sides.get("max", sides.get("both"))
            low = sides.get("min", sides.get("both"))
            table.append([f"``{ports}``", direction, ", ".join(modes) if len(modes) < 4 else "all", edge,
                          "" if high is None else f"{high:g}", "" if low is None else f"{low:g}"])
    return table


def find_delay(data, direction, port, side, edge=None):
    values = {delay["value_ps"] for delay in data["delays"] if delay["direction"] == direction
              and port in delay["ports"] and delay["side"] in (side, "both")
              and (edge is None or delay["edge"] == edge)}
    if len(values) != 1:
        raise HandoffError(f"{direction} delay {side} of {port}: {sorted(values)}")
    return values.pop()


def find_clock(data, name):
    for clock in data["clocks"]:
        if clock["name"] == name:
            return clock["period_ps"]
    raise HandoffError(f"no clock {name}")


def find_uncertainty(data, kind):
    values = {item["value_ps"] for item in data["uncertainty"] if item["kind"] == kind}
    if len(values) != 1:
        raise HandoffError(f"{kind} uncertainty {sorted(values)}")
    return values.pop()


# The chip's side of the top's budgets, in the functional mode and, for the
# scan ports, in shift.
def chip_budgets(top):
    func = top["func"]
    shift = top["shift"]
    clk = find_clock(func, "clk")
    tck = find_clock(func, "jtag_tck")
    scan = find_clock(shift, "scan_clk")
    request = find_delay(func, "input", "req_data[*]", "max")
    result = find_delay(func, "output", "rsp_data[*]", "max")
    scan_in = find_delay(shift, "input", "scan_in[*]", "max")
    scan_out = find_delay(shift, "output", "scan_out[*]", "max")
    tap_in = find_delay(func, "input", "jtag_tdi", "max", "fall")
    tap_out = find_delay(func, "output", "jtag_tdo", "max")
    return [
        ["``clk``", f"{clk:g} ps, with {find_uncertainty(func, 'setup'):g} ps of setup and "
         f"{find_uncertainty(func, 'hold'):g} ps of hold uncertainty. The block's registers see it through the "
         "block's own clock controller and tree."],
        ["``req_valid``, ``req_data``", f"arrive within {request:g} ps of the ``clk`` edge, and change no earlier "
         f"than {find_delay(func, 'input', 'req_data[*]', 'min'):g} ps after it"],
        ["``rsp_valid``, ``rsp_data``", f"leave a register in the block. The chip's path from the port to its "
         f"register, with setup, gets {result:g} ps, and its hold may need no more than "
         f"{find_delay(func, 'output', 'rsp_data[*]', 'min'):g} ps"],
        ["``scan_in``, ``scan_en``", f"arrive within {scan_in:g} ps of the ``scan_clk`` edge, whose period is "
         f"{scan:g} ps in shift"],
        ["``scan_out``", f"the chip's path to the tester gets {scan_out:g} ps of the {scan:g} ps period"],
        ["``jtag_tms``, ``jtag_tdi``", f"driven on the falling edge of ``jtag_tck`` ({tck:g} ps) and settled "
         f"within {tap_in:g} ps of it"],
        ["``jtag_tdo``, ``jtag_tdo_en``", f"change on the falling edge. The chip samples them on a rising edge "
         f"and gets {tap_out:g} ps of the period for its path"],
        ["``rst_n``, ``jtag_trst_n``", "asynchronous. ``rst_n`` enters a synchronizer on ``clk``, and "
         "``jtag_trst_n`` resets the TAP directly and is released with TMS high"],
    ]


def main():
    parser = argparse.ArgumentParser(description="per-mode constraints")
    parser.add_argument("--root", default=common.ROOT, help="folder holding constraints/ and signoff/")
    parser.add_argument("--out", required=True)
    arguments = common.arguments(parser)
    script = os.path.abspath(__file__)
    global source_root
    source_root = os.path.abspath(arguments.root)
    try:
        parsed = {level: {mode: parse_mode(level, mode) for mode in MODES} for level in LEVELS}
        checked = {level: check_level(level, parsed[level]) for level in LEVELS}
        budgets = {level: checked[level][0] for level in LEVELS}
        for level in LEVELS:
            say(TAG, f"{level}: {sum(len(parsed[level][mode]['delays']) for mode in MODES)} port delays and "
                f"{sum(len(parsed[level][mode]['exceptions']) for mode in MODES)} exceptions in four modes, "
                "no budget looser than sign-off")
        inputs = sorted({file for level in LEVELS for mode in MODES for file in parsed[level][mode]["files"]})
        inputs += [f"signoff/{level}.toml" for level in LEVELS] + [f"signoff/{level}.limits.toml" for level in LEVELS]
        stamps = [{"file": name, "modified": "", "sha256": common.stamp(os.path.join(source_root, name))["sha256"]}
                  for name in inputs]
        line = "; ".join(f"{item['file']} (sha256 {item['sha256']})" for item in stamps)
        header = {"generator": common.generator(script), "sources": [{"file": item["file"], "sha256": item["sha256"]}
                                                                      for item in stamps]}
        common.write_json(os.path.join(arguments.out, "constraints.json"), header,
                          {"units": {"time": "ps", "capacitance": "fF"},
                           "levels": {level: {"modes": parsed[level], "signoff_port_budgets": budgets[level]}
                                      for level in LEVELS}}, TAG)

        top = parsed["mfib"]
        text = f".. Generated by {common.generator(script)} from {line}.\n.. Edit the generator, not this file.\n\n"
        text += "Constraints by mode\n===================\n\n"
        text += ("Each level is timed in four modes: func, shift, capture and mbist. A mode differs from the others "
                 "in its clocks and in the values that it holds by case analysis. The block's SDC files are "
                 "``constraints/LEVEL/MODE.sdc``, and the hand-off holds each of them resolved on the final "
                 "database. Times are in ps and loads in fF. Every port budget below counts from the mean "
                 "arrival of the named clock at the level's registers. Each equals the figure in the level's "
                 "sign-off configuration, which this page was checked against, or is stricter where a note says "
                 "so.\n\n")

        text += "What the chip must meet\n-----------------------\n\n"
        chip_rows = chip_budgets(top)
        text += common.rst_table(["Ports", "Budget"], chip_rows, [30, 70]) + "\n"
        driver = {item["cell"] for mode in MODES for item in top[mode]["drivers"]}
        load = {item["value_ff"] for mode in MODES for item in top[mode]["loads"]}
        text += (f"Every input of the block is timed as driven by {', '.join(sorted(driver))} and every output "
                 f"with a load of {', '.join(f'{value:g}' for value in sorted(load))} fF. In shift, ``clk`` reaches "
                 "only the clock controller's own registers, and the core runs on ``scan_clk``.\n\n")

        for level in LEVELS:
            data = parsed[level]
            title = {"mfib": "Top (mfib)", "mfib_slice": "Slice (mfib_slice)"}[level]
            text += f"{title}\n{'-' * len(title)}\n\n"
            names = []
            for mode in MODES:
                for clock in data[mode]["clocks"]:
                    if clock["name"] not in names:
                        names.append(clock["name"])
            rows = []
            for name in names:
                source = next(clock["source"] for mode in MODES for clock in data[mode]["clocks"]
                              if clock["name"] == name)
                rows.append([f"``{name}``", source] + [clock_text(data[mode], name) or "not defined"
                                                        for mode in MODES])
            text += "Clocks and their periods in each mode:\n\n"
            text += common.rst_table(["Clock", "Source", *MODES], rows, [12, 18, 14, 14, 14, 14]) + "\n"

            points = []
            for mode in MODES:
                for case in data[mode]["case"]:
                    if case["objects"] not in points:
                        points.append(case["objects"])
                for arc in data[mode]["disabled"]:
                    label = f"arc {arc['arc']} of {arc['objects']}"
                    if label not in points:
                        points.append(label)
            rows = []
            for point in points:
                row = [f"``{point}``"]
                for mode in MODES:
                    values = [case["value"] for case in data[mode]["case"] if case["objects"] == point]
                    arcs = [arc for arc in data[mode]["disabled"] if f"arc {arc['arc']} of {arc['objects']}" == point]
                    row.append(values[0] if values else "disabled" if arcs else "free")
                rows.append(row)
            text += ("Values held by case analysis. A register is held at its QN pin, the only output of the kit's "
                     "flip-flops, so the value held there is the inverse of the register's:\n\n")
            text += common.rst_table(["Held point", *MODES], rows, [40, 15, 15, 15, 15]) + "\n"

            text += "Port delays:\n\n"
            text += common.rst_table(["Ports", "Direction", "Modes", "Clock", "Max", "Min"], delay_rows(level, data),
                                     [36, 10, 18, 16, 10, 10]) + "\n"
            unlisted, stricter = checked[level][1], checked[level][2]
            for item in stricter:
                text += f"Note that the SDC is stricter than the sign-off configuration here: {item}.\n\n"
            if unlisted:
                text += (f"The sign-off configuration gives no period for {', '.join(unlisted)}. The SDC's period "
                         "is used.\n\n")

            exceptions = {}
            for mode in MODES:
                for exception in data[mode]["exceptions"]:
                    key = (exception.get("from", ""), exception.get("through", ""), exception.get("to", ""))
                    kind = exception["kind"] + (f" {exception['value_ps']:g}" if "value_ps" in exception else "")
                    if "plus_mean_arrival_of" in exception:
                        kind += " + mean arrival of " + ", ".join(exception["plus_mean_arrival_of"])
                    item = exceptions.setdefault(key, {"kinds": [], "modes": [], "reason": exception["reason"]})
                    if kind not in item["kinds"]:
                        item["kinds"].append(kind)
                    if mode not in item["modes"]:
                        item["modes"].append(mode)
            rows = []
            for (source, through, target), item in exceptions.items():
                paths = " ".join(part for part in (f"from {source}" if source else "",
                                                   f"through {through}" if through else "",
                                                   f"to {target}" if target else "") if part)
                kinds = ", ".join("no hold check" if kind == "false_path (hold)" else kind for kind in item["kinds"])
                rows.append([kinds, paths, ", ".join(item["modes"]) if len(item["modes"]) < 4 else "all",
                             item["reason"]])
            if rows:
                text += "Exceptions, each with the reason written above it in the SDC:\n\n"
                text += common.rst_table(["Exception", "Paths", "Modes", "Reason"], rows, [14, 30, 14, 42]) + "\n"

        text += ("``constraints.json`` holds every clock, case analysis, port delay, exception, derate, driver and "
                 "load of each level and mode, with the file and line that sets it.\n")
        common.write_text(os.path.join(arguments.out, "constraints.rst"), text, TAG)
    except HandoffError as error:
        print(f"CONSTRAINTS FAIL: {error}", flush=True)
        sys.exit(1)
    print("CONSTRAINTS PASS: both levels, four modes, consistent with sign-off", flush=True)


main()
