"""Copy of a SPEF without the nets that a list names, so that those keep their estimated parasitics."""

import sys

source, names_file, target = sys.argv[1:4]
dropped_names = {line.strip().replace("\\", "") for line in open(names_file) if line.strip()}

codes = {}
dropped = 0
with open(source) as input_file, open(target, "w") as output:
    section = None
    skipping = False
    for line in input_file:
        if line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*D_NET"):
            section = "nets"
            code = line.split()[1]
            skipping = codes.get(code, code).replace("\\", "") in dropped_names
            dropped += skipping
        elif section == "map" and line.startswith("*") and not line.startswith("*PORTS"):
            fields = line.split()
            if len(fields) == 2:
                codes[fields[0]] = fields[1]
        if not skipping:
            output.write(line)
        if skipping and line.startswith("*END"):
            skipping = False

if dropped == 0 and dropped_names:
    raise SystemExit(f"none of the {len(dropped_names)} nets is in {source}")
print(f"spef_filter: {dropped} of {len(dropped_names)} named nets left out")
