import re
import sys

# a register behind sg13g2_slgcp_1 moves to clk and takes the gate's enable
text = open(sys.argv[1]).read()
gates = {}
for body in re.findall(r"\n  cell \\sg13g2_slgcp_1 .*?\n  end", text, re.S):
    pins = dict(re.findall(r"connect \\(\w+) (\S+)", body))
    gates[pins["GCLK"]] = pins["GATE"]


def convert(match):
    kind, name, body = match.group(1), match.group(2), match.group(3)
    clock = re.search(r"connect \\CLK (\S+)", body).group(1)
    if clock not in gates:
        return match.group(0)
    body = body.replace(f"connect \\CLK {clock}", f"connect \\CLK \\clk\n    connect \\EN {gates[clock]}")
    body = body.replace("parameter \\CLK_POLARITY", "parameter \\EN_POLARITY 1'1\n    parameter \\CLK_POLARITY")
    convert.count += 1
    return f"cell ${kind}e {name}\n{body}\n  end"


convert.count = 0
text = re.sub(r"cell \$(dff|adff|aldff) (\S+)\n(.*?)\n  end", convert, text, flags=re.S)
left = [clock for clock in gates if re.search(r"connect \\CLK " + re.escape(clock) + r"\n", text)]
if left:
    sys.exit(f"still clocked by a gate: {left}")
open(sys.argv[2], "w").write(text)
print(f"{len(gates)} gates, {convert.count} registers moved to clk")
