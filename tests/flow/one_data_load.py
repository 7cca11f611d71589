import re
import sys

# The Q net of one chain's last flop keeps its driver and one data pin of a flop, so that the flop
# looks like a synchroniser's first stage. The first chain whose last flop drives such a pin is
# taken, and its index is printed.
source, chains, target = sys.argv[1:4]
last = {}
for line in open(chains):
    words = line.split()
    if len(words) == 2:
        last[int(words[0])] = words[1]
if not last:
    sys.exit(f"one_data_load: no chain in {chains}")
text = open(source).read()
start = text.index("\nNETS ")
nets = list(re.finditer(r"\n    - (\S+)((?: \( [^()]+ \))+)", text[start:]))
driven = {}
for net in nets:
    for entry in re.findall(r"\( ([^()]+) \)", net.group(2)):
        inst, pin = entry.rsplit(" ", 1)
        if pin in ("X", "Y"):
            driven[inst] = net.group(2)


# a buffer or inverter load that leads to a scan_out pin, which the chain's end must keep
def to_scan_out(inst, depth=0):
    pins = driven.get(inst, "")
    if "( PIN scan_out" in pins:
        return True
    if depth > 4:
        return False
    loads = [entry.rsplit(" ", 1) for entry in re.findall(r"\( ([^()]+) \)", pins)]
    return any(pin == "A" and to_scan_out(load, depth + 1) for load, pin in loads)


for index in sorted(last):
    flop = last[index]
    found = next((net for net in nets if f"( {flop} Q )" in net.group(2)), None)
    if found is None:
        continue
    pins = re.findall(r"\( ([^()]+) \)", found.group(2))
    data = [entry for entry in pins if entry.split()[-1] == "D" and "_DFF" in entry.split()[0]]
    if not data:
        continue
    begin = start + found.start(2)
    end = start + found.end(2)
    scan = [entry for entry in pins if entry.split()[-1] == "A" and to_scan_out(entry.rsplit(" ", 1)[0])]
    kept = " ".join(f"( {entry} )" for entry in [f"{flop} Q", data[0]] + scan)
    open(target, "w").write(text[:begin] + " " + kept + text[end:])
    print(index)
    sys.exit(0)
sys.exit("one_data_load: no chain's last flop drives a flop's data pin")
