# deliberate test bug: breaks one scan chain of a slice netlist, for make shift-sim-fault
#   python3 tests/faults/sim_shift_chain.py swap|cut NETLIST CHAIN_REPORT OUT.v
# swap: flops 100 and 101 of chain 5 trade places, so the chain keeps its length
#       and polarity but no longer has the order that the chain report gives.
# cut:  flop 121 of chain 9 takes SI from a tie instead of flop 120.
import re
import sys

mode, netlist, report, target = sys.argv[1:]
text = open(netlist).read()

# the flops of one chain, in shift order, from the chain report
def chain_flops(chain):
    flops = []
    inside = False
    for line in open(report):
        if line.startswith("chain "):
            inside = line.startswith(f"chain {chain}:")
        elif inside:
            match = re.match(r"\s+\d+\s+[\d.]+\s+[\d.]+\s+(\S+)$", line)
            if match:
                flops.append(match[1].replace("\\", ""))
    return flops

# the text of one instance, from its name to the end of its pin list
def instance(name):
    escaped = "\\" + name + " "
    start = text.index(escaped)
    end = text.index(";", start)
    return start, end

def pin(name, pin_name):
    start, end = instance(name)
    match = re.search(r"\." + pin_name + r"\(([^()]*)\)", text[start:end])
    return match[1]

def set_pin(name, pin_name, net):
    global text
    start, end = instance(name)
    block = re.sub(r"(\." + pin_name + r"\()[^()]*(\))", lambda m: m[1] + net + m[2], text[start:end])
    text = text[:start] + block + text[end:]

if mode == "swap":
    flops = chain_flops(5)
    before, first, second, after = flops[98:102]
    first_qn = pin(first, "QN")
    second_qn = pin(second, "QN")
    set_pin(second, "SI", pin(first, "SI"))
    set_pin(first, "SI", second_qn)
    set_pin(after, "SI", first_qn)
    print(f"chain 5: {second} now follows {before}, {first} follows it, and {after} follows {first}")
elif mode == "cut":
    flops = chain_flops(9)
    set_pin(flops[120], "SI", "1'b0")
    print(f"chain 9: SI of {flops[120]} tied low, cut from {flops[119]}")
else:
    sys.exit(f"unknown mode {mode}")

open(target, "w").write(text)
