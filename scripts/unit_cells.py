import re
import sys
from collections import Counter

stat_path, lanes = sys.argv[1], int(sys.argv[2])
text = open(stat_path).read()

# MODULE TABLES
# Each instance is elaborated as its own module, named MODULE$TOP.PATH.
blocks = {}
for block in re.split(r"^=== ", text, flags=re.M)[1:]:
    title = block.split(" ===", 1)[0].strip().lstrip("\\")
    if title == "design hierarchy":
        continue
    module, _, path = title.partition("$")
    path = path.split(".", 1)[1] if "." in path else ""
    cells = sum(int(count) for count in re.findall(r"^\s+(\d+)\s+\S+\s+sg13g2_\w+$", block, re.M))
    macros = sum(int(count) for count in re.findall(r"^\s+(\d+)\s+\S+\s+RM_IHPSG13\w+$", block, re.M))
    blocks[path] = (module, cells, macros)
if "" not in blocks:
    sys.exit(f"no top module in {stat_path}")

# CELLS PER UNIT
units = [path for path in blocks if path and not any(path.startswith(other + ".") for other in blocks if other)]
per_unit = Counter()
instances = Counter()
for unit in units:
    name = blocks[unit][0]
    instances[name] += 1
    per_unit[name] += sum(cells for path, (_, cells, _) in blocks.items() if path == unit or path.startswith(unit + "."))
glue = blocks[""][1]
total = sum(per_unit.values()) + glue
macros = sum(macro for _, _, macro in blocks.values())

# REPORT
print(f"LANES = {lanes}")
print(f"{'unit':<16} {'instances':>9} {'cells':>8}")
for name, cells in sorted(per_unit.items(), key=lambda item: -item[1]):
    print(f"{name:<16} {instances[name]:>9} {cells:>8}")
print(f"{'top level':<16} {'':>9} {glue:>8}")
print(f"{'total':<16} {'':>9} {total:>8}")
print(f"{'SRAM macros':<16} {'':>9} {macros:>8}")
