import os
import re
import sys

CORNERS = (("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C"))
DESIGN = "polonaise_agc"


def fail(message):
    print(f"FAIL views_tables: {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


def base(name):
    return re.sub(r"\[\d+\]$", "", name)


if len(sys.argv) != 6:
    fail("usage views_tables.py VIEWS_DIR VIEWS_WORK SOURCE SHIFT_TABLE RST_DIR")
views_dir, work_dir, source, shift_table, rst_dir = sys.argv[1:]

extraction = dict(line.split(" ", 1) for line in open(need(f"{work_dir}/extraction.txt")).read().splitlines()[:3])
database_hash = extraction["sha256"][:12]


# plain SDC: clocks, uncertainty and the port delays as written
def read_sdc(mode, corner):
    sdc = {"period": {}, "setup_uncertainty": {}, "hold_uncertainty": {}, "delays": {}}
    for line in open(need(f"{views_dir}/{DESIGN}_{mode}_{corner}.sdc")):
        found = re.match(r"create_clock -name (\S+) -period (\S+)", line)
        if found:
            sdc["period"][found.group(1)] = float(found.group(2))
        found = re.match(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)$", line.strip())
        if found:
            sdc[f"{found.group(1)}_uncertainty"][found.group(3)] = float(found.group(2))
        found = re.match(r"(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\](.*)\[get_ports \{(.+)\}\]$",
                         line.strip())
        if found:
            command, value, clock, options, port = found.groups()
            direction = "input" if command == "set_input_delay" else "output"
            for side in ("max", "min"):
                if f"-{side}" in options.split() or not re.search(r"-(max|min)\b", options):
                    sdc["delays"][(port, side)] = (direction, clock, float(value))
    return sdc


def read_slacks(mode, corner):
    slacks = {}
    for line in open(need(f"{work_dir}/{mode}_{corner}.project.txt")):
        found = re.match(r"port (\S+) setup (\S+) hold (\S+)", line)
        if found:
            slacks[found.group(1)] = (found.group(2), found.group(3))
        found = re.match(r"worst (setup|hold) (\S+)", line)
        if found:
            slacks[found.group(1)] = float(found.group(2))
    return slacks


def read_clocks(mode, corner):
    clocks = {}
    for line in open(need(f"{work_dir}/{mode}_{corner}.clocks.txt")):
        found = re.match(r"clock (\S+) (registers|macros) (\d+) min (\S+) mean (\S+) max (\S+)", line)
        if found:
            clocks[found.group(1), found.group(2)] = (int(found.group(3)), *map(float, found.group(4, 5, 6)))
    return clocks


sides = {}
for line in open(need(f"{work_dir}/pins.txt")):
    name, _, _, side, _, _ = line.split()
    sides.setdefault(base(name), set()).add(side)


def side_of(names):
    return ", ".join(sorted(set().union(*(sides.get(base(name), {"?"}) for name in names))))


def rst_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


# clocks at each corner
clock_rows = []
for mode, clock_names in (("func", ("core_clk", "lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3", "pclk")),
                          ("shift", ("scan_clk",))):
    figures = {short: read_clocks(mode, corner) for short, corner in CORNERS}
    for clock in clock_names:
        for kind in ("registers", "macros"):
            if (clock, kind) not in figures["slow"]:
                continue
            cells = [f"{clock} ({'SRAM clock pins' if kind == 'macros' else 'flip-flops'})"
                     if kind == "macros" or (clock, "macros") in figures["slow"] else clock,
                     str(figures["slow"][clock, kind][0])]
            for short, _ in CORNERS:
                count, low, mean, high = figures[short][clock, kind]
                cells.append(f"{mean:.3f} ({low:.3f} to {high:.3f}, window {high - low:.3f})")
            clock_rows.append(cells)

# port timing at the pins in functional mode
func = {short: read_sdc("func", corner) for short, corner in CORNERS}
func_slacks = {short: read_slacks("func", corner) for short, corner in CORNERS}
groups = {}
for (port, side), (direction, clock, _) in func["slow"]["delays"].items():
    if side != "max":
        continue
    values = tuple(round(func[short]["delays"][port, limit][2], 3) for short, _ in CORNERS for limit in ("max", "min"))
    key = (base(port), direction, clock, values)
    groups.setdefault(key, []).append(port)
merged = {}
for (bus, direction, clock, values), ports in groups.items():
    merged.setdefault((direction, clock, values), []).append((bus, ports))
port_rows = []
for (direction, clock, values), buses in sorted(merged.items(), key=lambda item: (item[0][0], item[0][1], item[1][0][0])):
    ports = [port for _, bus_ports in buses for port in bus_ports]
    names = ", ".join(sorted(bus for bus, _ in buses))
    cells = [names, side_of(ports), direction, clock]
    for index, (short, _) in enumerate(CORNERS):
        worst = []
        for check in (0, 1):
            found = [float(func_slacks[short][port][check]) for port in ports
                     if func_slacks[short][port][check] not in ("INF", "none")]
            worst.append(f"{min(found):.3f}" if found else "none")
        high, low = values[2 * index], values[2 * index + 1]
        cells.append(f"{high:.3f} / {low:.3f} (slack {worst[0]} / {worst[1]})")
    port_rows.append(cells)

# scan ports in shift mode, against the scan_clk pin edge, uncertainty left out
shift_lines = []
shift_rows = []
for short, corner in CORNERS:
    sdc = read_sdc("shift", corner)
    slacks = read_slacks("shift", corner)
    period = sdc["period"]["scan_clk"]
    setup_uncertainty = sdc["setup_uncertainty"]["scan_clk"]
    hold_uncertainty = sdc["hold_uncertainty"]["scan_clk"]
    for index in range(8):
        scan_in = f"scan_in[{index}]"
        scan_out = f"scan_out[{index}]"
        setup = period - sdc["delays"][scan_in, "max"][2] - float(slacks[scan_in][0]) - setup_uncertainty
        hold = sdc["delays"][scan_in, "min"][2] - float(slacks[scan_in][1]) - hold_uncertainty
        latest = period - sdc["delays"][scan_out, "max"][2] - setup_uncertainty - float(slacks[scan_out][0])
        earliest = float(slacks[scan_out][1]) + hold_uncertainty - sdc["delays"][scan_out, "min"][2]
        shift_lines.append(f"{index:5d}  {short:4s}  {setup:8.3f}  {hold:7.3f}  {latest:10.3f}  {earliest:10.3f}")
        shift_rows.append((index, short, setup, hold, latest, earliest))

chains = [line.rstrip("\n").split("\t") for line in open(need(f"{work_dir}/scan_chains.tsv"))][1:]

with open(shift_table, "w") as stream:
    stream.write(f"# generated by scripts/views_tables.py from the shift-mode views of the {source} "
                 f"(database {database_hash})\n")
    stream.write("# ns from the scan_clk edge at the block's scan_clk pin, with derates and without clock uncertainty.\n")
    stream.write("# a negative setup lets data arrive after that edge, because the tree delays it inside the block\n")
    stream.write("chain  corner  scan_in setup  hold  scan_out latest  earliest\n")
    stream.write("\n".join(shift_lines) + "\n\n")
    stream.write("# every chain is shifted by scan_clk through the six clock muxes; functional clock of its segments\n")
    stream.write("chain  length  lockups  segments from scan_in to scan_out\n")
    for chain in chains:
        stream.write(f"{chain[0]:>5}  {chain[1]:>6}  {chain[4]:>7}  {chain[5]}\n")

# summary rows for the manual, the worst chain at each corner
shift_summary = []
for short, _ in CORNERS:
    rows = [row for row in shift_rows if row[1] == short]
    shift_summary.append([short, f"{max(row[2] for row in rows):.3f}", f"{max(row[3] for row in rows):.3f}",
                          f"{max(row[4] for row in rows):.3f}", f"{min(row[5] for row in rows):.3f}"])

slack_rows = []
for mode in ("func", "shift", "capture"):
    cells = [mode]
    for short, corner in CORNERS:
        slacks = read_slacks(mode, corner)
        cells.append(f"{slacks['setup']:.3f} / {slacks['hold']:.3f}")
    slack_rows.append(cells)

note = (f".. generated by scripts/views_tables.py in make views, from the {source} "
        f"(database SHA-256 {database_hash} with the sign-off extraction)")
tables = {
    "clocks": (f"Clock insertion delay in ns at the registers of the {source}: the mean, with the earliest and latest "
               "register and the window between them. Each register's arrival is the midpoint of its early and late "
               "arrival.",
               rst_table(["Clock", "Sinks", "slow", "typ", "fast"], clock_rows, [22, 8, 23, 23, 24])),
    "ports": (f"Functional port delays in ns at the pins of the {source}, as the plain SDC writes them against the "
              "clock pin's edge (max / min), with the worst slack of the group's paths (setup / hold).",
              rst_table(["Ports", "Side", "Direction", "Clock", "slow", "typ", "fast"], port_rows,
                        [22, 8, 8, 9, 18, 18, 17])),
    "shift": (f"Scan ports in shift mode in ns from the scan_clk pin edge, worst of the eight chains of the {source}, "
              "with derates and without clock uncertainty.",
              rst_table(["Corner", "scan_in setup", "scan_in hold", "scan_out latest", "scan_out earliest"],
                        shift_summary, [12, 22, 22, 22, 22])),
    "chains": (f"Scan chains of the {source}, with the functional clock of each segment from scan_in to scan_out.",
               rst_table(["Chain", "Length", "Lockup latches", "Segments"],
                         [[chain[0], chain[1], chain[4], chain[5]] for chain in chains], [10, 10, 14, 66])),
    "slack": (f"Worst setup / hold slack in ns of each mode of the {source}, the same within 1 ps with the project's "
              "constraints and with the plain SDC.",
              rst_table(["Mode", "slow", "typ", "fast"], slack_rows, [16, 28, 28, 28])),
}
os.makedirs(rst_dir, exist_ok=True)
for name, (caption, table) in tables.items():
    with open(f"{rst_dir}/views_{name}.rst", "w") as stream:
        stream.write("\n".join([note, "", caption, ""] + table))
print(f"PASS views_tables: {shift_table} and {len(tables)} tables in {rst_dir} from the {source}")
