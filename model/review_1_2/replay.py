import json

from common import monitor, BIN_WORD

for case in json.load(open("case3_differ_tables.json")):
    table = case["table"]
    line = [f"batch {case['batch']} sweep {case['sweep']}:"]
    for rule in monitor.SPACING_RULES:
        assigned, bins, freqs, strobes = monitor.peak_search(table, 64, 2, [False, False], [0, 0], [0, 0], rule)
        line.append(f"{rule} " + ", ".join(f"bin {bins[k]} word {freqs[k]} ({freqs[k] / BIN_WORD:.3f})" for k in range(2) if strobes[k]))
    print("  ".join(line))
    print("   codes 95..106:", table[95:107], " 198..202:", table[198:203], " top far codes:",
          sorted(((c, i) for i, c in enumerate(table) if abs(i - 100) > 6), reverse=True)[:3])
