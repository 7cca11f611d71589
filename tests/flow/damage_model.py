#!/usr/bin/env python3

import argparse
import os
import re
import sys

CORNER = "ss_100C_1v60"


def pin_span(text, name):
    start = text.index(f'pin("{name}") {{')
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return start, position + 1
    sys.exit(f"damage_model: pin {name} has no end")


def timing_span(text, start, end, timing_type):
    """The span of the pin's timing group of this type, within start and end."""
    for match in re.finditer(r"timing\(\) \{", text[start:end]):
        begin = start + match.start()
        depth = 0
        for position in range(begin, end):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    break
        if f"timing_type : {timing_type};" in text[begin:position]:
            return begin, position + 1
    sys.exit(f"damage_model: no {timing_type} group")


def main():
    parser = argparse.ArgumentParser(description="Copy a revision's views with its slow model damaged in one way.")
    parser.add_argument("case", choices=["scaled", "missing", "garbled", "dropped"])
    parser.add_argument("views")
    parser.add_argument("revision")
    parser.add_argument("out")
    arguments = parser.parse_args()

    os.makedirs(os.path.join(arguments.out, "logs"), exist_ok=True)
    model = f"{arguments.revision}_{CORNER}.lib"
    for name in os.listdir(arguments.views):
        if os.path.isfile(os.path.join(arguments.views, name)) and name != model:
            os.symlink(os.path.abspath(os.path.join(arguments.views, name)), os.path.join(arguments.out, name))
    os.symlink(os.path.abspath(os.path.join(arguments.views, "logs", "model_func.sdc")),
               os.path.join(arguments.out, "logs", "model_func.sdc"))

    with open(os.path.join(arguments.views, model)) as file:
        text = file.read()

    if arguments.case == "scaled":
        # every value of one setup arc 10% longer
        start, end = pin_span(text, "s_axis_tdata[0]")
        begin, finish = timing_span(text, start, end, "setup_rising")
        group = text[begin:finish]
        table = re.search(r"rise_constraint\([^)]*\) \{\s*values\((.*?)\);", group, re.S)
        scaled = re.sub(r"-?\d+\.\d+(?:e-?\d+)?", lambda number: f"{float(number.group(0)) * 1.1:.5f}", table.group(1))
        group = group[:table.start(1)] + scaled + group[table.end(1):]
        text = text[:begin] + group + text[finish:]
        expected = [rf"^FAIL {CORNER} s_axis_tdata\[0\] setup rise: "]
    elif arguments.case == "missing":
        text = None
        expected = [rf"^FAIL .*/{model}: missing$"]
    elif arguments.case == "garbled":
        lines = text.split("\n")
        lines[len(lines) // 2] = "    ?? this line is no Liberty"
        text = "\n".join(lines)
        expected = [rf"^FAIL .*/{model}: unparsed, line {len(lines) // 2 + 1}: "]
    else:
        start, end = pin_span(text, "m_axi_awready")
        begin, finish = timing_span(text, start, end, "hold_rising")
        text = text[:begin] + text[finish:]
        expected = [rf"^FAIL {CORNER} m_axi_awready hold rise: ", rf"^FAIL {CORNER} m_axi_awready hold fall: "]

    if text is not None:
        with open(os.path.join(arguments.out, model), "w") as file:
            file.write(text)
    with open(os.path.join(arguments.out, "expected.txt"), "w") as file:
        file.write("\n".join(expected) + "\n")


if __name__ == "__main__":
    main()
