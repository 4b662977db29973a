import re
import sys

source, target, instance = sys.argv[1:4]
text = open(source).read()
statement = re.compile(r"^\s*harar_part\s+" + re.escape(instance) + r"\s*\(.*?\);\n", re.S | re.M)
text, count = statement.subn("", text)
if count != 1:
    sys.exit(f"{source}: found {count} instances {instance}")
open(target, "w").write(text)
print(f"removed {instance} from {target}")
