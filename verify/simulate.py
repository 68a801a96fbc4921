"""Icarus runs of a gate-level cpc_rx netlist with the kit's cell models."""
import glob
import os
import subprocess
import time

KIT = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref")


class SimulationError(Exception):
    pass


def model_files(models_dir):
    files = [
        os.path.join(models_dir, "sg13g2_stdcell.v"),
        os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
        os.path.join(models_dir, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
        os.path.join(models_dir, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
    ]
    files += sorted(glob.glob("tb/models/*.v"))
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise SimulationError(f"missing model files: {' '.join(missing)}")
    return files


def run(name, testbench, netlist, models_dir, work_dir, plusargs, timeout):
    """Compile and run; returns the simulator's output and the seconds taken."""
    os.makedirs(work_dir, exist_ok=True)
    image = os.path.join(work_dir, f"{name}.vvp")
    start = time.time()

    compile_log = os.path.join(work_dir, f"{name}_compile.log")
    command = ["iverilog", "-g2012", "-o", image, "-s", testbench.split("/")[-1].split(".")[0],
               testbench, netlist] + model_files(models_dir)
    with open(compile_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        raise SimulationError(f"iverilog failed (exit {result.returncode}), see {compile_log}")

    run_log = os.path.join(work_dir, f"{name}_run.log")
    try:
        with open(run_log, "w") as log:
            result = subprocess.run(["vvp", "-n", image] + [f"+{arg}" for arg in plusargs],
                                    stdout=log, stderr=subprocess.STDOUT,
                                    timeout=max(1, timeout - (time.time() - start)))
    except subprocess.TimeoutExpired:
        raise SimulationError(f"vvp timed out after {timeout} s, see {run_log}")
    output = open(run_log).read()
    if result.returncode != 0:
        raise SimulationError(f"vvp failed (exit {result.returncode}), see {run_log}")
    return output, time.time() - start
