# ============================================================================
# port_budgets.py : port budget table from the timing models
# ============================================================================

import fnmatch
import re
import sys
import textwrap
import tomllib
from pathlib import Path

INTERFACES = (
    ("``dg_*`` inputs", "func", ("dg_valid", "dg_uop*", "dg_slot_valid*", "dg_addr*")),
    ("``dg_ready``", "func", ("dg_ready",)),
    ("``hint_*``", "func", ("hint_*",)),
    ("``lk_*`` inputs", "func", ("lk_valid", "lk_addr*")),
    ("``lk_ready``", "func", ("lk_ready",)),
    ("``ln_*``", "func", ("ln_*",)),
    ("APB", "func", ("psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr")),
    ("``scan_*``", "shift", ("scan_in*", "scan_out*")),
)
CHECKS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock to output"}
CORNERS = ("SS", "FF")


class Fail(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def attribute(self, name, where):
        if name not in self.attributes:
            raise Fail(f"{where}: {self.kind} has no {name}")
        return self.attributes[name][0]


TOKEN = re.compile(r'\s*(?:("[^"]*")|([{}():;,])|([^\s{}():;,"]+)|(\S))')


def tokens_of(text, path):
    found = []
    end = 0
    for match in TOKEN.finditer(text):
        if match.group(4):
            raise Fail(f"{path}: cannot read '{match.group(4)}' at line {text.count(chr(10), 0, match.start()) + 1}")
        found.append(match.group(1) or match.group(2) or match.group(3))
        end = match.end()
    if text[end:].strip():
        raise Fail(f"{path}: cannot read the end of the file")
    return found


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_group(tokens, at, kind, arguments, path):
    group = Group(kind, arguments)
    while tokens[at] != "}":
        name = tokens[at]
        if name in "{}():;,":
            raise Fail(f"{path}: '{name}' where a name should stand in {kind} {arguments}")
        if tokens[at + 1] == ":":
            group.attributes.setdefault(name, []).append(unquote(tokens[at + 2]))
            at += 3
            if tokens[at] == ";":
                at += 1
        elif tokens[at + 1] == "(":
            values = []
            at += 2
            while tokens[at] != ")":
                if tokens[at] != ",":
                    values.append(unquote(tokens[at]))
                at += 1
            at += 1
            if tokens[at] == "{":
                child, at = read_group(tokens, at + 1, name, values, path)
                group.groups.append(child)
            else:
                group.attributes.setdefault(name, []).append(values)
                if tokens[at] == ";":
                    at += 1
        else:
            raise Fail(f"{path}: '{tokens[at + 1]}' after {name} in {kind} {arguments}")
    return group, at + 1


def read_liberty(path):
    if not path.is_file():
        raise Fail(f"{path} is missing: run make views")
    text = path.read_text()
    header = re.match(r"\s*/\*(.*?)\*/", text, re.S)
    if not header:
        raise Fail(f"{path} does not open with its header comment")
    tokens = tokens_of(re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " "), path)
    if tokens[:5] != ["library", "(", tokens[2], ")", "{"]:
        raise Fail(f"{path} does not start with a library group")
    try:
        library, at = read_group(tokens, 5, "library", [tokens[2]], path)
    except IndexError:
        raise Fail(f"{path} ends inside a group")
    if at != len(tokens):
        raise Fail(f"{path} has text after the library group")
    return header.group(1), library


def numbers(text, where):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        raise Fail(f"{where}: cannot read the values '{text}'")


def pins_of(group):
    for child in group.groups:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            yield from pins_of(child)


def at_load(index, values, load, where):
    if len(index) != len(values) or len(index) < 2:
        raise Fail(f"{where}: {len(index)} loads for {len(values)} values")
    for low in range(len(index) - 1):
        if load <= index[low + 1] or low == len(index) - 2:
            break
    share = (load - index[low]) / (index[low + 1] - index[low])
    return values[low] + share * (values[low + 1] - values[low])


def arc_value(timing, check, load, where):
    if check == "clock to output":
        names = ("cell_rise", "cell_fall")
    else:
        names = ("rise_constraint", "fall_constraint")
    found = []
    for table in timing.groups:
        if table.kind not in names:
            continue
        values = numbers(" ".join(table.attribute("values", where)), where)
        if check == "clock to output":
            index = numbers(" ".join(table.attribute("index_1", where)), where)
            found.append(at_load(index, values, load, where))
        elif len(values) == 1:
            found.append(values[0])
        else:
            raise Fail(f"{where}: a {check} constraint with {len(values)} values")
    if len(found) != 2:
        raise Fail(f"{where}: {len(found)} of the tables {' and '.join(names)}")
    return max(found)


def model(path):
    header, library = read_liberty(path)
    if library.attribute("time_unit", path) != "1ps":
        raise Fail(f"{path}: time unit {library.attribute('time_unit', path)}, not 1ps")
    if library.attribute("capacitive_load_unit", path) != ["1", "fF"]:
        raise Fail(f"{path}: capacitance unit is not 1 fF")
    run = re.search(r"^\s*run\s+(\S.*?)\s*$", header, re.M)
    means = dict(re.findall(r"^\s*mean arrival, (\w+)\s+(-?\d+\.?\d*) ps\s*$", header, re.M))
    if not run or set(means) != {"clk", "pclk"}:
        raise Fail(f"{path}: the header does not give the run and the mean arrival of clk and pclk")
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise Fail(f"{path} holds {len(cells)} cells, not one")
    return run.group(1), {clock: float(value) for clock, value in means.items()}, list(pins_of(cells[0]))


# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------

def matches(entry, name, mode):
    names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
    return mode in entry.get("modes", [mode]) and any(fnmatch.fnmatchcase(name, pattern) for pattern in names)


def first(entries, name, mode, key):
    for entry in entries:
        if key in entry and matches(entry, name, mode):
            return entry[key]
    raise Fail(f"the limits give no {key} for {name} in {mode}")


def budget(limits, port, clock, mode, check, mean):
    clocks, ports = limits["timing"]["clock"], limits["timing"]["port"]
    period = 1000 * first(clocks, clock, mode, "period_ns")
    hold_uncertainty, setup_uncertainty = (1000 * value for value in first(clocks, clock, mode, "uncertainty_ns"))
    if check == "setup":
        return period - 1000 * first(ports, port, mode, "input_ns")[1] - setup_uncertainty - mean
    if check == "hold":
        return mean + 1000 * first(ports, port, mode, "input_ns")[0] - hold_uncertainty
    return period - 1000 * first(ports, port, mode, "output_ns")[1] - setup_uncertainty + mean


def worst_arcs(limits, models):
    rows = []
    misses = []
    for interface, mode, patterns in INTERFACES:
        arcs = {}
        for corner, (run, means, pins) in models.items():
            found = False
            for pin in pins:
                name = pin.arguments[0]
                if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                    continue
                found = True
                for timing in (group for group in pin.groups if group.kind == "timing"):
                    where = f"{corner} {name}"
                    kind = timing.attribute("timing_type", where)
                    if kind not in CHECKS:
                        raise Fail(f"{where}: timing type {kind} is not a port arc")
                    check = CHECKS[kind]
                    clock = timing.attribute("related_pin", where)
                    if clock not in means:
                        raise Fail(f"{where}: related pin {clock} is not a clock of the block")
                    load = first(limits["timing"]["port"], name, mode, "load_ff") if check == "clock to output" else 0
                    value = arc_value(timing, check, load, where)
                    limit = budget(limits, name, clock, mode, check, means[clock])
                    arcs.setdefault(check, {}).setdefault(corner, []).append((limit - value, value, limit, name))
                    if value > limit:
                        misses.append((interface, check, corner, name, value, limit))
            if not found:
                raise Fail(f"{corner} model has no port of the interface {interface}")
        if not arcs:
            raise Fail(f"the interface {interface} has no arc")
        for check in ("setup", "hold", "clock to output"):
            if check not in arcs:
                continue
            if set(arcs[check]) != set(CORNERS):
                raise Fail(f"{interface} has {check} arcs at {' '.join(arcs[check])} only")
            cells = [interface, check, str(len({arc[3] for arc in arcs[check]["SS"]}))]
            for corner in CORNERS:
                margin, value, limit, name = min(arcs[check][corner])
                cells += [f"{value:.1f}", f"{limit:.1f}", f"{margin:.1f}"]
            rows.append(cells)
    return rows, misses


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def table(header_lines, rows):
    widths = [max(len(cell) for cell in column) for column in zip(*header_lines, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, *map(line, header_lines), rule, *map(line, rows), rule])


def main(arguments):
    if len(arguments) != 3:
        raise Fail("usage: port_budgets.py SS_LIBERTY FF_LIBERTY LIMITS_TOML")
    limits_path = Path(arguments[2])
    if not limits_path.is_file():
        raise Fail(f"{limits_path} is missing")
    limits = tomllib.loads(limits_path.read_text())
    models = {corner: model(Path(path)) for corner, path in zip(CORNERS, arguments[:2])}
    runs = {run for run, _, _ in models.values()}
    if len(runs) != 1:
        raise Fail(f"the models come from different runs: {', '.join(sorted(runs))}")
    rows, misses = worst_arcs(limits, models)

    means = " and ".join(f"{models[corner][1]['clk']:.1f} ps for clk and {models[corner][1]['pclk']:.1f} ps for pclk"
                         f" at {corner}" for corner in CORNERS)
    print(textwrap.fill(
        f"The table gives the worst arc of each interface in the timing models of run {runs.pop()}, the budget "
        f"that it must fit and the margin, in ps. The budgets count from the clock port, with the mean arrival "
        f"at the registers that the models give ({means}).", 78))
    print()
    header = [
        ["Interface", "Check", "Ports", "SS", "SS", "SS", "FF", "FF", "FF"],
        ["", "", "", "model", "budget", "margin", "model", "budget", "margin"],
    ]
    print(table(header, rows))
    print()
    if not misses:
        print("Every arc of every port fits its budget at both corners.")
        return 0
    print("The arcs below are outside their budgets, and each is a miss of the block.")
    print()
    print(table([["Interface", "Check", "Corner", "Port", "Model", "Budget"]],
                [[interface, check, corner, f"``{name}``", f"{value:.1f}", f"{limit:.1f}"]
                 for interface, check, corner, name, value, limit in misses]))
    print(f"port budgets: FAIL: {len(misses)} arcs are outside their budgets", file=sys.stderr)
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except Fail as problem:
        print(f"port budgets: FAIL: {problem}", file=sys.stderr)
        sys.exit(1)
