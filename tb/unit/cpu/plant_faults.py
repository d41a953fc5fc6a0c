#!/usr/bin/env python3
# ============================================================================
# plant_faults.py  Planted faults the processor tests must catch
# ============================================================================
"""Copy the processor sources, plant one fault per copy and require the
named unit test to fail on it."""

import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys

# Name, file, original text, planted text, make target
FAULTS = [
    ("sra-fill", "rtl/cpu/cpu_core.sv",
     "funct3 == 3'b101 && funct7_alt && rs1_value[31]",
     "funct3 == 3'b101 && funct7_alt && 1'b0", "cpu-isa-test"),
    ("bltu-signed", "rtl/cpu/cpu_core.sv",
     "3'b110:  taken = less_unsigned;", "3'b110:  taken = less_signed;", "cpu-isa-test"),
    ("byte-strobe", "rtl/cpu/cpu_core.sv",
     "data_strobe = 4'b0001 << sum[1:0];", "data_strobe = 4'b0001;", "cpu-isa-test"),
    ("aux-bit-polarity", "rtl/cpu/cpu_aux.sv",
     "shift     <= {shift[5:0], rx_last};", "shift     <= {shift[5:0], !rx_last};",
     "cpu-firmware-test"),
    ("spi-miso", "rtl/cpu/cpu_spi.sv",
     "shift    <= {shift[14:0], miso};", "shift    <= {shift[14:0], 1'b1};",
     "cpu-firmware-test"),
    ("word-lock-wait", "firmware/link.c",
     "while (!(card_read(CARD_STATUS) & CARD_WORD_LOCK)) {", "while (0) {",
     "cpu-firmware-test"),
    ("loss-command", "firmware/main.c",
     "  set_command(LINK_ALIGN);\n  REG(REG_STATUS) = STATUS_LOSS_SEEN;",
     "  REG(REG_STATUS) = STATUS_LOSS_SEEN;", "cpu-firmware-test"),
    ("loss-host-auto", "firmware/firmware.h",
     "return state.manual || !(REG(REG_LINK_CFG) & LINK_CFG_AUTO);", "return state.manual;",
     "cpu-firmware-test"),
    ("arm-entries", "firmware/link.c",
     "REG(REG_TRAIN_CTRL(entry)) = (control & TRAIN_FIELDS) | TRAIN_ARM;",
     "REG(REG_TRAIN_CTRL(entry)) = control & TRAIN_FIELDS;", "cpu-firmware-test"),
]

COPIED = ["Makefile", "mk/cpu.mk", "rtl", "firmware", "tb/unit/cpu"]


def plant(fault, build):
    name, path, original, planted, target = fault
    root = os.path.join(build, name)
    source = os.path.join(root, "src")
    shutil.rmtree(root, ignore_errors=True)
    for item in COPIED:
        destination = os.path.join(source, item)
        if os.path.isdir(item):
            shutil.copytree(item, destination)
        else:
            os.makedirs(os.path.dirname(destination) or ".", exist_ok=True)
            shutil.copy(item, destination)

    with open(os.path.join(source, path)) as handle:
        text = handle.read()
    if text.count(original) != 1:
        return name, "NOT PLANTED", f"{path} holds the original text {text.count(original)} times"
    with open(os.path.join(source, path), "w") as handle:
        handle.write(text.replace(original, planted))

    log = os.path.join(root, "make.log")
    with open(log, "w") as handle:
        run = subprocess.run(["make", "-C", source, f"BUILD={os.path.join(root, 'build')}",
                              "CPU_SEEDS=1", target], stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        output = handle.read()
    if run.returncode != 0 and "FAIL" in output:
        return name, "caught", target
    if run.returncode != 0:
        return name, "BROKEN", f"{target} did not run to a verdict, see {log}"
    return name, "MISSED", f"{target} passed"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="folder for the planted copies")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda fault: plant(fault, os.path.abspath(args.build)), FAULTS))

    for name, verdict, detail in results:
        print(f"fault {name:<18} {verdict:<12} {detail}")
    caught = sum(verdict == "caught" for _, verdict, _ in results)
    print(f"{caught} passed, {len(results) - caught} failed")
    sys.exit(0 if caught == len(results) else 1)


if __name__ == "__main__":
    main()
