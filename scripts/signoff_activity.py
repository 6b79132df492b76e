import argparse
import re

parser = argparse.ArgumentParser(description="pin and port activities of a sign-off run as a plain table")
parser.add_argument("activity")
parser.add_argument("--out", required=True)
args = parser.parse_args()

entry = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
count = 0
with open(args.activity) as stream, open(args.out, "w") as table:
    for line in stream:
        match = entry.match(line.strip())
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        # pins are written instance.pin; ports hold no dot
        if "." in name:
            instance, pin = name.rsplit(".", 1)
            table.write(f"pin {{{instance}/{pin}}} {match.group(2)} {match.group(3)}\n")
        else:
            table.write(f"port {{{name}}} {match.group(2)} {match.group(3)}\n")
        count += 1
if count == 0:
    raise SystemExit(f"signoff_activity: no activity in {args.activity}")
print(f"signoff_activity: {count} pins and ports")
