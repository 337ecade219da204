#!/usr/bin/env python3
"""Gate-level Icarus runs on a netlist: scan flush of every chain, and the four-state reset check."""

import argparse
import os
import re
import subprocess
import sys

PLATFORM_MODELS = "platforms/asap7/verilog/stdcell"
MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
MACRO_MODELS = ["tb/models/fakeram_256x64.v", "tb/models/fakeregfile_64x64.v"]
BENCHES = {"scan": "tb/scan_flush_tb.sv", "reset": "tb/reset_xcheck_tb.sv"}
SCAN_CHAINS = 17


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def cell_models(work):
    """The platform ships RVT models only; the LVT and SLVT cells share their function, so each
    model is written again under the other suffixes. The UDPs are guarded and load once."""
    source = os.path.join(os.environ.get("FLOW_HOME", ""), PLATFORM_MODELS)
    path = os.path.join(work, "asap7_cells.v")
    text = []
    for name in MODEL_FILES:
        model = os.path.join(source, name)
        if not os.path.isfile(model):
            fail(f"cell model {model} is missing")
        with open(model) as file:
            body = file.read()
        for vt in ("R", "L", "SL"):
            text.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", body))
    with open(path, "w") as file:
        file.write("\n".join(text))
    return path


def scan_flops(netlist):
    with open(netlist) as file:
        return len(re.findall(r"^\s*SDFHx\d_ASAP7_75t_\w+\s", file.read(), re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("test", choices=sorted(BENCHES))
    parser.add_argument("netlist")
    parser.add_argument("--work", required=True, help="folder for models, the compiled bench and the log")
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        fail(f"netlist {args.netlist} is missing")
    os.makedirs(args.work, exist_ok=True)
    models = cell_models(args.work)
    bench = BENCHES[args.test]
    for path in MACRO_MODELS + [bench]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    plusargs = []
    if args.test == "scan":
        flops = scan_flops(args.netlist)
        if flops == 0:
            fail(f"{args.netlist} holds no scan flop")
        # Long enough for the longest chain that the flop count allows, plus a flush of its length
        cycles = 2 * (flops // SCAN_CHAINS + 1) + 256
        plusargs = [f"+flops={flops}", f"+cycles={cycles}"]

    image = os.path.join(args.work, f"{args.test}.vvp")
    log = os.path.join(args.work, f"{args.test}.log")
    compile_command = ["iverilog", "-g2012", "-o", image, "-s", os.path.splitext(os.path.basename(bench))[0],
                       bench, args.netlist, models] + MACRO_MODELS
    result = subprocess.run(compile_command, capture_output=True, text=True)
    errors = [line for line in result.stderr.splitlines() if "error" in line.lower()]
    if result.returncode != 0 or errors:
        print(result.stderr[-4000:])
        fail(f"iverilog could not compile the {args.test} bench")

    with open(log, "w") as file:
        result = subprocess.run(["vvp", "-n", image] + plusargs, stdout=file, stderr=subprocess.STDOUT, text=True)
    with open(log) as file:
        lines = file.read().splitlines()
    for line in lines:
        if line.startswith(("chain", "PASS", "FAIL", "output", "after")):
            print(line)
    verdict = "SCAN PASS" if args.test == "scan" else "RESET PASS"
    if result.returncode != 0 or verdict not in lines or any("FAIL" in line for line in lines):
        fail(f"{args.test} simulation of {args.netlist}, log {log}")
    print(f"PASS: {args.test} simulation of {args.netlist}")


if __name__ == "__main__":
    main()
