import os
import pathlib
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# The kit's antenna deck counts a gate as protected by any diffusion that its net reaches, even one that only a
# higher metal joins, so it passes nets into the SRAMs, whose abstracts carry no antenna data. This copy credits a
# diffusion only where the net reaches it at or below the layer whose ratio is taken, as during manufacture.

DECK_DIR = pathlib.Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"


def strict_deck(text):
    edits = [
        ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
        ("{ var => eval(layer.to_s) }", "{ \"d\" => diode, var => eval(layer.to_s) }"),
        ("area(#{var}) / area)", "area(d) > 0.16 ? 0 : area(#{var}) / area)"),
    ]
    for old, new in edits:
        if text.count(old) != 1:
            raise ValueError(f"the kit's antenna deck no longer holds '{old}' exactly once")
        text = text.replace(old, new)
    lines = []
    replaced = 0
    for line in text.splitlines():
        if line.strip().startswith("script_dir ="):
            line = f"script_dir = '{DECK_DIR}'"
            replaced += 1
        lines.append(line)
    if replaced != 1:
        raise ValueError("the kit's antenna deck sets script_dir other than once")
    return "\n".join(lines) + "\n"


def bad_layout(path):
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_bad")

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(layer, 0)).insert(db.Box(*(round(v * 1000) for v in (x0, y0, x1, y1))))

    # one 0.13 x 0.5 um gate with a 300 um Metal1 line on its poly and no diode
    box(1, 0.0, 0.0, 2.0, 0.5)
    box(5, 0.9, -0.3, 1.03, 1.5)
    box(5, 0.7, 1.2, 1.23, 1.73)
    box(6, 0.8, 1.3, 0.96, 1.46)
    box(8, 0.6, 1.2, 300.0, 1.7)
    layout.write(str(path))
    return "antenna_bad"


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("check", "bad"):
        print("FAIL check_antenna_strict: usage check_antenna_strict.py check GDS OUT | bad - OUT")
        return 1
    mode, gds, out = sys.argv[1], sys.argv[2], pathlib.Path(sys.argv[3])
    out.mkdir(parents=True, exist_ok=True)
    try:
        deck = strict_deck((DECK_DIR / "antenna.drc").read_text())
    except (OSError, ValueError) as error:
        print(f"FAIL check_antenna_strict: {error}")
        return 1
    (out / "antenna_strict.drc").write_text(deck)

    if mode == "bad":
        gds = out / "antenna_bad.gds"
        top = bad_layout(gds)
    else:
        import klayout.db as db

        layout = db.Layout()
        layout.read(gds)
        top = layout.top_cell().name

    report = out / "antenna_strict.lyrdb"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(out / "antenna_strict.drc"), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}"]
    with open(out / "antenna_strict.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not report.exists():
        print(f"FAIL check_antenna_strict: the deck stopped (exit {result.returncode}), see {out / 'antenna_strict.log'}")
        return 1

    root = ElementTree.parse(report).getroot()
    rules = [category.findtext("name") for category in root.iter("category")]
    if "Ant.b_Metal1" not in rules or "Ant.f_Via4" not in rules:
        print(f"FAIL check_antenna_strict: the report lists no metal or via ratio rule, see {report}")
        return 1
    counts = {}
    for item in root.iter("item"):
        rule = item.findtext("category").strip("'")
        counts[rule] = counts.get(rule, 0) + 1
    found = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items()))
    if counts:
        print(f"FAIL check_antenna_strict: {sum(counts.values())} violations in {top} ({found})")
        return 1
    print(f"PASS check_antenna_strict: no antenna violation in {top} with diodes counted per layer, {len(rules)} rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
