#!/usr/bin/env python3

import argparse
import os
import re

FLAVOURS = ("R", "L", "SL")
GROUPS = ("AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020",
          "SIMPLE_RVT_TT_201020", "SEQ_RVT_TT_220101")
STORAGE = re.compile(r"^(DFF|SDF|DHL|DLL)")
PHYSICAL = ("DECAPx10", "DECAPx1", "DECAPx2", "DECAPx2b", "DECAPx4", "DECAPx6", "FILLER", "FILLERxp5",
            "TAPCELL", "TAPCELL_WITH_FILLER")
OUTPUT_BUFFER = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


# The kit ships RVT models only. The LVT and SLVT cells share their function,
# so each module is copied under the other two names.
def flavour(text, name):
    return re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + name, text)


# Flops and latches drive their outputs 10 ps after the clock. A gate-level run
# without delays would otherwise let a flop behind a clock gate or a clock
# buffer take the new value of a flop that shares its edge.
def delay_storage(text):
    pieces = re.split(r"(?m)^(?=module )", text)
    for index, piece in enumerate(pieces):
        match = re.match(r"module (\w+)", piece)
        if match and STORAGE.match(match.group(1)):
            pieces[index] = OUTPUT_BUFFER.sub(r"\1buf #0.01 (\2, \3);", piece)
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/verilog/stdcell"))
    args = parser.parse_args()

    sources = [open(os.path.join(args.models, "asap7sc7p5t_%s.v" % group)).read() for group in GROUPS]
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as out:
        for name in FLAVOURS:
            for text in sources:
                out.write(delay_storage(flavour(text, name)))
                out.write("\n")

            # Fill, tap and decap cells have no function, and a layout netlist names them.
            for cell in PHYSICAL:
                out.write("module %s_ASAP7_75t_%s ();\nendmodule\n" % (cell, name))
    print("cell models: %s" % args.output)


if __name__ == "__main__":
    main()
