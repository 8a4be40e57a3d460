#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODELS = [ROOT / "models" / "fmc_ram_model.sv"] + sorted((ROOT / "models").glob("fakeram*.sv"))
CLOCK_GATE = ROOT / "tests" / "scan" / "ICGx1_ASAP7_75t_R.v"
BENCH = ROOT / "tests" / "xcheck" / "xcheck_tb.sv"


def fail(message):
    print(f"XCHECK FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Four-state check that no control output of fmc_top is unknown after reset")
    parser.add_argument("--rtl", type=Path, default=ROOT,
                        help="folder that holds the rtl/ tree to simulate (a patched copy, for example)")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "dft" / "xcheck")
    args = parser.parse_args()

    work = args.build.resolve()
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    sources = [args.rtl / name for name in design["files"]]
    missing = [str(source) for source in sources if not source.is_file()]
    if missing:
        fail(f"missing RTL {missing[0]}")

    # BUILD
    binary = work / "xcheck_tb.vvp"
    log = work / "build.log"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", "xcheck_tb",
               *map(str, MODELS), str(CLOCK_GATE), *map(str, sources), str(BENCH)]
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print("\n".join(line for line in log.read_text().splitlines() if "sorry: constant selects" not in line)[-3000:])
        fail(f"iverilog failed, see {log}")

    # RUN
    log = work / "run.log"
    with open(log, "w") as handle:
        status = subprocess.run(["vvp", "-n", str(binary)], stdout=handle, stderr=subprocess.STDOUT).returncode
    print(f"icarus: {time.time() - start:.0f} s")
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith(("X on ", "bench: ", "checked ")):
            print(line)
    summary = [line for line in lines if line.startswith("XCHECK ")]
    if status != 0 or len(summary) != 1:
        print("\n".join(lines[-20:]))
        fail(f"vvp ended with status {status} and {len(summary)} summary lines, see {log}")
    print(summary[0])
    unknown = any(line.startswith("X on ") for line in lines)
    return 0 if summary[0] == "XCHECK PASS" and not unknown else 1


if __name__ == "__main__":
    sys.exit(main())
