"""Bad input for the scan shift: the partition's netlist with the scan enable of one chain flop tied low."""
import re
import sys

text = sys.stdin.read()

# The flop in the middle of the file, so the cut lies inside a chain and not at its end
flops = list(re.finditer(r"^\s*sg13g2_sdfrbpq?_\d\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
if not flops:
    sys.exit("no scan flops in the netlist")
flop = flops[len(flops) // 2]
body, count = re.subn(r"\.SCE\([^)]*\)", ".SCE(1'b0)", flop[2])
if count != 1:
    sys.exit(f"{flop[1]} has {count} SCE pins")
sys.stderr.write(f"scan enable of {flop[1]} tied low\n")
sys.stdout.write(text[:flop.start(2)] + body + text[flop.end(2):])
