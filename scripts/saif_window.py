import re
import sys

source, log, target = sys.argv[1:4]
with open(log) as file:
    found = re.search(r"^power: activity from (\d+) ps", file.read(), re.M)
if not found:
    sys.exit(f"saif_window.py: {log} gives no start of the activity window")
start = int(found.group(1))


# A SAIF that Verilator opens late still spans the run from time zero, and it
# books the time before the opening as T0 of every net. Taking that time off
# DURATION and each T0 leaves the activity of the window alone.
def shorten(match):
    value = int(match.group(2)) - start
    if value < 0:
        sys.exit(f"saif_window.py: {match.group(1)} of {match.group(2)} is shorter than the window's start {start}")
    return f"({match.group(1)} {value})"


with open(source) as file:
    text = file.read()
text, count = re.subn(r"\((DURATION|T0) (\d+)\)", shorten, text)
with open(target, "w") as file:
    file.write(text)
print(f"saif_window.py: window from {start} ps, {count - 1} nets")
