import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: break_chain.py NETLIST CHAIN_LIST CHAIN OUTPUT")
source, chain_list, chain, target = sys.argv[1:]

names = []
for line in open(chain_list):
    fields = line.split(None, 1)
    if len(fields) == 2 and fields[0] == chain:
        names.append(re.sub(r"\\(.)", r"\1", fields[1].strip()))
if len(names) < 3:
    sys.exit(f"break_chain: chain {chain} has {len(names)} flops in {chain_list}")

text = open(source).read()


def statement(name):
    pattern = r"^\s*sky130_\w+\s+\\?" + re.escape(name) + r"\s+\(.*?\);"
    match = re.search(pattern, text, re.M | re.S)
    if not match:
        sys.exit(f"break_chain: no instance {name} in {source}")
    return match


def scan_input(match):
    pin = re.search(r"\.SCD\((\\\S+\s|[^()\s]+)\)", match.group(0))
    if not pin:
        sys.exit(f"break_chain: no SCD in {match.group(0)[:80]}")
    return pin


# the middle flop takes the scan input of the flop before it, which drops that flop from the chain
middle = len(names) // 2
skipped = scan_input(statement(names[middle - 1])).group(1)
target_statement = statement(names[middle])
pin = scan_input(target_statement)
start = target_statement.start() + pin.start(1)
end = target_statement.start() + pin.end(1)
text = text[:start] + skipped + text[end:]

open(target, "w").write(text)
print(f"chain {chain}: {names[middle]} (position {middle}) now shifts from the scan input of {names[middle - 1]}")
