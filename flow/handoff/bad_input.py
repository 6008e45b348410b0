#!/usr/bin/env python3
"""Write a copy of a hand-off view with one deliberate fault."""

import argparse
import json
import re
import sys


def replace_once(text, pattern, replacement, flags=0):
    result, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        sys.exit(f"bad input: no match for {pattern}")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case")
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()
    case = args.case

    # The layout takes the layout reader; every other view is text
    if case == "gds-notch":
        import klayout.db as db
        layout = db.Layout()
        layout.read(args.source)
        top = layout.top_cell()
        box = top.dbbox()
        layer = layout.layer(19, 0)
        top.shapes(layer).insert(db.DBox(box.right - 10.0, box.top - 10.0, box.right - 9.0, box.top - 9.0).to_itype(layout.dbu))
        layout.write(args.output)
        print(f"bad input: {args.output} has an M1 shape in the notch")
        return

    with open(args.source) as handle:
        text = handle.read()

    # Rename one output pin of a timing view
    if case == "liberty-pin":
        text = replace_once(text, r'pin\("m_axis_tvalid"\)', 'pin("m_axis_tvalid_renamed")')
        note = "m_axis_tvalid renamed"

    # Turn one output pin of an abstract into an input
    elif case == "lef-direction":
        text = replace_once(text, r"(PIN tdo\n\s+DIRECTION )OUTPUT", r"\1INPUT")
        note = "tdo as an input"

    # Block M5 over the whole bounding box, notch included
    elif case == "lef-notch":
        size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", text)
        text = replace_once(text, r"(    LAYER M5 ;\n)(      RECT [^\n]+\n)+",
                            r"\1      RECT 0 0 %s %s ;\n" % (size.group(1), size.group(2)))
        note = "M5 blocked over the notch"

    # Give one engine instance a master that does not exist
    elif case == "netlist-master":
        text = replace_once(text, r"^(\s*)jpe_engine (\\g_engine\[7\]\.u_engine )", r"\1jpe_engine_missing \2", re.M)
        note = "engine 7 of a missing master"

    # Leave out the wires of the net on rst_n
    elif case == "spef-net":
        index = re.search(r"^\*(\d+) rst_n$", text, re.M)
        if not index:
            sys.exit("bad input: rst_n is not in the name map")
        text = replace_once(text, r"^\*D_NET \*%s .*?^\*END\n" % index.group(1), "", re.M | re.S)
        note = "no wires on rst_n"

    # Move one input budget by 50 ps
    elif case == "sdc-budget":
        match = re.search(r"^set_input_delay ([-0-9.]+) (-clock \[get_clocks \{clk\}\] -max .*s_axis_tvalid.*)$", text, re.M)
        if not match:
            sys.exit("bad input: no maximum delay on s_axis_tvalid")
        text = text.replace(match.group(0), "set_input_delay %.4f %s" % (float(match.group(1)) + 50.0, match.group(2)), 1)
        note = "s_axis_tvalid 50 ps late"

    # Count one flop too many in a chain
    elif case == "scan-length":
        data = json.loads(text)
        data["chains"][5]["length"] += 1
        text = json.dumps(data, indent=1)
        note = "chain 5 one flop longer"

    # Point one fail bit at a macro that does not exist
    elif case == "bist-macro":
        data = json.loads(text)
        data["status"]["macros"][12]["instance"] += "_missing"
        text = json.dumps(data, indent=1)
        note = "status bit 14 on a missing macro"

    else:
        sys.exit(f"bad input: unknown case {case}")

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"bad input: {args.output} has {note}")


if __name__ == "__main__":
    main()
