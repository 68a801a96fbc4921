"""Four-state reset check of a gate-level netlist.

Usage: xcheck.py NETLIST MODELS_DIR WORK_DIR NAME
"""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
import simulate

MEMORY_CLEAR = 256
WATCHED_AFTER_CLEAR = 4096
CYCLES = MEMORY_CLEAR + 2 + WATCHED_AFTER_CLEAR
STATUS_LATENCY = 8
TIMEOUT = 3600

netlist_path, models_dir, work_dir, name = sys.argv[1:5]


def fail(message):
    print(f"xcheck {name}: FAIL {message}")
    sys.exit(1)


if not os.path.isfile(netlist_path):
    fail(f"no netlist {netlist_path}")
try:
    output, seconds = simulate.run(f"xcheck_{name}", "verify/xcheck_tb.sv", netlist_path, models_dir, work_dir,
                                   [f"cycles={CYCLES}"], TIMEOUT)
except (simulate.SimulationError, OSError) as error:
    fail(str(error))

summary = re.search(r"cycles (\d+) control_x (\d+) first_control_x (-?\d+) ready (-?\d+) "
                    r"request (-?\d+) status (-?\d+)", output)
data = re.search(r"est_valid (\d+) est_data_x (\d+) tpc_valid (\d+) tpc_data_x (\d+) "
                 r"idle_est_data_x_bits (\d+) idle_tpc_data_x_bits (\d+)", output)
if not summary or not data:
    fail(f"no summary in the simulation output ({work_dir}/xcheck_{name}_run.log)")
cycles, control_x, first_control_x, ready, request, status = map(int, summary.groups())
est_valid, est_data_x, tpc_valid, tpc_data_x, idle_est_x, idle_tpc_x = map(int, data.groups())

problems = []
if control_x:
    problems.append(f"control outputs unknown in {control_x} cycles from cycle {first_control_x}")
if ready < 0:
    problems.append("ctl_ready and srch_ready never both high")
elif ready < MEMORY_CLEAR:
    problems.append(f"ready at cycle {ready}, before the {MEMORY_CLEAR}-cycle memory clear")
if request < 0:
    problems.append("status request never taken")
elif status < 0 or status > request + STATUS_LATENCY + 1:
    problems.append(f"status word for the request of cycle {request} seen at cycle {status}")
if est_data_x:
    problems.append(f"est_data unknown in {est_data_x} of {est_valid} cycles with est_valid high")
if tpc_data_x:
    problems.append(f"tpc_data unknown in {tpc_data_x} of {tpc_valid} cycles with tpc_valid high")

figures = (f"{cycles} cycles after release, control X in {control_x}; ready at cycle {ready}; "
           f"est_valid high {est_valid} cycles (data X in {est_data_x}), "
           f"tpc_valid high {tpc_valid} cycles (data X in {tpc_data_x}); "
           f"with valid low at the end est_data has {idle_est_x} X bits, tpc_data {idle_tpc_x}; {seconds:.0f} s")
if problems:
    fail(f"{'; '.join(problems)}; {figures}")
print(f"xcheck {name}: PASS {figures}")
