"""Self-test of the metal spacing deck (rules/metal_space.drc).

It draws two small layouts of M3 in FOLDER: a via pad of the supply grid
(90 by 34 nm) and, above it, the end of an 18 nm wire. In bad.gds the wire
end stands 14 nm above the pad, a gap at a short edge that the kit's deck
leaves out; in good.gds it stands 18 nm above, the smallest spacing. The deck
runs on each as the sign-off command runs it, and the test fails unless the
bad layout gives an M3 marker, the good one none, and both reports hold all
nine metal rules.
"""

import subprocess
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

RULES = [f"M{n}.S.any_edge" for n in range(1, 10)]


def draw(path, gap_nm):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("selftest")
    m3 = layout.layer(30, 0)
    cell.shapes(m3).insert(db.Box(0, 0, 90, 34))                            # via pad
    cell.shapes(m3).insert(db.Box(-3, 34 + gap_nm, 15, 34 + gap_nm + 330))  # wire end above it
    layout.write(str(path))


def markers(deck, gds, report):
    result = subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", "top_cell=selftest",
                             "-rd", f"report={report}", "-rd", "threads=1"], capture_output=True, text=True)
    if result.returncode != 0 or not report.exists():
        sys.exit(f"metal space self-test: the deck did not run on {gds}:\n{result.stdout}{result.stderr}")
    database = rdb.ReportDatabase("")
    database.load(str(report))
    counts = {category.name(): category.num_items() for category in database.each_category()}
    missing = [rule for rule in RULES if rule not in counts]
    if missing:
        sys.exit(f"metal space self-test: the report of {gds} has no rule {', '.join(missing)}")
    return counts


def main():
    # Absolute paths: the deck's report() takes a relative path from the
    # layout's folder, not from the working folder
    deck, folder = Path(sys.argv[1]).resolve(), Path(sys.argv[2]).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    draw(folder / "bad.gds", 14)
    draw(folder / "good.gds", 18)
    bad = markers(deck, folder / "bad.gds", folder / "bad.lyrdb")
    good = markers(deck, folder / "good.gds", folder / "good.lyrdb")
    print(f"bad layout (14 nm at a wire end): {bad['M3.S.any_edge']} M3 markers")
    print(f"good layout (18 nm at a wire end): {sum(good.values())} markers")
    failed = False
    if bad["M3.S.any_edge"] == 0:
        print("FAIL: the deck missed the 14 nm gap at the wire end")
        failed = True
    if sum(good.values()) != 0:
        print("FAIL: the deck marked the good layout")
        failed = True
    if sum(bad.values()) != bad["M3.S.any_edge"]:
        print("FAIL: the deck marked a layer other than M3 in the bad layout")
        failed = True
    print("metal space self-test:", "FAIL" if failed else "pass")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
