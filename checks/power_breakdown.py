"""Power breakdown of a signed-off layout, and the bounds of the power recovery means.

Usage: power_breakdown.py SIGNOFF_DIR PARTS_TT PARTS_SS PARTS_LOG LIMITS_TOML RESULT_RST

Reads the rows that checks/power_parts.tcl wrote (each instance's part and power at the typical corner, its leakage
at the slow corner, and the block's power after each trial change) together with the sign-off's own power table and
figures. Fails unless every instance's power is the sign-off's own and the parts add up to the sign-off's groups.
Writes the breakdown and the estimates as reStructuredText tables (RESULT_RST), and prints FIGURE, PASS and FAIL
lines.

The estimates are upper bounds. Slack is not read: every data-path cell off the port paths is taken as changeable.
- downsizing: the power saved when every such cell takes the smallest allowed cell of its family (a trial in the
  timing tool, parasitics unchanged);
- buffer removal: for every such buffer, its internal and leakage power and the switching power of its input pin;
- redundant hold buffers: the same for every hold buffer off the port paths;
- LVT to RVT: the power saved when every such cell, hold buffers included, takes the RVT cell (a trial).
A means under 0.5 mW is left out, and a grade whose estimates add to less than 2 % of its workload power stops at
the breakdown.
"""

import csv
import json
import re
import sys
import tomllib

MEANS_FLOOR_MW = 0.5
GRADE_FLOOR_PCT = 2.0


def fail(message):
    print(f"FAIL power_breakdown: {message}")
    sys.exit(1)


def read_tsv(path):
    try:
        with open(path, newline="") as handle:
            return list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def main():
    if len(sys.argv) != 7:
        fail("usage: power_breakdown.py SIGNOFF_DIR PARTS_TT PARTS_SS PARTS_LOG LIMITS_TOML RESULT_RST")
    signoff_dir, parts_tt, parts_ss, parts_log, limits_toml, result_rst = sys.argv[1:]

    try:
        report = json.load(open(f"{signoff_dir}/report.json"))
        figures = report["figures"]
        limits = tomllib.load(open(limits_toml, "rb"))
        macro_mw = limits["power"]["macro_mw"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read the sign-off's figures or the limits: {error}")
    for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"):
        if name not in figures:
            fail(f"the sign-off's report has no figure {name}")

    signoff_rows = {row["instance"]: row for row in read_tsv(f"{signoff_dir}/power/instances.tsv")}
    rows = read_tsv(parts_tt)
    slow = {row["instance"]: float(row["leakage_w"]) for row in read_tsv(parts_ss)}

    trial = {}
    with open(parts_log) as handle:
        for line in handle:
            found = re.match(r"FIGURE (power_\w+_w) (\S+)(?: cells (\d+))?$", line.strip())
            if found:
                trial[found.group(1)] = (float(found.group(2)), int(found.group(3) or 0))
    for name in ("power_base_w", "power_downsize_w", "power_rvt_w", "power_flop_rvt_w"):
        if name not in trial:
            fail(f"{parts_log} has no figure {name}")

    # every instance, with the sign-off's own power
    if set(signoff_rows) != {row["instance"] for row in rows} or set(slow) != set(signoff_rows):
        missing = set(signoff_rows) ^ {row["instance"] for row in rows}
        fail(f"the instances differ from the sign-off's table, for example {sorted(missing)[:3]}")
    for row in rows:
        theirs = signoff_rows[row["instance"]]
        for column in ("internal_w", "switching_w", "leakage_w"):
            mine, given = float(row[column]), float(theirs[column])
            if abs(mine - given) > max(1e-15, 1e-6 * abs(given)):
                fail(f"{row['instance']} {column} is {mine:.6g} W here and {given:.6g} W in the sign-off's table")

    # parts
    parts = {}

    def add(label, row, internal, switching, leakage, slow_leakage):
        entry = parts.setdefault(label, [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1 if row is not None else 0
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += slow_leakage

    groups = {"clock": 0.0, "sequential": 0.0, "combinational": 0.0, "macro": 0.0}
    flop_clock_pins = [0.0]
    for row in rows:
        internal, switching, leakage = (float(row[c]) for c in ("internal_w", "switching_w", "leakage_w"))
        slow_leakage = slow[row["instance"]]
        part = row["part"]
        total = internal + switching + leakage
        if part == "physical":
            if total != 0.0:
                fail(f"{row['instance']} ({row['cell']}) is a physical cell with {total:.3g} W")
            continue
        if part == "macro":
            add("memories, their Liberty under the workload", row, internal, switching, leakage, slow_leakage)
            groups["macro"] += total
        elif part == "clock_tree":
            add("clock tree buffers and inverters", row, internal, switching, leakage, slow_leakage)
            groups["clock"] += total
        elif part == "clock_gate":
            add("clock gates", row, internal, switching, leakage, slow_leakage)
            groups["clock"] += total
        elif part == "flop":
            add("flops", row, internal, switching, leakage, slow_leakage)
            flop_clock_pins[0] += float(row["clock_pin_w"])
            groups["sequential"] += total
        elif part in ("hold", "logic"):
            where = "on port paths" if row["port_path"] == "1" else "off port paths"
            what = "hold buffers" if part == "hold" else "other logic cells"
            add(f"{what}, {where}", row, internal, switching, leakage, slow_leakage)
            groups["combinational"] += total
        else:
            fail(f"{row['instance']} has an unknown part {part}")

    macro_count = {}
    for row in rows:
        if row["part"] == "macro":
            macro_count[row["cell"]] = macro_count.get(row["cell"], 0) + 1
    stated_mw = 0.0
    for cell, count in macro_count.items():
        if cell not in macro_mw:
            fail(f"the limits give no stated power for {cell}")
        stated_mw += count * macro_mw[cell]

    # the parts against the sign-off's groups
    checks = [
        ("clock_power_mw", groups["clock"] * 1e3),
        ("sequential_power_mw", groups["sequential"] * 1e3),
        ("combinational_power_mw", groups["combinational"] * 1e3),
        ("macro_power_mw", groups["macro"] * 1e3 + stated_mw),
        ("internal_power_mw", sum(p[1] for p in parts.values()) * 1e3),
        ("switching_power_mw", sum(p[2] for p in parts.values()) * 1e3),
        ("leakage_power_mw", sum(p[3] for p in parts.values()) * 1e3),
        ("power_mw", sum(sum(p[1:4]) for p in parts.values()) * 1e3 + stated_mw),
    ]
    for name, mine in checks:
        if abs(mine - figures[name]) > max(1e-4, 1e-5 * abs(figures[name])):
            fail(f"the parts give {name} {mine:.6f}, the sign-off {figures[name]:.6f}")
        print(f"PASS power_breakdown {name} {mine:.4f} (sign-off {figures[name]:.4f})")
    base_mw = trial["power_base_w"][0] * 1e3
    if abs(base_mw + stated_mw - figures["power_mw"]) > max(1e-4, 1e-5 * figures["power_mw"]):
        fail(f"the trial's base power {base_mw:.6f} mW and the stated {stated_mw} mW miss power_mw")

    # estimates
    def own_and_input(row):
        return float(row["internal_w"]) + float(row["leakage_w"]) + float(row["input_switching_w"])

    eligible = [r for r in rows if r["part"] in ("logic", "hold") and r["port_path"] == "0"]
    buffers = [r for r in eligible if r["part"] == "logic" and re.match(r"(BUF|HB)", r["cell"])]
    holds = [r for r in eligible if r["part"] == "hold"]
    power_mw = figures["power_mw"]
    estimates = [
        ("downsizing by slack", (trial["power_base_w"][0] - trial["power_downsize_w"][0]) * 1e3,
         trial["power_downsize_w"][1],
         "trial: each eligible logic cell takes the smallest allowed cell of its family"),
        ("buffer removal by slack", sum(own_and_input(r) for r in buffers) * 1e3, len(buffers),
         "each eligible buffer's internal and leakage power and its input pin's switching"),
        ("redundant hold buffers", sum(own_and_input(r) for r in holds) * 1e3, len(holds),
         "each hold buffer off the port paths, as above"),
        ("LVT to RVT by slack", (trial["power_base_w"][0] - trial["power_rvt_w"][0]) * 1e3,
         trial["power_rvt_w"][1], "trial: each eligible cell and hold buffer takes the RVT cell"),
    ]
    kept = [(name, mw) for name, mw, _, _ in estimates if mw >= MEANS_FLOOR_MW]
    total_all = sum(mw for _, mw, _, _ in estimates)
    total_kept = sum(mw for _, mw in kept)
    floor_mw = power_mw * GRADE_FLOOR_PCT / 100
    flop_rvt_mw = (trial["power_base_w"][0] - trial["power_flop_rvt_w"][0]) * 1e3

    lines = []
    lines.append(f"Power by part (typical corner, workload of {figures['workload_ns']:.0f} ns), and leakage at the "
                 "slow corner (0.63 V, 100 C) for the standard cells; the memories' leakage is their typical view's.")
    lines.append("")
    header = ("part", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "leakage SS 100 C mW")
    table = []
    order = ["memories, their Liberty under the workload", "memories, stated power added by the sign-off",
             "clock tree buffers and inverters", "clock gates", "flops", "hold buffers, on port paths",
             "hold buffers, off port paths", "other logic cells, on port paths", "other logic cells, off port paths"]
    # The stated memory power is the sign-off's addition to the total alone, outside its internal, switching and
    # leakage figures.
    for label in order:
        if label.startswith("memories, stated"):
            table.append((label, "", "", "", "", f"{stated_mw:.3f}", ""))
            continue
        if label not in parts:
            parts[label] = [0, 0.0, 0.0, 0.0, 0.0]
        count, internal, switching, leakage, slow_leakage = parts[label]
        table.append((label, f"{count:,}", f"{internal * 1e3:.3f}", f"{switching * 1e3:.3f}", f"{leakage * 1e3:.3f}",
                      f"{(internal + switching + leakage) * 1e3:.3f}", f"{slow_leakage * 1e3:.3f}"))
    total = [sum(parts[label][i] for label in order if label in parts) for i in range(5)]
    table.append(("total", f"{total[0]:,}", f"{total[1] * 1e3:.3f}", f"{total[2] * 1e3:.3f}",
                  f"{total[3] * 1e3:.3f}", f"{sum(total[1:4]) * 1e3 + stated_mw:.3f}", f"{total[4] * 1e3:.3f}"))
    lines += rst_table(header, table)
    lines.append("")
    tree = sum(parts["clock tree buffers and inverters"][1:4]) * 1e3
    gates = sum(parts["clock gates"][1:4]) * 1e3
    pins = flop_clock_pins[0] * 1e3
    flops_internal = parts["flops"][1] * 1e3
    lines.append("The clock network, with the flops' clock pins taken with every other flop pin held still (a trial "
                 "in the timing tool). The kit's flops charge their clock pin's energy by the state of their data "
                 f"and output, so held still the clock pins draw {pins:.3f} mW, "
                 f"{pins - flops_internal:+.3f} mW against the flops' whole internal power of "
                 f"{flops_internal:.3f} mW on the workload.")
    lines.append("")
    lines += rst_table(("clock network", "mW"), [
        ("tree buffers and inverters", f"{tree:.3f}"), ("clock gates", f"{gates:.3f}"),
        ("flop clock pins, data held still", f"{pins:.3f}"), ("total", f"{tree + gates + pins:.3f}")])
    lines.append("")
    lines.append(f"Estimates, upper bounds that read no slack; a means under {MEANS_FLOOR_MW} mW is left out, and "
                 f"the grade goes on to a recovery only if the estimates reach {GRADE_FLOOR_PCT:g} % of "
                 f"{power_mw:.2f} mW, that is {floor_mw:.3f} mW.")
    lines.append("")
    table = [(name, f"{count:,}", f"{mw:.4f}", "kept" if mw >= MEANS_FLOOR_MW else "left out", how)
             for name, mw, count, how in estimates]
    table.append(("all four", "", f"{total_all:.4f}", f"{100 * total_all / power_mw:.2f} % of the workload power",
                  ""))
    table.append(("flops, LVT to RVT (not a means: the flops' clock arrival stays)", f"{trial['power_flop_rvt_w'][1]:,}",
                  f"{flop_rvt_mw:.4f}", "comparison only", "trial: each flop takes the RVT cell"))
    lines += rst_table(("means", "cells", "saving mW", "decision", "how it was bounded"), table)
    lines.append("")
    decision = "recovery" if total_kept >= floor_mw else "stop at the breakdown"
    lines.append(f"Decision: {decision} (kept means {total_kept:.4f} mW against {floor_mw:.3f} mW).")
    with open(result_rst, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for name, mw, count, _ in estimates:
        print(f"FIGURE estimate_{name.replace(' ', '_')}_mw {mw:.4f} cells {count}")
    print(f"FIGURE estimates_total_mw {total_all:.4f}")
    print(f"FIGURE estimates_kept_mw {total_kept:.4f}")
    print(f"FIGURE grade_floor_mw {floor_mw:.4f}")
    print(f"FIGURE slow_leakage_mw {total[4] * 1e3:.4f}")
    print(f"FIGURE clock_network_mw {tree + gates + pins:.4f}")
    print(f"FIGURE decision {decision}")
    print("PASS power_breakdown")


def rst_table(header, rows):
    widths = [max(len(str(r[i])) for r in list(rows) + [header]) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    out = [rule, " ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        out.append(" ".join(str(c if c != "" else "–").ljust(w) for c, w in zip(row, widths)).rstrip())
    out.append(rule)
    return out


if __name__ == "__main__":
    main()
