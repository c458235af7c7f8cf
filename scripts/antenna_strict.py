"""Strict antenna check of the block's GDS.

Usage: $PYTHON_EXE scripts/antenna_strict.py GDS TOPCELL WORKDIR THREADS

The kit's KLayout antenna deck counts a net as protected when any diffusion
joins it somewhere, even if only a higher metal joins it, so a gate can
collect the area of its lower metals unprotected and still pass. Sign-off's
antenna check reads the router's model and does not see that either. This
check makes a stricter copy of the kit's deck at run time (nothing of the
kit is kept in the project): a net counts as protected on a layer only if
diffusion joins it by that layer. The three edits are those given in
'signoff help closing' (ihp-sg13g2). A cumulative ratio up to 220 against the
deck's 200 may stand, as that text allows; anything else fails.

Prints 'pass' and 'FAIL' item lines and a closing count.
"""
import os
import subprocess
import sys

ALLOWED_RATIO = 220.0

EDITS = [
    # The net's own diode flag is never set, so only the per-layer ratio counts.
    ("area(d) > 0.16 ? 1 : 0", "0"),
    # Each layer's ratio is zero only where diffusion joins by that layer.
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var}) / area", "area(d) > 0.16 ? 0 : area(#{var}) / area"),
]


def fail(message):
    print(f"FAIL  {message}")
    print("0 passed, 1 failed")
    sys.exit(1)


def main():
    if len(sys.argv) != 5:
        fail("usage: antenna_strict.py GDS TOPCELL WORKDIR THREADS")
    gds, top, work, threads = sys.argv[1:]
    # KLayout takes a relative report path from the input's folder, so every
    # path is made absolute.
    gds = os.path.abspath(gds)
    work = os.path.abspath(work)
    if not os.path.isfile(gds):
        fail(f"{gds} does not exist")
    deck_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    source = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(source):
        fail(f"the kit's antenna deck {source} does not exist")
    text = open(source).read()

    for old, new in EDITS:
        if text.count(old) != 1:
            fail(f"the kit's antenna deck has {text.count(old)} copies of '{old}', not one; the edit can't be made")
        text = text.replace(old, new)
    lines = text.split("\n")
    found = [i for i, line in enumerate(lines) if line.strip().startswith("script_dir =")]
    if len(found) != 1:
        fail("the kit's antenna deck sets script_dir other than once")
    lines[found[0]] = f"script_dir = '{deck_dir}'"
    text = "\n".join(lines)

    os.makedirs(work, exist_ok=True)
    deck = os.path.join(work, "strict_antenna.drc")
    report = os.path.join(work, "strict_antenna.lyrdb")
    with open(deck, "w") as out:
        out.write(text)
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    with open(os.path.join(work, "klayout.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"klayout stopped with status {result.returncode}, see {work}/klayout.log")
    if not os.path.isfile(report):
        fail(f"klayout wrote no report {report}")

    import klayout.rdb as rdb
    database = rdb.ReportDatabase("strict antenna")
    database.load(report)
    categories = {c.rdb_id(): c.name() for c in database.each_category()}
    if not any(name.startswith("Ant.b_") for name in categories.values()):
        fail(f"{report} has no Ant.b category; the deck did not run its cumulative rules")

    # One gate is flagged once for each layer from the first one it breaks.
    gates = {}
    for item in database.each_item():
        name = categories[item.category_id()]
        shape = None
        ratio = None
        for value in item.each_value():
            if value.is_polygon() or value.is_box():
                shape = str(value)
            elif value.is_float():
                ratio = value.float()
        key = shape or f"item {item.rdb_id()}"
        gates.setdefault(key, []).append((name, ratio))

    passed = 0
    failed = 0
    for shape, marks in sorted(gates.items()):
        rules = ", ".join(name for name, _ in marks)
        ratios = [ratio for _, ratio in marks if ratio is not None]
        worst = max(ratios) if ratios else None
        within = worst is not None and worst <= ALLOWED_RATIO and all(n.startswith("Ant.b_") for n, _ in marks)
        text = f"gate {shape}: ratio {worst if worst is None else round(worst, 1)} ({rules})"
        if within:
            print(f"note  {text}, within {ALLOWED_RATIO:.0f}")
        else:
            print(f"FAIL  {text}, over {ALLOWED_RATIO:.0f}")
            failed += 1
    if failed == 0:
        print(f"pass  strict antenna deck on {os.path.basename(gds)}: {len(gates)} gates flagged, "
              f"none over {ALLOWED_RATIO:.0f}")
        passed += 1
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
