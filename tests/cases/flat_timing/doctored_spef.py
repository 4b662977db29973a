import sys

source, target, register = sys.argv[1:4]
lines = open(source).read().split("\n")
index = next(line.split()[0] for line in lines if line.endswith(" " + register) and line.startswith("*"))
start = end = None
for number, line in enumerate(lines):
    if line.startswith("*D_NET"):
        start = number
    if start is not None and line.startswith("*I ") and line.split()[1:3] == [f"{index}:Q", "O"]:
        end = next(at for at in range(number, len(lines)) if lines[at].startswith("*END"))
        break
if end is None:
    sys.exit(f"{source}: no net driven by {register}/Q")
print(f"dropped {lines[start]} (driven by {register}/Q) from {target}")
open(target, "w").write("\n".join(lines[:start] + lines[end + 1:]))
