#!/usr/bin/env python3
import argparse
import re
import sys

EDGE_PJ = 1.345  # fakeram_256x64 Liberty, clk rise_power and fall_power

LINE = re.compile(r"SRAM \S*u_buffer\.g_col\[(\d+)\]\.g_bank\[(\d+)\]\.u_ram\.u_sram_activity cycles (\d+) writes (\d+) "
                  r"reads (\d+) measured_cycles (\d+) measured_writes (\d+) measured_reads (\d+) edges (\d+) idle_edges (\d+) "
                  r"end_ns ([\d.]+)$")


def fail(message):
    sys.exit(f"sram_clock_gating: {message}")


def table(headings, rows):
    cells = [headings] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(cells):
        lines.append("  ".join(value.rjust(width) for value, width in zip(row, widths)))
        if index == 0:
            lines.append(rule)
    print("\n".join(lines + [rule, ""]))


def main():
    parser = argparse.ArgumentParser(description="SRAM enabled cycles and gated clock power from a bench log")
    parser.add_argument("log", help="bench log with the lines of tests/power/trc_sram_activity.sv")
    parser.add_argument("--macros", type=int, default=20)
    arguments = parser.parse_args()

    macros = {}
    with open(arguments.log) as file:
        for number, line in enumerate(file, 1):
            if not line.startswith("SRAM "):
                continue
            match = LINE.match(line.strip())
            if not match:
                fail(f"{arguments.log}:{number}: unreadable SRAM line: {line.strip()!r}")
            column, bank, *counts = match.groups()
            key = (int(column), int(bank))
            if key in macros:
                fail(f"{arguments.log}:{number}: column {column} bank {bank} is listed twice")
            macros[key] = [int(value) for value in counts[:-1]] + [float(counts[-1])]
    if len(macros) != arguments.macros:
        fail(f"{arguments.log}: {len(macros)} SRAM lines, expected {arguments.macros}")

    cycles = {entry[0] for entry in macros.values()}
    run_ns = {entry[-1] for entry in macros.values()}
    measured = {entry[3] for entry in macros.values()}
    if len(cycles) != 1 or len(run_ns) != 1 or len(measured) != 1:
        fail("the SRAMs disagree on the run's cycles or length")
    cycles, run_ns, measured = cycles.pop(), run_ns.pop(), measured.pop()

    # Clock edges only with an access, and every row whole
    failures = []
    for (column, bank), (_, writes, reads, _, _, _, edges, idle_edges, _) in sorted(macros.items()):
        if idle_edges:
            failures.append(f"column {column} bank {bank}: {idle_edges} clock edges without an access")
        if edges != writes + reads:
            failures.append(f"column {column} bank {bank}: {edges} clock edges for {writes + reads} accesses")
        if reads > writes:
            failures.append(f"column {column} bank {bank}: {reads} reads of {writes} rows written")
    for bank in sorted({key[1] for key in macros}):
        counts = {column: macros[(column, bank)][1:3] for column in sorted({key[0] for key in macros})
                  if (column, bank) in macros}
        if len({tuple(value) for value in counts.values()}) != 1:
            failures.append(f"bank {bank}: the columns disagree on writes and reads {counts}")
    for failure in failures:
        print(f"SRAM CLOCK FAIL {failure}")

    # Per macro
    rows = []
    enabled_total = 0
    for (column, bank), (_, writes, reads, _, measured_writes, measured_reads, _, _, _) in sorted(macros.items()):
        enabled = writes + reads
        enabled_total += enabled
        rows.append([column, bank, writes, reads, enabled, f"{100 * enabled / cycles:.2f}",
                     measured_writes, measured_reads, f"{2 * EDGE_PJ * enabled / run_ns:.4f}"])
    table(["column", "bank", "write cycles", "read cycles", "enabled", "% of cycles",
           "measured writes", "measured reads", "gated clock mW"], rows)

    # Whole buffer
    # A row fills the macros of one bank, one in each column, so one column's writes are the rows.
    first_column = min(key[0] for key in macros)
    rows_written = sum(value[1] for key, value in macros.items() if key[0] == first_column)
    free_mw = len(macros) * 2 * EDGE_PJ * cycles / run_ns
    gated_mw = 2 * EDGE_PJ * enabled_total / run_ns
    rows = [
        ["core cycles over the run", cycles],
        ["run length (ns)", f"{run_ns:.3f}"],
        ["core cycles while measuring", measured],
        ["enabled SRAM cycles, all macros", enabled_total],
        ["rows written", rows_written],
        ["trace bytes per core cycle", f"{32 * rows_written / cycles:.3f}"],
        ["SRAM clock power, clock every cycle (mW)", f"{free_mw:.3f}"],
        ["SRAM clock power, clock on enabled cycles (mW)", f"{gated_mw:.3f}"],
        ["saving (mW)", f"{free_mw - gated_mw:.3f}"],
    ]
    table(["figure", "value"], rows)
    print(f"SRAM CLOCK {'FAIL' if failures else 'PASS'} {len(macros)} SRAMs, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
