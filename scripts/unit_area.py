# ----------------------------------------------------------------------------
# unit_area.py    Cells and area by unit from a hierarchical synthesis
# ----------------------------------------------------------------------------
# python3 scripts/unit_area.py build/units/reports/asap7/oeiras_xsf/base/synth_stat.txt

import re
import sys

# Units in data-flow order, each with the instance paths that it holds
UNITS = [
    ("Ingress", r"u_ingress"),
    ("Data stage and bank wrappers", r"u_data_stage"),
    ("Metadata stage", r"u_meta_stage"),
    ("Key table", r"u_key_table"),
    ("AES engines", r"u_cipher\.g_engine"),
    ("Key expander", r"u_cipher\.u_expander"),
    ("Tweak unit", r"u_cipher\.u_tweak"),
    ("Cipher scheduler, load and output buffer", r"u_cipher"),
    ("Egress", r"u_egress"),
    ("MBIST", r"u_mbist"),
    ("TAP", r"u_tap"),
    ("Top level and reset synchronizer", r""),
]


def main(path):
    totals = {name: [0, 0.0] for name, _ in UNITS}
    module = None
    seen = 0
    for line in open(path):
        if line.startswith("==="):
            # The closing summary of the whole hierarchy counts every cell again.
            match = re.match(r"=== (\S+) ===$", line.strip())
            module = match.group(1) if match else None
            seen += 1 if match else 0
            continue
        match = re.match(r"\s+(\d+)\s+([\d.E+]+)\s+(\S+_ASAP7_75t_\S+)$", line)
        if not match or module is None:
            continue
        instance = module.split("$", 1)[1] if "$" in module else module
        instance = instance.split(".", 1)[1] if "." in instance else ""
        for name, pattern in UNITS:
            if re.match(pattern, instance):
                totals[name][0] += int(match.group(1))
                totals[name][1] += float(match.group(2))
                break
    if seen == 0:
        sys.exit("unit_area: no module statistics in %s" % path)
    cells = sum(count for count, _ in totals.values())
    area = sum(value for _, value in totals.values())
    print("%-42s %8s %10s %7s" % ("Unit", "Cells", "Area um2", "Share"))
    for name, _ in UNITS:
        count, value = totals[name]
        print("%-42s %8d %10.1f %6.1f%%" % (name, count, value, 100 * value / area))
    print("%-42s %8d %10.1f %6.1f%%" % ("Total", cells, area, 100.0))


if __name__ == "__main__":
    main(sys.argv[1])
