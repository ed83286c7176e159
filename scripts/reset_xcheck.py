#!/usr/bin/env python3
# Four-state reset simulation
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELLS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", action="store_true", help="drop the reset of the output valid register first")
    arguments = parser.parse_args()

    # Collect the design and the models
    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / name for name in design["files"]]
    work = Path(tempfile.mkdtemp(prefix="reset_xcheck_"))
    if arguments.fault:
        print("reset check: planting a lost reset in stream_out")
        faulty = work / "stream_out.sv"
        text = (ROOT / "rtl/stream_out.sv").read_text()
        changed = re.sub(r"beat_held <= 1'b0;", "beat_held <= beat_held;", text, count=1)
        if changed == text:
            sys.exit("reset check: the fault could not be planted")
        faulty.write_text(changed)
        sources = [faulty if source.name == "stream_out.sv" else source for source in sources]
    if not CELLS.exists():
        sys.exit(f"reset check: cell models missing at {CELLS}")

    # Compile and run in Icarus
    program = work / "reset_xcheck.vvp"
    command = ["iverilog", "-g2012", "-o", str(program), "-s", "reset_xcheck_tb",
               str(ROOT / "tests/reset/reset_xcheck_tb.sv"), str(ROOT / "tb/fakeram7_64x256.sv"), str(CELLS),
               *map(str, sources)]
    print("reset check: compiling", len(sources), "RTL files with Icarus")
    built = subprocess.run(command, capture_output=True, text=True)
    if built.returncode != 0:
        print(built.stdout + built.stderr)
        sys.exit("reset check: compile failed")
    ran = subprocess.run(["vvp", "-n", str(program)], capture_output=True, text=True, timeout=600)
    print(ran.stdout.strip())
    if not arguments.fault:
        shutil.rmtree(work, ignore_errors=True)
    else:
        print("reset check: faulty copy kept in", work)
    passed = ran.returncode == 0 and "RESET CHECK PASS" in ran.stdout and "RESET CHECK FAIL" not in ran.stdout
    if arguments.fault:
        if passed:
            sys.exit("reset check: the planted fault was not seen")
        print("reset check: the planted fault was seen, as it must be")
        return
    if not passed:
        sys.exit(1)


if __name__ == "__main__":
    main()
