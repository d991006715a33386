# A standalone SDC with the first late input budget moved by 0.1 ns and a false path from a port that
# the design lacks

import re
import sys

moved = False
for line in sys.stdin:
    match = re.match(r"set_input_delay (\S+) (.* -max .*)", line)
    if match and not moved:
        line = f"set_input_delay {float(match.group(1)) + 0.1:.6f} {match.group(2)}\n"
        moved = True
    sys.stdout.write(line)
sys.stdout.write("set_false_path -from [get_ports {no_such_port}]\n")
