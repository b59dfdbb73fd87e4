#!/usr/bin/env python3
"""Write simulation models of the kit's cells in every flavour into a build folder."""

import argparse
import os
import re
import sys

MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    default_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    parser.add_argument("--kit-models", default=default_dir, help="folder of the kit's RVT cell models")
    parser.add_argument("--flavours", nargs="+", default=["R", "L", "SL"])
    parser.add_argument("--out", required=True, help="file to write")
    args = parser.parse_args()

    texts = []
    for name in MODEL_FILES:
        path = os.path.join(args.kit_models, name)
        try:
            with open(path) as model:
                texts.append(model.read())
        except OSError as error:
            sys.exit("cell models: cannot read %s: %s" % (path, error))
    text = "\n".join(texts)

    modules = re.findall(r"^\s*module\s+(\w+_ASAP7_75t_R)\b", text, re.MULTILINE)
    if len(modules) < 100:
        sys.exit("cell models: only %d cell modules found in %s" % (len(modules), args.kit_models))

    # The kit has Verilog models of its RVT cells only. The other flavours share their functions and
    # pins, so each model is written again under the flavour's suffix.
    # The primitives are guarded against a second definition, so every flavour can repeat them.
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        for flavour in args.flavours:
            out.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, text))
            out.write("\n")
    print("cell models: %d cells in %d flavours written to %s" % (len(modules), len(args.flavours), args.out))


if __name__ == "__main__":
    main()
