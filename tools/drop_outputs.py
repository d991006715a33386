"""Copies a netlist with some outputs of its top module turned into plain wires, for the equivalence job."""
import re
import sys

top, names = sys.argv[1], set(sys.argv[2:])
text = sys.stdin.read()
header = re.search(rf"\bmodule\s+\\?{re.escape(top)}\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"no module {top} in the netlist")
ports = [port.strip() for port in header[1].split(",")]
missing = names - {re.sub(r"^\\|\s.*$", "", port) for port in ports}
if missing:
    sys.exit(f"{top} has no port {' '.join(sorted(missing))}")
kept = [port for port in ports if re.sub(r"^\\|\s.*$", "", port) not in names]
body_start, body_end = header.end(), text.index("endmodule", header.end())
body = text[body_start:body_end]
for name in names:
    body, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", rf"\1wire\2{name};", body, flags=re.M)
    if count != 1:
        sys.exit(f"found {count} declarations of output {name}")
sys.stdout.write(text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):body_start] + body + text[body_end:])
