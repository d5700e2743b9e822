import os
import re
import sys

LINE = re.compile(r"^(FIGURE|LIMIT) (\S+) (\S+)$|^(PASS) (\S+)$|^(FAIL) (\S+?): (.*)$")

output_dir = sys.argv[1]
rows = []
for check in sys.argv[2:]:
    path = os.path.join(output_dir, f"{check}.log")
    if not os.path.isfile(path):
        rows.append([check, "-", "-", "FAIL"])
        continue
    values = {}
    limits = {}
    verdicts = {}
    with open(path) as log:
        for line in log:
            match = LINE.match(line.rstrip("\n"))
            if not match:
                continue
            if match.group(1) == "FIGURE":
                values[match.group(2)] = match.group(3)
            elif match.group(1) == "LIMIT":
                limits[match.group(2)] = match.group(3)
            elif match.group(4):
                verdicts.setdefault(match.group(5), "PASS")
            else:
                verdicts[match.group(7)] = "FAIL"
    names = list(values) + [name for name in verdicts if name not in values]
    if not names:
        names = [check]
    for name in names:
        rows.append([name, values.get(name, "-"), limits.get(name, "-"), verdicts.get(name, "FAIL")])

print("name\tvalue\tlimit\tstatus")
for row in rows:
    print("\t".join(row))
sys.exit(1 if any(row[3] != "PASS" for row in rows) else 0)
