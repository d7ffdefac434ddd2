# ============================================================================
# clock_table.py : clock report tables for the integration notes
# ============================================================================

import sys
import textwrap
from pathlib import Path

MODES = ("func", "shift")
CORNERS = (("slow", "SS"), ("fast", "FF"))
CLOCKS = ("clk", "pclk")
INTERFACES = {
    "dg_in": ("``dg_*`` inputs", "clk"),
    "dg_ready": ("``dg_ready``", "clk"),
    "hint": ("``hint_*``", "clk"),
    "lk_in": ("``lk_*`` inputs", "clk"),
    "lk_ready": ("``lk_ready``", "clk"),
    "ln": ("``ln_*``", "clk"),
    "apb": ("APB", "pclk"),
    "scan": ("``scan_*``", "clk pclk"),
}
FAILURE_KINDS = ("arrival", "latency", "skew", "slew", "structure")
COLUMNS = ["section", "clock", "corner", "name", "count", "min_ps", "mean_ps", "max_ps", "skew_ps", "slew_ps"]


class Fail(Exception):
    pass


# ----------------------------------------------------------------------------
# Summary files
# ----------------------------------------------------------------------------

def number(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise Fail(f"{where}: '{text}' is not a number")


def read_summary(path):
    if not path.is_file():
        raise Fail(f"{path} is missing: run make clock_report")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("# run\t"):
        raise Fail(f"{path}: the first line does not name the run")
    if lines[-1] != "# end":
        raise Fail(f"{path}: the report ends early")
    if lines[1].split("\t") != COLUMNS:
        raise Fail(f"{path}: unexpected columns {lines[1]!r}")
    run = lines[0].split("\t", 1)[1].strip()
    rows = {}
    for number_of_line, line in enumerate(lines[2:-1], start=3):
        fields = line.split("\t")
        where = f"{path}:{number_of_line}"
        if len(fields) != len(COLUMNS):
            raise Fail(f"{where}: {len(fields)} fields in {line!r}")
        row = dict(zip(COLUMNS, fields))
        try:
            row["count"] = int(row["count"])
        except ValueError:
            raise Fail(f"{where}: count '{row['count']}' is not a whole number")
        for key in COLUMNS[5:]:
            row[key] = number(row[key], where)
        rows[(row["section"], row["clock"], row["corner"], row["name"])] = row
    return run, rows


def need(rows, key, path):
    if key not in rows:
        raise Fail(f"{path} has no row for {' '.join(key)}")
    return rows[key]


def check_complete(rows, path):
    for clock in CLOCKS:
        for corner, _ in CORNERS:
            need(rows, ("tree", clock, corner, "sinks"), path)
            need(rows, ("srams", "clk", corner, "all"), path)
    for interface, (_, clocks) in INTERFACES.items():
        for corner, _ in CORNERS:
            if not any(("interface", clock, corner, interface) in rows for clock in clocks.split()):
                raise Fail(f"{path} has no port registers of {interface} at {corner}")
    for kind in FAILURE_KINDS:
        need(rows, ("failures", "-", "-", kind), path)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule, *map(line, rows), rule])


def ps(value):
    return f"{value:.1f}"


def tree_table(summaries):
    rows = []
    for mode in MODES:
        for clock in CLOCKS:
            for corner, label in CORNERS:
                row = summaries[mode][("tree", clock, corner, "sinks")]
                rows.append([mode, f"``{clock}``", label, f"{row['count']:,}", ps(row["min_ps"]),
                             ps(row["mean_ps"]), ps(row["max_ps"]), ps(row["skew_ps"]), ps(row["slew_ps"])])
    return table(["Mode", "Clock", "Corner", "Sinks", "Min", "Mean", "Max", "Skew", "Slew"], rows)


def interface_rows(rows):
    found = []
    for interface, (name, clocks) in INTERFACES.items():
        for clock in clocks.split():
            if ("interface", clock, "slow", interface) not in rows:
                continue
            cells = [name, f"``{clock}``"]
            for corner, _ in CORNERS:
                row = need(rows, ("interface", clock, corner, interface), "the summary")
                if corner == "slow":
                    cells.append(str(row["count"]))
                cells += [ps(row["min_ps"]), ps(row["mean_ps"]), ps(row["max_ps"])]
            found.append(cells)
    return found


def sram_rows(rows):
    found = []
    pins = sorted(key[3] for key in rows if key[0] == "sram" and key[2] == "slow")
    for pin in pins:
        instance, _, name = pin.rpartition("/")
        cells = [f"``{instance}``", name]
        for corner, _ in CORNERS:
            cells.append(ps(need(rows, ("sram", "clk", corner, pin), "the summary")["mean_ps"]))
        found.append(cells)
    return found


def main(arguments):
    if len(arguments) != 1:
        raise Fail("usage: clock_table.py REPORTS_FOLDER")
    folder = Path(arguments[0])
    summaries = {}
    runs = set()
    for mode in MODES:
        path = folder / f"clock_summary.{mode}.tsv"
        run, rows = read_summary(path)
        check_complete(rows, path)
        summaries[mode] = rows
        runs.add(run)
    if len(runs) != 1:
        raise Fail(f"the modes come from different runs: {', '.join(sorted(runs))}")
    run = runs.pop()

    def say(text):
        print(textwrap.fill(f"{text}, from ``make clock_report`` on run {run}.", 78))
        print()

    say("The table gives the late arrival of the rising clock edge at every register and SRAM clock pin "
        "(the sinks), the skew between them and the largest slew at any pin of the tree, in ps")
    print(tree_table(summaries))
    print()

    parts = (
        ("the arrival at the port registers of each interface", interface_rows,
         ["Interface", "Clock", "Registers", "SS min", "SS mean", "SS max", "FF min", "FF mean", "FF max"]),
        ("the arrival at every SRAM clock pin", sram_rows, ["Instance", "Pin", "SS", "FF"]),
    )
    for subject, rows_of, header in parts:
        if rows_of(summaries["func"]) == rows_of(summaries["shift"]):
            say(f"The table gives {subject} in ps, the same in func and shift")
            print(table(header, rows_of(summaries["func"])))
            print()
            continue
        for mode in MODES:
            say(f"The table gives {subject} in {mode}, in ps")
            print(table(header, rows_of(summaries[mode])))
            print()

    say("The table gives the failures of the report by kind")
    rows = [[kind] + [str(summaries[mode][("failures", "-", "-", kind)]["count"]) for mode in MODES]
            for kind in FAILURE_KINDS]
    print(table(["Failure", "func", "shift"], rows))


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except Fail as problem:
        print(f"clock table: FAIL: {problem}", file=sys.stderr)
        sys.exit(1)
