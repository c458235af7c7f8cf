import re
import sys

GROUPS = [
    ("west", "stream and reset inputs", lambda name, d: d == "input" and (name.startswith("s_axis_") or name == "rst_core_n")),
    ("west", "clk_core", lambda name, d: name == "clk_core"),
    ("west", "s_axis_tready", lambda name, d: name == "s_axis_tready"),
    ("east", "m_axis_* outputs", lambda name, d: name.startswith("m_axis_")),
    ("north", "inputs that reach a cell", lambda name, d: d == "input" and not name.startswith(("s_axis_", "clk_")) and name != "rst_core_n"),
    ("north", "clk_fabric", lambda name, d: name == "clk_fabric"),
    ("north", "outputs", lambda name, d: d == "output" and not name.startswith(("s_axis_", "m_axis_"))),
]
LOAD = 0.020


def interpolate(index, values, x):
    for k in range(1, len(index)):
        if x <= index[k] or k == len(index) - 1:
            share = (x - index[k - 1]) / (index[k] - index[k - 1])
            return values[k - 1] + share * (values[k] - values[k - 1])


def numbers(text):
    return [float(v) for v in text.replace('"', "").split(",")]


def read(path):
    ports = {}
    text = open(path).read()
    for match in re.finditer(r'\n\s*pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        name, body = match.groups()
        direction = re.search(r"direction : (\w+);", body).group(1)
        capacitance = float(re.search(r"capacitance : ([\d.]+);", body).group(1))
        port = {"direction": direction, "capacitance": capacitance * 1000}
        if direction == "output" and "timing()" not in body:
            port["direction"] = "constant"
        elif direction == "output":
            tables = {}
            for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                table = re.search(kind + r'\(template_1\) \{\s*index_1\(([^)]*)\);\s*values\(([^)]*)\);', body)
                if table is None:
                    sys.exit(f"port_loads: {path}: {name} has no {kind} table")
                tables[kind] = (numbers(table.group(1)), numbers(table.group(2)))
            port["delay"] = max(interpolate(*tables[k], LOAD) for k in ("cell_rise", "cell_fall"))
            port["transition"] = max(interpolate(*tables[k], LOAD) for k in ("rise_transition", "fall_transition"))
            index, values = tables["rise_transition"]
            port["slope"] = (values[1] - values[0]) / (index[1] - index[0])
        ports[name] = port
    if not ports:
        sys.exit(f"port_loads: {path} holds no pins")
    return ports


def span(values, unit, digits):
    return f"{min(values):.{digits}f} to {max(values):.{digits}f} {unit}" if min(values) != max(values) else f"{min(values):.{digits}f} {unit}"


def summary(ports, select):
    chosen = [p for name, p in ports.items() if select(name, p["direction"]) and p["capacitance"] > 0]
    if not chosen:
        return 0, "none"
    if chosen[0]["direction"] == "input":
        return len(chosen), span([p["capacitance"] for p in chosen], "fF", 1)
    return len(chosen), ", ".join([
        "pin " + span([p["capacitance"] for p in chosen], "fF", 1),
        span([p["delay"] for p in chosen], "ns", 2),
        span([p["transition"] for p in chosen], "ns", 3),
        span([p["slope"] for p in chosen], "ns/pF", 1),
    ])


slow = read(sys.argv[1])
fast = read(sys.argv[2])
print(f"Port loads from {sys.argv[1]} and {sys.argv[2]}: input pin capacitance; for outputs pin capacitance, "
      f"clock-to-output delay and transition into {LOAD * 1000:.0f} fF, and the rise transition's slope against load")
constant = sorted(name for name, p in slow.items() if p["direction"] == "constant")
print(f"outputs without a timing arc (driven by a constant): {len(constant)}: {' '.join(constant)}")
for edge, label, select in GROUPS:
    count, slow_text = summary(slow, select)
    _, fast_text = summary(fast, select)
    print(f"{edge:6} {count:3d} {label:28} slow: {slow_text:60} fast: {fast_text}")
