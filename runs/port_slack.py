import csv
import sys
from pathlib import Path

# worst slack of each port class in a sign-off run's timing tables
#
#   port_slack.py SIGNOFF_OUT [MODE]   setup at SS and hold at FF, in ps, for the functional mode by default

CLASSES = [
    ("strobe and slot in", "in", ("xbar_strobe", "xbar_slot[")),
    ("xbar_cfg out", "out", ("xbar_cfg[", "xbar_cfg_valid")),
    ("stream in", "in", ("dmd_valid", "dmd_data[")),
    ("stream ready out", "out", ("dmd_ready",)),
    ("register port in", "in", ("csr_req", "csr_we", "csr_addr[", "csr_wdata[")),
    ("register port out", "out", ("csr_ack", "csr_err", "csr_rdata[")),
]


def fail(message):
    print(f"port_slack: {message}", file=sys.stderr)
    sys.exit(1)


def worst(table, side):
    found = {}
    with open(table) as rows:
        for row in csv.reader(rows, delimiter="\t"):
            if not row or row[0] != "slack" or row[1] != side:
                continue
            if len(row) < 7:
                fail(f"{table}: short slack row {row}")
            slack, endpoint, startpoint = float(row[4]), row[5], row[6]
            for name, direction, prefixes in CLASSES:
                port = startpoint if direction == "in" else endpoint
                if port.startswith(prefixes) and "/" not in port:
                    found[name] = min(found.get(name, slack), slack)
    return found


out = Path(sys.argv[1])
mode = sys.argv[2] if len(sys.argv) > 2 else "func"
tables = {"setup SS": (out / "timing" / mode / "SS" / "sta.tsv", "max"),
          "hold FF": (out / "timing" / mode / "FF" / "sta.tsv", "min")}
figures = {}
for label, (table, side) in tables.items():
    if not table.is_file():
        fail(f"no timing table {table}")
    figures[label] = worst(table, side)

# The tables list the worst endpoints only, so a class with much slack can be missing; it is shown as not listed.
print(f"{'class':22s} {'setup SS':>10s} {'hold FF':>10s}")
for name, direction, prefixes in CLASSES:
    values = [figures[label].get(name) for label in tables]
    shown = ["not listed" if value is None else f"{value * 1000:+.1f}" for value in values]
    print(f"{name:22s} {shown[0]:>10s} {shown[1]:>10s}")
