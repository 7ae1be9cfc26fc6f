import hashlib
import json
import os
import sys

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")


def fail(message):
    print(f"FAIL extraction: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


if len(sys.argv) != 6:
    fail("usage check_extraction.py PARASITICS_DIR DATABASE GDS DESIGN RECORD")
folder, database, gds, design, record = sys.argv[1:]
folder = os.path.abspath(folder)

# the sign-off run keeps a SHA-256 of each input in report.json beside its parasitics folder
report_file = os.path.join(os.path.dirname(folder), "report.json")
if not os.path.isfile(report_file):
    fail(f"{report_file} is missing, so {folder} is not a sign-off run's extraction")
with open(report_file) as stream:
    report = json.load(stream)
recorded = {name: value for name, value in report.get("inputs", {}).items() if name.endswith(".odb")}

# an ECO level's run also records its frozen start, so the judged database is the one at the given path
if len(recorded) > 1:
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    recorded = {name: value for name, value in recorded.items()
                if os.path.realpath(os.path.join(root, name)) == os.path.realpath(database)}
if len(recorded) != 1:
    fail(f"{report_file} records {len(recorded)} databases at {database}, expected one")
(recorded_name, recorded_hash), = recorded.items()
if not os.path.isfile(database):
    fail(f"{database} is missing")
actual_hash = sha256(database)
if actual_hash != recorded_hash:
    fail(f"{database} has SHA-256 {actual_hash[:16]}, but {folder} was extracted from "
         f"{recorded_name} with {recorded_hash[:16]}")

# the same run judged the GDS
recorded_gds = [value for name, value in report.get("inputs", {}).items() if name.endswith(".gds")]
if len(recorded_gds) != 1:
    fail(f"{report_file} records {len(recorded_gds)} GDS files, expected one")
if not os.path.isfile(gds):
    fail(f"{gds} is missing")
gds_hash = sha256(gds)
if gds_hash != recorded_gds[0]:
    fail(f"{gds} has SHA-256 {gds_hash[:16]}, but the sign-off run judged a GDS with {recorded_gds[0][:16]}")

# one file for each corner
for corner in CORNERS:
    spef = os.path.join(folder, f"{corner}.spef")
    if not os.path.isfile(spef):
        fail(f"{spef} is missing")
    with open(spef) as stream:
        head = stream.read(4096)
    if f'*DESIGN "{design}"' not in head:
        fail(f"{spef} is not an extraction of {design}")

# the record is rewritten only when the pairing changes, so that the views depending on it keep their dates
text = (f"extraction {folder}\n"
        f"database {os.path.abspath(database)}\n"
        f"sha256 {actual_hash}\n"
        f"gds {os.path.abspath(gds)}\n"
        f"sha256 {gds_hash}\n"
        f"sign-off verdict {report.get('verdict', 'unknown')}\n")
if not os.path.isfile(record) or open(record).read() != text:
    with open(record, "w") as stream:
        stream.write(text)
print(f"PASS extraction: {folder} was extracted from {database} (SHA-256 {actual_hash[:16]})")
