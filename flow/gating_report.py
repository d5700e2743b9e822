"""Clock gates that synthesis inferred and the register bits behind them, by unit, from its register record.

Usage: gating_report.py REGISTERS_TSV SYNTH_LOG REFERENCE_LOG
REGISTERS_TSV is the register record of the gated synthesis, SYNTH_LOG its log and REFERENCE_LOG the log of the
synthesis without inferred gates. The table goes to standard output as reStructuredText. It fails on a line that it
cannot read, and on a log without the cell count and area.
"""
import re
import sys
from collections import defaultdict


def unit_of(name):
    """The unit of a register: its instance path up to the register's own name."""
    parts = name.split(".")
    return ".".join(parts[:-1]) if len(parts) > 1 else "(top)"


def read_record(path):
    gates = defaultdict(set)
    bits = defaultdict(int)
    rtl_gated = defaultdict(int)
    total = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"gating_report: {path}:{number} has {len(fields)} fields, not 6")
            source, fate, instance, pin, polarity, detail = fields
            if fate not in ("kept", "merged", "copied", "removed", "moved", "made", "unknown"):
                sys.exit(f"gating_report: {path}:{number} has the fate '{fate}'")
            if fate != "kept":
                continue
            total += 1
            unit = unit_of(re.sub(r"\[\d+\]$", "", source))
            match = re.search(r"behind the clock gate (\S+)", detail)
            if not match:
                continue
            gate = match.group(1)
            if gate.startswith("clockgate$"):
                gates[unit].add(gate)
                bits[unit] += 1
            else:
                rtl_gated[unit] += 1
    return gates, bits, rtl_gated, total


def read_log(path):
    text = open(path).read()
    cells = re.search(r"^cells (\d+)$", text, re.M)
    area = re.search(r"^area ([0-9.]+)$", text, re.M)
    if not cells or not area:
        sys.exit(f"gating_report: {path} gives no cell count and area")
    return int(cells.group(1)), float(area.group(1))


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    gates, bits, rtl_gated, total = read_record(sys.argv[1])
    cells, area = read_log(sys.argv[2])
    ref_cells, ref_area = read_log(sys.argv[3])
    rows = [(unit, len(gates[unit]), bits[unit]) for unit in sorted(bits)]
    widths = (max([len("unit")] + [len(r[0]) + 4 for r in rows] + [len("all")]), 14, 16)
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(("unit", "inferred gates", "bits behind them"), widths)))
    print(rule)
    for unit, count, behind in rows:
        print("  ".join((f"``{unit}``".ljust(widths[0]), str(count).rjust(widths[1]), str(behind).rjust(widths[2]))))
    every = set().union(*gates.values()) if gates else set()
    print("  ".join(("all".ljust(widths[0]), str(len(every)).rjust(widths[1]),
                     str(sum(r[2] for r in rows)).rjust(widths[2]))))
    print(rule)
    print()
    shared = sum(len(g) for g in gates.values()) - len(every)
    if shared:
        print(f"{shared} gates drive bits of two units and count in both rows.")
    print(f"Register bits: {total}, {sum(rtl_gated.values())} of them behind the RTL's own gates.")
    print(f"Cells after synthesis: {cells} against {ref_cells} without inferred gates ({cells - ref_cells:+d}).")
    print(f"Area after synthesis: {area:.1f} um2 against {ref_area:.1f} um2 ({area - ref_area:+.1f} um2).")


if __name__ == "__main__":
    main()
