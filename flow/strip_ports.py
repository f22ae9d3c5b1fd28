import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in header.group(1).split(",")]
kept = ", ".join(p for p in ports if p.lstrip("\\").split("[")[0] not in names)
text = text[:header.start(1)] + kept + text[header.end(1):]
# the removed outputs stay as inner wires
for name in names:
    text, count = re.subn(rf"\boutput(\s+\[[^\]]+\])?\s+{name}\s*;", rf"wire\1 {name};", text)
    if not count:
        sys.exit(f"no output port {name}")
sys.stdout.write(text)
