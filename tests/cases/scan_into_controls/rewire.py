"""Bad input for the scan-path rules: the partition's netlist with a scan flop output on the first clock
gate's test enable and another on the reset of a third scan flop."""
import re
import sys

text = sys.stdin.read()
flops = list(re.finditer(r"^\s*sg13g2_sdfrbpq?_\d\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
gate = re.search(r"^\s*sg13g2_slgcp_1\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
if len(flops) < 3 or not gate:
    sys.exit("the netlist needs three scan flops and a clock gate")


def output_of(flop):
    return re.search(r"\.Q\(([^)]*)\)", flop[2])[1]


edits = [
    (gate, "SCE", output_of(flops[0])),
    (flops[2], "RESET_B", output_of(flops[1])),
]
for instance, pin, net in sorted(edits, key=lambda edit: -edit[0].start(2)):
    body, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}({net})", instance[2])
    if count != 1:
        sys.exit(f"{instance[1]} has {count} {pin} pins")
    sys.stderr.write(f"{instance[1]}.{pin} now on {net.strip()}\n")
    text = text[:instance.start(2)] + body + text[instance.end(2):]
sys.stdout.write(text)
