#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_models import FLOOR_NS, LATE_SHARE  # noqa: E402

CORNER = "ss_100C_1v60"
LATE_PORT = "m_axi_awaddr[31]"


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


def late_span(text, start, end):
    """The span of the pin's late clock-to-output group, the rising_edge group without an sdf_cond."""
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
        group = text[begin:position]
        if "timing_type : rising_edge;" in group and "sdf_cond" not in group:
            return begin, position + 1
    sys.exit("damage_model: no late rising_edge group")


def main():
    parser = argparse.ArgumentParser(description="Copy a revision's views with one slow model, or the shift constraints "
                                                 "that the check times, damaged in one way.")
    parser.add_argument("case", choices=["scaled", "missing", "garbled", "dropped", "late_raised", "late_lowered",
                                         "shift_scaled", "shift_missing", "shift_held", "shift_unheld"])
    parser.add_argument("views")
    parser.add_argument("revision")
    parser.add_argument("out")
    arguments = parser.parse_args()

    mode = "shift" if arguments.case.startswith("shift_") else "func"
    model = f"{arguments.revision}_{CORNER}.lib" if mode == "func" else f"{arguments.revision}_{mode}_{CORNER}.lib"
    damaged = os.path.join("logs", "model_shift.sdc") if arguments.case == "shift_unheld" else model
    os.makedirs(os.path.join(arguments.out, "logs"), exist_ok=True)
    copied = [name for name in os.listdir(arguments.views) if os.path.isfile(os.path.join(arguments.views, name))]
    copied += [os.path.join("logs", name) for name in os.listdir(os.path.join(arguments.views, "logs"))
               if re.fullmatch(r"model_\w+\.sdc", name)]
    for name in copied:
        if name != damaged:
            os.symlink(os.path.abspath(os.path.join(arguments.views, name)), os.path.join(arguments.out, name))

    with open(os.path.join(arguments.views, damaged)) as file:
        text = file.read()

    if arguments.case in ("scaled", "shift_scaled"):
        # every value of one setup arc scaled by 1.1
        port = "s_axis_tdata[0]" if mode == "func" else "scan_in[0]"
        start, end = pin_span(text, port)
        begin, finish = timing_span(text, start, end, "setup_rising")
        group = text[begin:finish]
        table = re.search(r"rise_constraint\([^)]*\) \{\s*values\((.*?)\);", group, re.S)
        scaled = re.sub(r"-?\d+\.\d+(?:e-?\d+)?", lambda number: f"{float(number.group(0)) * 1.1:.5f}", table.group(1))
        group = group[:table.start(1)] + scaled + group[table.end(1):]
        text = text[:begin] + group + text[finish:]
        expected = [rf"^FAIL {mode} {CORNER} {re.escape(port)} setup rise: "]
    elif arguments.case in ("late_raised", "late_lowered"):
        # Every value of one late clock-to-output table moved by the late allowance and the floor and
        # 1 ps more: up, beyond the allowance, or down, where the allowance does not apply.
        sign = 1.0 if arguments.case == "late_raised" else -1.0
        start, end = pin_span(text, LATE_PORT)
        begin, finish = late_span(text, start, end)
        group = text[begin:finish]
        table = re.search(r"cell_rise\([^)]*\) \{\s*values\((.*?)\);", group, re.S)
        moved = re.sub(r"-?\d+\.\d+(?:e-?\d+)?",
                       lambda number: f"{float(number.group(0)) * (1.0 + sign * LATE_SHARE) + sign * (FLOOR_NS + 0.001):.5f}",
                       table.group(1))
        group = group[:table.start(1)] + moved + group[table.end(1):]
        text = text[:begin] + group + text[finish:]
        expected = [rf"^FAIL {mode} {CORNER} {re.escape(LATE_PORT)} late rise: "]
    elif arguments.case in ("missing", "shift_missing"):
        text = None
        expected = [rf"^FAIL .*/{model}: missing$"]
    elif arguments.case == "garbled":
        lines = text.split("\n")
        lines[len(lines) // 2] = "    ?? this line is no Liberty"
        text = "\n".join(lines)
        expected = [rf"^FAIL .*/{model}: unparsed, line {len(lines) // 2 + 1}: "]
    elif arguments.case == "dropped":
        start, end = pin_span(text, "m_axi_awready")
        begin, finish = timing_span(text, start, end, "hold_rising")
        text = text[:begin] + text[finish:]
        expected = [rf"^FAIL {mode} {CORNER} m_axi_awready hold rise: ", rf"^FAIL {mode} {CORNER} m_axi_awready hold fall: "]
    elif arguments.case == "shift_held":
        # scan_en given the setup arc of scan_in[0], as if the constraints no longer held it
        start, end = pin_span(text, "scan_in[0]")
        begin, finish = timing_span(text, start, end, "setup_rising")
        group = text[begin:finish]
        start, end = pin_span(text, "scan_en")
        closing = text.rindex("}", start, end)
        text = text[:closing] + "  " + group + "\n    " + text[closing:]
        expected = [rf"^FAIL {mode} {CORNER} scan_en: 1 timing groups in the model of a held input$"]
    else:
        text, count = re.subn(r"^set_case_analysis 1 \[get_ports scan_en\]\n", "", text, flags=re.M)
        if count != 1:
            sys.exit("damage_model: scan_en is not held in the shift constraints")
        expected = [rf"^FAIL {mode} {CORNER} scan_en held {edge}: [1-9][0-9]* paths in the layout from a held input$" for edge in ("rise", "fall")]

    if text is not None:
        with open(os.path.join(arguments.out, damaged), "w") as file:
            file.write(text)
    with open(os.path.join(arguments.out, "expected.txt"), "w") as file:
        file.write("\n".join(expected) + "\n")


if __name__ == "__main__":
    main()
