#!/usr/bin/env python3
"""Mutants of the credit-overflow logic, each of which the change's bench must catch"""
import argparse
import json
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

STAGING = "rtl/abe_staging.sv"
APB = "rtl/abe_apb.sv"
ENGINE = "rtl/abe_engine.sv"
DROP = "credit_drop = credit_q && credits == 10'd1023 && read_count == 2'd0;"
ACCEPT = "credit_accept = credit_q && !credit_drop;"
SET = "end else if (credit_drop) begin\n      credit_overflow <= 1'b1;"
CLEAR = "      credit_overflow <= 1'b0;\n    end else if (credit_drop) begin"
STATUS = "{30'd0, credit_overflow_seen, core_up}"

MUTANTS = [
    ("drop_no_pulse_term", STAGING, DROP, "credit_drop = credits == 10'd1023 && read_count == 2'd0;"),
    ("drop_no_count_term", STAGING, DROP, "credit_drop = credit_q && read_count == 2'd0;"),
    ("drop_no_beat_term", STAGING, DROP, "credit_drop = credit_q && credits == 10'd1023;"),
    ("drop_count_not_equal", STAGING, DROP, "credit_drop = credit_q && credits != 10'd1023 && read_count == 2'd0;"),
    ("drop_beat_not_equal", STAGING, DROP, "credit_drop = credit_q && credits == 10'd1023 && read_count != 2'd0;"),
    ("drop_at_1022", STAGING, DROP, "credit_drop = credit_q && credits == 10'd1022 && read_count == 2'd0;"),
    ("drop_at_511", STAGING, DROP, "credit_drop = credit_q && credits == 10'd511 && read_count == 2'd0;"),
    ("drop_read_one", STAGING, DROP, "credit_drop = credit_q && credits == 10'd1023 && read_count == 2'd1;"),
    ("drop_read_two", STAGING, DROP, "credit_drop = credit_q && credits == 10'd1023 && read_count == 2'd2;"),
    ("drop_or", STAGING, DROP, "credit_drop = credit_q || credits == 10'd1023 && read_count == 2'd0;"),
    ("drop_stuck_0", STAGING, DROP, "credit_drop = 1'b0;"),
    ("accept_no_mask", STAGING, ACCEPT, "credit_accept = credit_q;"),
    ("accept_mask_inverted", STAGING, ACCEPT, "credit_accept = credit_q && credit_drop;"),
    ("accept_stuck_1", STAGING, ACCEPT, "credit_accept = 1'b1;"),
    ("overflow_reset_to_1", STAGING, CLEAR, CLEAR.replace("1'b0", "1'b1")),
    ("overflow_set_inverted", STAGING, SET, SET.replace("(credit_drop)", "(!credit_drop)")),
    ("overflow_set_to_0", STAGING, SET, SET.replace("1'b1", "1'b0")),
    ("overflow_toggles", STAGING, SET, SET.replace("1'b1", "!credit_overflow")),
    ("overflow_no_reset", STAGING, "    if (!rst_n) begin\n" + CLEAR, "    if (credit_drop) begin"),
    ("status_bit_1_inverted", APB, STATUS, "{30'd0, !credit_overflow_seen, core_up}"),
    ("status_bits_swapped", APB, STATUS, "{30'd0, core_up, credit_overflow_seen}"),
    ("status_bit_1_zero", APB, STATUS, "{30'd0, 1'b0, core_up}"),
    ("status_bit_1_unsynchronized", APB, STATUS, "{30'd0, credit_overflow, core_up}"),
    ("engine_overflow_open", ENGINE, "    .core_ready(core_ready),\n    .credit_overflow(credit_overflow),",
     "    .core_ready(core_ready),\n    .credit_overflow(1'b0),"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="the patched copy of rtl/ and tb/")
    parser.add_argument("--design", required=True, help="design JSON whose bench runs are used")
    parser.add_argument("--work", required=True, help="folder for the mutants and their logs")
    parser.add_argument("--simulate", required=True, help="simulator command, to which -f LIST and the run's plusargs are added")
    parser.add_argument("--top", default="abe_engine_tb")
    parser.add_argument("--period", default="+period_ns=1.000")
    parser.add_argument("--null", action="store_true", help="run one mutant that changes nothing, which must survive")
    options = parser.parse_args()

    source = Path(options.source)
    work = Path(options.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    files = (source / "tb/engine_tb.f").read_text().split()
    runs = json.loads(Path(options.design).read_text())["bench"]["plusargs"]
    runs = [" ".join(part for part in run.split() if not part.startswith("+verilator")) for run in runs]
    runs.sort(key=lambda run: "overflow" not in run)
    mutants = [("null", STAGING, DROP, DROP)] if options.null else MUTANTS

    survivors = []
    for name, path, original, replacement in mutants:
        text = (source / path).read_text()
        if text.count(original) != 1:
            sys.exit(f"eco_mutants: {name}: the text to change is not found once in {path}")
        folder = work / name
        folder.mkdir()
        mutant = folder / Path(path).name
        mutant.write_text(text.replace(original, replacement))
        listing = [str(mutant) if entry == path else str(source / entry) if entry.startswith(("rtl/", "tb/")) else entry
                   for entry in files]
        (folder / "files.f").write_text("\n".join(listing) + "\n")
        caught = None
        for number, run in enumerate(runs):
            log = folder / f"run{number}.log"
            command = shlex.split(options.simulate) + ["-f", str(folder / "files.f"), "--top", options.top] \
                + run.split() + [options.period]
            with open(log, "w") as stream:
                status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
            lines = log.read_text().splitlines()
            if not any("BENCH" in line for line in lines):
                sys.exit(f"eco_mutants: {name} did not run ({run}), see {log}")
            passed = status == 0 and lines[-1].strip() == "BENCH PASS"
            if not passed:
                caught = run
                break
        if caught:
            print(f"{name}: caught by {caught}")
        else:
            print(f"{name}: survived every run")
            survivors.append(name)
    if survivors:
        sys.exit(f"eco_mutants: {len(survivors)} of {len(mutants)} survived: {', '.join(survivors)}")
    print(f"eco_mutants: {len(mutants)} of {len(mutants)} caught")


if __name__ == "__main__":
    main()
