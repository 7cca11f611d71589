import os
import pathlib
import shlex
import subprocess
import sys


def kit_models(folder):
    if "PDK_ROOT" not in os.environ:
        sys.exit("PDK_ROOT is not set")
    kit = pathlib.Path(os.environ["PDK_ROOT"]) / "sky130A" / "libs.ref"
    cells = kit / "sky130_fd_sc_hd" / "verilog"
    macros = os.environ.get("SRAM_MACRO", "sky130_sram_1kbyte_1rw1r_32x256_8").split()
    srams = [kit / "sky130_sram_macros" / "verilog" / f"{macro}.v" for macro in macros]
    for path in (cells / "primitives.v", cells / "sky130_fd_sc_hd.v", *srams):
        if not path.is_file():
            sys.exit(f"no model {path}")

    # Functional cell models with a unit delay on every flop and latch only, so a clock
    # that passes buffers and gates in zero time never races the data of the next flop.
    defines = folder / "cell_defines.v"
    defines.write_text("`define FUNCTIONAL\n`define UNIT_DELAY #1\n")

    # The SRAM model prints every access unless its VERBOSE parameter is 0.
    quiet = []
    for sram in srams:
        text = sram.read_text()
        if text.count("parameter VERBOSE = 1") != 1:
            sys.exit(f"{sram}: no VERBOSE parameter to turn off")
        quiet.append(folder / sram.name)
        quiet[-1].write_text(text.replace("parameter VERBOSE = 1", "parameter VERBOSE = 0"))

    return [defines, cells / "primitives.v", cells / "sky130_fd_sc_hd.v", *quiet]


def simulate(folder, sources, top, plusargs=(), seed=1):
    command = os.environ.get("SIMULATE")
    if not command:
        sys.exit("SIMULATE names no simulator (it comes from tools/tools.mk)")
    listing = folder / "sources.f"
    lines = [str(pathlib.Path(source).resolve()) for source in sources]
    lines += list(plusargs)
    listing.write_text("\n".join(lines) + "\n")
    log = folder / "simulation.log"
    with open(log, "w") as output:
        result = subprocess.run(shlex.split(command) + [str(listing), top, str(seed)],
                                stdout=output, stderr=subprocess.STDOUT)
    return result.returncode, log.read_text(errors="replace")
