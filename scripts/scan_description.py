import re
import sys

SCAN_FLOPS = ("sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfbbp_1")
LOCKUP = "sg13g2_dllrq_1"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SHIFT_PERIOD_NS = 40.0
FUNCTIONAL_CLOCKS = ("core_clk", "lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3", "pclk")
RESETS = ("core_rst_n", "lane_rst_n0", "lane_rst_n1", "lane_rst_n2", "lane_rst_n3", "presetn")


def fail(message):
    print(f"FAIL scan_description: {message}")
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def is_buffer(master):
    return master.startswith("sg13g2_buf_") or master.startswith("sg13g2_dlygate")


if len(sys.argv) != 5:
    fail("usage scan_description.py NETLIST CHAIN_REPORT STIL CHAIN_TABLE")
netlist_file, report_file, stil_file, table_file = sys.argv[1:]

# netlist
text = open(netlist_file).read()
module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
if not module:
    fail(f"{netlist_file} holds no module")
design = module.group(1)
body = module.group(3)
ports = []
for direction, high, low, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
    for name in names.split(","):
        name = name.strip()
        if high:
            step = -1 if int(high) >= int(low) else 1
            ports += [(f"{name}[{bit}]", direction) for bit in range(int(high), int(low) + step, step)]
        else:
            ports.append((name, direction))

port_names = {name for name, _ in ports}
masters = {}
connections = {}
driver = {}
loads = {}
for master, name, pins in re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.M | re.S):
    name = plain(name)
    masters[name] = master
    pin_nets = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins)}
    connections[name] = pin_nets
    for pin, net in pin_nets.items():
        if pin in OUTPUT_PINS:
            driver[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))
flops = sorted(name for name, master in masters.items() if master in SCAN_FLOPS)
if not flops:
    fail(f"{netlist_file} holds no scan flop")


# the next scan element on a net, through the buffers and delay cells that repair put on the path
def scan_successors(net):
    found = []
    waiting = [net]
    seen = set()
    while waiting:
        net = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append(("port", net))
        for inst, pin in loads.get(net, []):
            master = masters[inst]
            if master in SCAN_FLOPS and pin == "SCD":
                found.append(("flop", inst))
            elif master == LOCKUP and pin == "D":
                found.append(("lockup", inst))
            elif is_buffer(master):
                waiting.append(connections[inst]["X"])
    return found


# the functional clock of a flop, through the tree, the clock gates and its clock mux
def clock_source(net):
    for _ in range(200):
        if net in port_names or net not in driver:
            return net
        inst, pin = driver[net]
        master = masters[inst]
        if master == "sg13g2_mux2_2":
            return clock_source(connections[inst]["A0"])
        if master == "sg13g2_slgcp_1":
            net = connections[inst]["CLK"]
        elif is_buffer(master):
            net = connections[inst]["A"]
        else:
            return inst
    fail(f"no clock source found behind {net}")


domain_cache = {}


def domain(flop):
    net = connections[flop]["CLK"]
    if net not in domain_cache:
        domain_cache[net] = clock_source(net)
    return domain_cache[net]


# chains from each scan input
chains = []
placed = set()
for index in range(8):
    members = []
    lockups = []
    net = f"scan_in[{index}]"
    while True:
        following = scan_successors(net)
        if len(following) != 1:
            fail(f"chain {index}: {len(following)} scan elements follow {net} ({following[:4]})")
        kind, name = following[0]
        if kind == "port":
            scan_out = name
            break
        if kind == "lockup":
            lockups.append((len(members), name))
            net = connections[name]["Q"]
            continue
        if name in placed:
            fail(f"chain {index}: {name} is reached twice")
        placed.add(name)
        members.append(name)
        net = connections[name]["Q"]
    segments = []
    for flop in members:
        source = domain(flop)
        if segments and segments[-1][0] == source:
            segments[-1][1] += 1
        else:
            segments.append([source, 1])
    if len(lockups) != len(segments) - 1:
        fail(f"chain {index}: {len(segments)} clock segments but {len(lockups)} lockup latches")
    chains.append({"index": index, "members": members, "lockups": lockups, "scan_out": scan_out, "segments": segments})
missing = set(flops) - placed
if missing:
    fail(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[:3]}")

# the stitching report must agree with the netlist
reported = {}
for line in open(report_file):
    found = re.match(r"chain (\d+)\s+(\d+) flops\s+(\d+) lockup latches\s+first (\S+)\s+last (\S+)", line)
    if found:
        first, last = (name.replace("\\", "") for name in found.group(4, 5))
        reported[int(found.group(1))] = (int(found.group(2)), int(found.group(3)), first, last)
if sorted(reported) != list(range(8)):
    fail(f"{report_file} does not give eight chains")
for chain in chains:
    length, lockup_count, first, last = reported[chain["index"]]
    actual = (len(chain["members"]), len(chain["lockups"]), chain["members"][0], chain["members"][-1])
    if actual != (length, lockup_count, first, last):
        fail(f"chain {chain['index']}: the netlist gives {actual[:2]} and {actual[2]} to {actual[3]}, "
             f"the report {length, lockup_count} and {first} to {last}")

# STIL
inputs = [name for name, direction in ports if direction == "input" and name != "scan_clk"]
outputs = [name for name, direction in ports if direction == "output"]
held = {"scan_mode": 1, **{reset: 1 for reset in RESETS}, **{clock: 0 for clock in FUNCTIONAL_CLOCKS}}
free_inputs = [name for name in inputs if name not in held and name not in ("scan_clk", "scan_en")]
scan_inputs = [f"scan_in[{index}]" for index in range(8)]
scan_outputs = [f"scan_out[{index}]" for index in range(8)]
half = SHIFT_PERIOD_NS / 2


def quoted(names):
    return " + ".join(f'"{name}"' for name in names)


lines = [
    "STIL 1.0;",
    "",
    "Header {",
    f'    Title "{design} scan test protocol";',
    '    Source "generated by scripts/scan_description.py from the routed netlist and the stitching report";',
    "}",
    "",
    "Signals {",
]
lines += [f'    "{name}" In;' for name in inputs + ["scan_clk"]]
lines += [f'    "{name}" Out;' for name in outputs]
lines += [
    "}",
    "",
    "SignalGroups {",
    f"    \"_pi\" = '{quoted(inputs)}';",
    f"    \"_po\" = '{quoted(outputs)}';",
    f"    \"_free\" = '{quoted(free_inputs)}';",
    f"    \"_held\" = '{quoted(held)}';",
    f"    \"_si\" = '{quoted(scan_inputs)}' {{ ScanIn; }}",
    f"    \"_so\" = '{quoted(scan_outputs)}' {{ ScanOut; }}",
    "}",
    "",
    "ScanStructures {",
]
for chain in chains:
    lines += [
        f'    ScanChain "chain{chain["index"]}" {{',
        f"        ScanLength {len(chain['members'])};",
        f'        ScanIn "scan_in[{chain["index"]}]";',
        f'        ScanOut "{chain["scan_out"]}";',
        '        ScanEnable "scan_en";',
        '        ScanMasterClock "scan_clk";',
    ]
    start = 0
    for source, count in chain["segments"]:
        lines.append(f"        Ann {{* cells {start} to {start + count - 1}: functional clock {source} *}}")
        start += count
    for position, latch in chain["lockups"]:
        lines.append(f"        Ann {{* lockup latch {latch} ahead of cell {position} *}}")
    lines.append("        ScanCells")
    lines += [f'            "{name}"' for name in chain["members"][:-1]]
    lines.append(f'            "{chain["members"][-1]}";')
    lines.append("    }")
held_values = "".join(str(value) for value in held.values())
lines += [
    "}",
    "",
    "Timing {",
    '    WaveformTable "_default_WFT_" {',
    f"        Period '{SHIFT_PERIOD_NS:g}ns';",
    "        Waveforms {",
    "            \"_pi\" { 01ZN { '0ns' D/U/Z/N; } }",
    f"            \"scan_clk\" {{ 0 {{ '0ns' D; }} P {{ '0ns' D; '{half:g}ns' U; '{half * 1.5:g}ns' D; }} }}",
    f"            \"_po\" {{ LHTX {{ '0ns' X; '{half * 0.75:g}ns' L/H/T/X; }} }}",
    "        }",
    "    }",
    "}",
    "",
    "Procedures {",
    '    "load_unload" {',
    '        W "_default_WFT_";',
    f"        C {{ \"_held\" = {held_values}; \"scan_clk\" = 0; \"_so\" = \\r8 X; }}",
    '        V { "scan_en" = 1; }',
    '        Shift { V { "_si" = \\r8 #; "_so" = \\r8 #; "scan_clk" = P; } }',
    "    }",
    '    "capture" {',
    '        W "_default_WFT_";',
    f"        C {{ \"_held\" = {held_values}; }}",
    '        V { "scan_en" = 0; "scan_clk" = 0; }',
    f'        V {{ "_free" = \\r{len(free_inputs)} #; "_po" = \\r{len(outputs)} #; "scan_clk" = P; }}',
    "    }",
    "}",
    "",
    "MacroDefs {",
    '    "test_setup" {',
    '        W "_default_WFT_";',
    f"        V {{ \"_held\" = {held_values}; \"scan_en\" = 0; \"scan_clk\" = 0; }}",
    "    }",
    "}",
]
with open(stil_file, "w") as stream:
    stream.write("\n".join(lines) + "\n")

# chain table for the manual and the views folder
with open(table_file, "w") as stream:
    stream.write("chain\tlength\tscan_in\tscan_out\tlockups\tsegments\n")
    for chain in chains:
        segments = ", ".join(f"{source} {count}" for source, count in chain["segments"])
        stream.write(f"{chain['index']}\t{len(chain['members'])}\tscan_in[{chain['index']}]\t{chain['scan_out']}\t"
                     f"{len(chain['lockups'])}\t{segments}\n")
total = sum(len(chain["members"]) for chain in chains)
lockup_total = sum(len(chain["lockups"]) for chain in chains)
print(f"PASS scan_description: 8 chains, {total} flops, {lockup_total} lockup latches, as the stitching report gives")
