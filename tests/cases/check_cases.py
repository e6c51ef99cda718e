#!/usr/bin/env python3
import argparse
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
CASES = ROOT / "tests/cases"
FLAT = CASES / "flat_timing"
CLOCK_SLEW = CASES / "clock_slew"
PHYSICAL = CASES / "physical"


def run(command, log, env=None):
    with open(log, "w") as stream:
        status = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                env=None if env is None else {**os.environ, **env}).returncode
    return status, log.read_text()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build/cases")
    parser.add_argument("--bank-odb", type=pathlib.Path, default=ROOT / "build/rcc_bank/placed.odb",
                        help="a placed partition, for the utilization cases")
    args = parser.parse_args()
    out = args.out.resolve()
    mini, bad, design = out / "mini", out / "bad", out / "design"
    for folder in (out, mini, bad):
        folder.mkdir(parents=True, exist_ok=True)

    # MINIATURE LEVELS
    subprocess.run([sys.executable, str(CASES / "mini_design.py"), str(design)], check=True)
    for stage in ("bank", "fast", "top"):
        status, text = run(["openroad", "-no_splash", "-exit", "-threads", "1", str(PHYSICAL / "build_mini.tcl")],
                           out / f"build_{stage}.log", {"STAGE": stage, "OUT": str(mini), "NETLISTS": str(design)})
        if status:
            sys.exit(f"building the {stage} stage failed, see {out}/build_{stage}.log")
    edits = [("late_clock", mini / "mini_top.odb"), ("move_bank", mini / "mini_top.odb"), ("slvt", mini / "mini_top.odb"),
             ("shrink_core", args.bank_odb)]
    for edit, source in edits:
        if source.exists():
            run(["openroad", "-python", "-no_splash", "-exit", str(PHYSICAL / "edits.py"), edit, str(source),
                 str(bad / f"{edit}.odb")], out / f"edit_{edit}.log")

    # EXPECTATIONS
    # Each case: name, command, expected exit status, a line the output must hold.
    check = ["python3", "scripts/check_physical.py"]
    top = ["--level", "top", "--bank", "mini_bank", "--bank-odb", str(mini / "mini_bank.odb"), "--bank-views", str(mini),
           "--top-sdc", str(PHYSICAL / "mini_top.sdc"), "--bank-sdc", str(PHYSICAL / "mini_bank.sdc"), "--estimate",
           "--bank-signoff", str(PHYSICAL / "signoff_bank"), "--top-signoff", str(PHYSICAL / "signoff_top")]
    flat = {"TOP": "mini_top", "BLOCK": "mini_bank", "TOP_NETLIST": str(design / "mini.v"), "BANK_NETLIST": str(design / "mini.v"),
            "TOP_SPEF": str(design / "mini_top.spef"), "BANK_SPEF": str(design / "mini_bank.spef"),
            "TOP_FACTS": str(FLAT / "top_sta.tsv"), "BANK_FACTS": str(FLAT / "bank_sta.tsv"), "MODE": "func", "CORNER": "SS",
            "BLOCK_SDC": str(FLAT / "mini_bank_func.sdc")}
    flat_command = ["sta", "-no_splash", "-exit", "-threads", "1", "scripts/flat_timing.tcl"]
    slew = {"DESIGN": "mini_bank", "NETLIST": str(design / "mini.v"), "SPEF": str(design / "mini_bank.spef"), "MODE": "func",
            "CORNER": "SS"}
    slew_command = ["sta", "-no_splash", "-exit", "-threads", "1", "scripts/clock_slew.tcl"]
    cases = [
        ("physical, good miniature", check + [str(mini / "mini_top.odb")] + top + ["--out", str(out / "good")], None, 0, "0 failed"),
        ("physical, placed partition", check + [str(args.bank_odb), "--level", "bank", "--only", "utilization"], None, 0,
         "PASS utilization"),
        ("skew, late clock", check + [str(bad / "late_clock.odb")] + top + ["--only", "skew", "--out", str(out / "late")], None, 1,
         "FAIL skew SS"),
        ("channels, moved copy", check + [str(bad / "move_bank.odb"), "--level", "top", "--bank", "mini_bank", "--only", "channels"],
         None, 1, "FAIL channel u_bank0 east to u_bank1: 14.880 um"),
        ("SLVT, swapped cells", check + [str(bad / "slvt.odb"), "--level", "top", "--bank", "mini_bank", "--only", "slvt"], None, 1,
         "FAIL SLVT share"),
        ("utilization, smaller core", check + [str(bad / "shrink_core.odb"), "--level", "bank", "--only", "utilization"], None, 1,
         "FAIL utilization"),
        ("IR, drop at u_bank3", check + [str(mini / "mini_top.odb")] + top[:-1] + [str(PHYSICAL / "signoff_top_bad"), "--only", "ir"],
         None, 1, "FAIL IR drop VDD u_bank3"),
        ("IR, no top report", check + [str(mini / "mini_top.odb")] + top[:-1] + [str(out / "nothing"), "--only", "ir"], None, 1,
         "FAIL IR drop (top): not measured"),
        ("flat, constraints met", flat_command, {**flat, "SDC": str(FLAT / "mini_top_func.sdc"), "OUT": str(out / "flat_func")}, 0,
         "flat timing func SS: PASS"),
        ("flat, hidden crossing", flat_command, {**flat, "SDC": str(FLAT / "mini_top_hidden.sdc"), "OUT": str(out / "flat_hidden")}, 1,
         "setup, failing crossings: 1 that both levels passed"),
        ("flat, slow partition buffers", flat_command, {**flat, "SDC": str(FLAT / "mini_top_func.sdc"), "OUT": str(out / "flat_derate"),
                                                       "BLOCK_SDC": str(FLAT / "mini_bank_slow_buffers.sdc")}, 1,
         "flat timing func SS: FAIL"),
        ("flat, partition derate on named cells", flat_command, {**flat, "SDC": str(FLAT / "mini_top_func.sdc"),
                                                                 "OUT": str(out / "flat_named"),
                                                                 "BLOCK_SDC": str(FLAT / "mini_bank_named_cells.sdc")}, 2,
         "ERROR: cannot apply the line"),
        ("flat, SPEF of the other level", flat_command, {**flat, "SDC": str(FLAT / "mini_top_func.sdc"),
                                                        "OUT": str(out / "flat_swapped"), "BANK_SPEF": str(design / "mini_top.spef")}, 2,
         "ERROR: more than 1% of the drivers lack parasitics"),
        ("flat, missing SPEF", flat_command, {**flat, "SDC": str(FLAT / "mini_top_func.sdc"), "OUT": str(out / "flat_missing"),
                                             "BANK_SPEF": str(out / "nothing.spef")}, 2, "ERROR: missing"),
        ("clock slew, limit met", slew_command, {**slew, "SDC": str(CLOCK_SLEW / "mini_bank_clock.sdc"),
                                                 "OUT": str(out / "slew_met")}, 0, "PASS func/SS: 0 of"),
        ("clock slew, 2 ps limit", slew_command, {**slew, "SDC": str(CLOCK_SLEW / "mini_bank_tight.sdc"),
                                                  "OUT": str(out / "slew_tight")}, 1, "clock pins over 2 ps"),
        ("clock slew, no limit in the SDC", slew_command, {**slew, "SDC": str(CLOCK_SLEW / "mini_bank_no_limit.sdc"),
                                                           "OUT": str(out / "slew_no_limit")}, 2,
         "holds 0 clock-path transition limits"),
        ("clock slew, missing SPEF", slew_command, {**slew, "SDC": str(CLOCK_SLEW / "mini_bank_clock.sdc"),
                                                    "OUT": str(out / "slew_missing"), "SPEF": str(out / "nothing.spef")}, 2,
         "ERROR: missing"),
    ]

    failed = 0
    for number, (name, command, env, expected, line) in enumerate(cases):
        status, text = run(command, out / f"case_{number}.log", env)
        ok = status == expected and line in text
        failed += not ok
        print(f"{'ok  ' if ok else 'MISS'} {name}: exit {status} (expected {expected}), "
              f"{'found' if line in text else 'no line'} '{line}'  [{out}/case_{number}.log]")
    print(f"{len(cases) - failed} of {len(cases)} cases as expected")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
