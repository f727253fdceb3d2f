"""Icarus Verilog runs of the issime_fce netlist with the generated cell models."""

import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402
import gate_netlist  # noqa: E402

REPOSITORY = Path(__file__).resolve().parent.parent
MACRO_MODELS = (
    REPOSITORY / "tb/macros/fakeram_256x128.v",
    REPOSITORY / "tb/macros/fakeram7_256x256.v",
)


class SimulationError(Exception):
    pass


def load(netlist_path, kit_dir, work):
    """Reads the netlist and writes the models of its cells into the work folder."""
    netlist_path = Path(netlist_path)
    if not netlist_path.is_file():
        raise SimulationError(f"no netlist {netlist_path}")
    library = gate_netlist.CellLibrary(kit_dir, MACRO_MODELS)
    netlist = gate_netlist.read_netlist(netlist_path)
    if netlist.module != "issime_fce":
        raise SimulationError(f"the netlist holds module {netlist.module}, not issime_fce")
    masters = {instance.master for instance in netlist.instances.values()}
    models = Path(work) / "cells.v"
    cell_models.write_models(library, masters, MACRO_MODELS, models)
    return netlist, library, models


def run(netlist_path, models, testbench, top, work, parameters=None, plusargs=(), timeout=600):
    """Compiles and runs one simulation and returns its output. The output must
    contain a line starting with END, which the testbench prints last."""
    work = Path(work)
    image = work / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", top]
    for name, value in (parameters or {}).items():
        command += ["-P", f"{top}.{name}={value}"]
    command += [str(models), *map(str, MACRO_MODELS), str(netlist_path), str(testbench)]

    start = time.monotonic()
    compiled = execute(command, work / "compile.log", timeout, "compilation")
    if compiled.returncode != 0 or not image.is_file():
        raise SimulationError(f"compilation failed, see {work / 'compile.log'}")
    messages = (compiled.stdout + compiled.stderr).strip()
    if messages:
        raise SimulationError(f"the compiler reported: {messages.splitlines()[0]}, see {work / 'compile.log'}")
    compile_seconds = time.monotonic() - start

    start = time.monotonic()
    simulated = execute(["vvp", "-n", str(image), *plusargs], work / "simulation.log", timeout, "simulation")
    run_seconds = time.monotonic() - start
    output = simulated.stdout
    if simulated.returncode != 0:
        raise SimulationError(f"vvp exited with {simulated.returncode}, see {work / 'simulation.log'}")
    if not any(line.startswith("END") for line in output.splitlines()):
        raise SimulationError(f"the simulation did not reach its end, see {work / 'simulation.log'}")
    return output, compile_seconds, run_seconds


def execute(command, log, timeout, what):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise SimulationError(f"{command[0]} is not installed") from None
    except subprocess.TimeoutExpired:
        raise SimulationError(f"{what} ran longer than {timeout} s") from None
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    return result
