#!/usr/bin/env python3
"""Four-state reset simulation of lpm_cluster in Icarus, at RTL or on the synthesized netlists."""

import argparse
import glob
import os
import re
import shutil
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402

REPOSITORY = scan_shift.REPOSITORY
BENCH = "tb/lpm_reset_x_tb.sv"
RELEASE_ORDERS = ["together", "core_first", "ring_first"]


def compile_and_run(label, sources, work, defines, orders):
    image = os.path.join(work, f"{label}.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", "lpm_reset_x_tb"]
    command += [f"-D{define}" for define in defines] + sources
    seconds, _ = scan_shift.run(command, f"iverilog compile ({label})", os.path.join(work, f"{label}_compile.log"))
    print(f"{label}: compiled in {seconds:.0f} s")
    failed = 0
    for order in orders:
        log = os.path.join(work, f"{label}_{order}.log")
        seconds, output = scan_shift.run(["vvp", "-n", image, f"+release={order}"], f"vvp ({label})", log, cwd=work)
        lines = output.splitlines()
        verdict = [line for line in lines if line.startswith("RESET X ")]
        for line in lines:
            if line.startswith(("FAIL", "failed", "release")) or re.match(r"\d+ checks", line):
                print(f"  {line}")
        if verdict != ["RESET X PASS"]:
            failed += 1
            print(f"FAIL {label} release {order} ({seconds:.0f} s)" + ("" if verdict else ", no verdict line"))
        else:
            print(f"PASS {label} release {order} ({seconds:.0f} s)")
    return failed


def gate_sources(arguments, work):
    """Cell models and simulation copies of the two netlists."""
    models = scan_shift.build_cell_models(work, arguments.liberty_dir)
    sim_models = [os.path.join(REPOSITORY, path) for path in scan_shift.SIM_MODELS]
    pins = scan_shift.model_pins([models] + sim_models)
    tile = scan_shift.read_netlist(arguments.tile_netlist, "lpm_tile")
    top = scan_shift.read_netlist(arguments.top_netlist, "lpm_cluster")
    pins["lpm_tile"] = {name: (value[0], None if value[1] is None else value[1:]) for name, value in tile.ports.items()}
    extra = scan_shift.extra_models(work, [tile, top], pins)
    sources = [models, extra] + sim_models
    for module, path in ((tile, arguments.tile_netlist), (top, arguments.top_netlist)):
        copy, renamed = scan_shift.rename_clashing_instances(path, module, os.path.join(work, f"{module.name}_sim.v"))
        if renamed:
            print(f"WARNING {module.name}: instance and net share a name, renamed for simulation: {', '.join(renamed)}")
        sources.append(copy)
    return sources


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--rtl", action="store_true", help="run on rtl/*.v")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE",
                        help="use this copy in place of the RTL file of the same name")
    parser.add_argument("--top-netlist", help="lpm_cluster netlist with lpm_tile instances")
    parser.add_argument("--tile-netlist", help="lpm_tile netlist")
    parser.add_argument("--liberty-dir", default=os.environ.get("LIB_DIR", os.path.join(REPOSITORY, "build/lib")))
    parser.add_argument("--orders", default=",".join(RELEASE_ORDERS), help="release orders, comma separated")
    arguments = parser.parse_args()

    started = time.time()
    failed = 0
    try:
        orders = arguments.orders.split(",")
        if any(order not in RELEASE_ORDERS for order in orders):
            raise scan_shift.CheckError(f"release orders are {', '.join(RELEASE_ORDERS)}")
        if not arguments.rtl and not arguments.top_netlist:
            raise scan_shift.CheckError("nothing to run, give --rtl or --top-netlist and --tile-netlist")
        if bool(arguments.top_netlist) != bool(arguments.tile_netlist):
            raise scan_shift.CheckError("--top-netlist and --tile-netlist go together")
        for tool in ("iverilog", "vvp") + (("yosys",) if arguments.top_netlist else ()):
            if shutil.which(tool) is None:
                raise scan_shift.CheckError(f"{tool} not found on PATH")
        bench = os.path.join(REPOSITORY, BENCH)
        sim_models = sorted(glob.glob(os.path.join(REPOSITORY, "sim", "*.v")))
        for path in [bench, arguments.top_netlist, arguments.tile_netlist] + arguments.replace:
            if path and not os.path.isfile(path):
                raise scan_shift.CheckError(f"missing file {path}")
        os.makedirs(arguments.work, exist_ok=True)
        work = os.path.abspath(arguments.work)

        if arguments.rtl:
            rtl = sorted(glob.glob(os.path.join(REPOSITORY, "rtl", "*.v")))
            if not rtl or not sim_models:
                raise scan_shift.CheckError("no RTL or simulation models found")
            names = {os.path.basename(path): path for path in rtl}
            for copy in arguments.replace:
                name = os.path.basename(copy)
                if name not in names:
                    raise scan_shift.CheckError(f"{copy} replaces no file in rtl/")
                names[name] = os.path.abspath(copy)
                print(f"using {copy} for rtl/{name}")
            failed += compile_and_run("rtl", [bench] + sorted(names.values()) + sim_models, work, [], orders)

        if arguments.top_netlist:
            sources = gate_sources(arguments, work)
            failed += compile_and_run("netlist", [bench] + sources, work, ["GATE_LEVEL"], orders)
    except scan_shift.CheckError as error:
        print(f"ERROR {error}")
        print("RESET X FAIL")
        return 1

    print(f"{time.time() - started:.0f} s")
    if failed:
        print(f"RESET X FAIL ({failed} runs)")
        return 1
    print("RESET X PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
